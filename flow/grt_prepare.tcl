# ----------------------------------------------------------------------------
# grt_prepare.tcl    SRAM diodes and repair scope before global routing
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Stock repair
# ----------------------------------------------------------------------------

# The stage's own repair after routing runs with both corners loaded, where
# clk_link takes the slow latency up to its divider at the fast corner too
# and core-to-link hold reads about 2 ns worse than sign-off's. It is left
# out (SKIP_INCREMENTAL_REPAIR). Setup was repaired with margin after the
# tree, and hold is repaired one corner a session after detailed routing.
if { ![info exists ::env(SKIP_INCREMENTAL_REPAIR)] || !$::env(SKIP_INCREMENTAL_REPAIR) } {
  utl::warn FLW 987 "SKIP_INCREMENTAL_REPAIR is not set, so it is set here."
  set ::env(SKIP_INCREMENTAL_REPAIR) 1
}

# ----------------------------------------------------------------------------
# SRAM diodes
# ----------------------------------------------------------------------------

# The SRAM abstracts carry no antenna values, so the checker cannot see a
# long wire into an SRAM input, or from an SRAM output into a gate. Each
# such pin gets a diode beside it before global routing.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc diode_spot { x y width } {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set spot [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set spot [expr {[$box xMin] + (($spot - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($spot + $width / 2 - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $spot [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}

set protected {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend protected $iterm $net
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[$load getInst] isBlock] } {
          lappend protected $load $net
        }
      }
    }
  }
}

set count 0
set width [$diode_master getWidth]
foreach {iterm net} $protected {
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master u_sram_diode_$count]
  [$diode findITerm A] connect $net
  lassign [diode_spot $x $y $width] spot_x spot_y orient
  $diode setOrient $orient
  $diode setLocation $spot_x $spot_y
  $diode setPlacementStatus PLACED
  incr count
}
utl::info FLW 980 "$count diodes placed at SRAM pins and at the gates that SRAMs drive."

global_connect
detailed_placement
check_placement -verbose
