# ----------------------------------------------------------------------------
# check_shift_ir.tcl    Static IR drop from a simulated activity
# ----------------------------------------------------------------------------

# Usage: CHECK_DB=db.odb CHECK_ACTIVITY=file.vcd|file.saif CHECK_OUT=dir
#        [CHECK_SCOPE=scan_shift_tb/dut] [CHECK_MODE=shift] [CHECK_CORNER=typ]
#        [CHECK_SPEF=file] [CHECK_IR_LIMIT_MV=24] [CHECK_LOAD_FACTOR=1.25]
#        openroad -exit check_shift_ir.tcl
# A routed database also needs LORCA_CUT_RESISTANCE, LORCA_CAP_SCALE and
# RCX_RULES, which checks.mk takes from the flow's settings.

source [file join [file dirname [info script]] check_common.tcl]

set title "SHIFT IR"
require_env $title {CHECK_DB CHECK_ACTIVITY CHECK_OUT PDK_ROOT FLOW_HOME}

set scope       [setting CHECK_SCOPE scan_shift_tb/dut]
set mode        [setting CHECK_MODE shift]
set corner      [setting CHECK_CORNER typ]
set limit_mv    [setting CHECK_IR_LIMIT_MV 24.0]
set load_factor [setting CHECK_LOAD_FACTOR 1.25]
set min_annotated_pct 95.0

file mkdir $::env(CHECK_OUT)
load_corner $title $corner
set supply [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
load_database $title $::env(CHECK_DB)
set parasitics [load_parasitics $title]
load_mode $title $mode

puts "Database   $::env(CHECK_DB)"
puts "Mode       $mode, corner $corner ($supply V), parasitics $parasitics"

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

set activity $::env(CHECK_ACTIVITY)
if { ![file readable $activity] } {
  give_up $title "cannot read $activity"
}
utl::redirectStringBegin
if { [string match *.saif $activity] } {
  read_saif -scope $scope $activity
} else {
  read_vcd -scope $scope $activity
}
report_activity_annotation
set annotation [utl::redirectStringEnd]
set annotated 0
set unannotated 0
regexp -line {^\s*(?:vcd|saif)\s+(\d+)} $annotation -> annotated
regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated
set total_pins [expr {$annotated + $unannotated}]
set annotated_pct [expr {$total_pins > 0 ? 100.0 * $annotated / $total_pins : 0.0}]
verdict "Pins with simulated activity" [expr {$annotated_pct >= $min_annotated_pct}] \
  [format "%.1f%% of %d, at least %.0f%%" $annotated_pct $total_pins $min_annotated_pct]

# The pads draw their drive current from IOVDD, so their power is kept off
# the core grid. Pads, pad fillers and corners are left out of the worst
# node too, as their terminals sit on the ring's own bus.
set block [ord::get_db_block]
set pad_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isPad] } {
    dict set pad_names [$inst getName] 1
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}

# A cell whose supply pin is on no net draws no current in the solve, so
# its load would drop out of the figure unseen
set supply_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    if { [$iterm getNet] == "NULL" } {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "Supply pins on a net" [expr {[llength $open_pins] == 0}] \
  "[llength $open_pins] of $supply_pins on no net [lrange $open_pins 0 3]"

utl::redirectStringBegin
report_power
set power_report [utl::redirectStringEnd]
set total_w 0.0
set pad_w 0.0
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_w
regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> pad_w
set core_mw [expr {1000.0 * ($total_w - $pad_w)}]
verdict "Core power read" [expr {$core_mw > 0.0}] [format "%.2f mW without the %d pad cells" $core_mw [dict size $pad_names]]

# ----------------------------------------------------------------------------
# Feed points at the supply pads
# ----------------------------------------------------------------------------

# The core ring is fed by straps from the supply pads alone. Each source is
# the overlap of a supply strap with its pad, the point where the pad's own
# pin meets the grid.
proc pad_sources { net_name master_name } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set sources {}
  if { $net == "NULL" } {
    return $sources
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master_name } {
      continue
    }
    set pad [$inst getBBox]
    set best {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set x0 [expr {max([$box xMin], [$pad xMin])}]
        set y0 [expr {max([$box yMin], [$pad yMin])}]
        set x1 [expr {min([$box xMax], [$pad xMax])}]
        set y1 [expr {min([$box yMax], [$pad yMax])}]
        if { $x1 <= $x0 || $y1 <= $y0 } {
          continue
        }
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        if { $best == {} || $area > [lindex $best 0] } {
          set best [list $area $x0 $y0 $x1 $y1 [[$box getTechLayer] getName]]
        }
      }
    }
    lappend sources [list [$inst getName] $best]
  }
  return $sources
}

set dbu [$block getDbUnitsPerMicron]
foreach {net_name master_name voltage} [list VDD sg13g2_IOPadVdd $supply VSS sg13g2_IOPadVss 0.0] {
  set sources [pad_sources $net_name $master_name]
  set file $::env(CHECK_OUT)/$net_name.vsrc
  set stream [open $file w]
  set fed 0
  foreach source $sources {
    lassign $source pad best
    if { $best == {} } {
      puts "  $net_name pad $pad: no supply strap on the pad"
      continue
    }
    lassign $best area x0 y0 x1 y1 layer
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set size [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
    puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
    puts [format "  %s source at %s: (%.1f, %.1f) um on %s, %.1f um" $net_name $pad $x $y $layer $size]
    incr fed
  }
  close $stream
  verdict "$net_name fed at its pads" [expr {$fed > 0 && $fed == [llength $sources]}] \
    "$fed of [llength $sources] $master_name pads"
  dict set source_files $net_name $file
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
}

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------

# The session holds one corner, which the solver takes for its power. The
# corner enters through the power from its Liberty, the net capacitance at
# its scale and its supply voltage. The grid's resistance is the same at
# every corner, with the via resistances that the extraction has set.
#
# The static solve is linear in the sink currents, so the drop at 1.25 times
# the load is 1.25 times the drop at the simulated load
puts [format "Load       %.2f times the simulated activity, applied to the solved drop" $load_factor]
foreach {net_name nominal} [list VDD $supply VSS 0.0] {
  if { ![dict exists $source_files $net_name] } {
    continue
  }
  set voltages $::env(CHECK_OUT)/$net_name.voltage.csv
  file delete $voltages
  utl::redirectStringBegin
  set failed [catch { analyze_power_grid -net $net_name -vsrc [dict get $source_files $net_name] \
                        -voltage_file $voltages } message]
  set solver_log [utl::redirectStringEnd]
  set stream [open $::env(CHECK_OUT)/$net_name.psm.log w]
  puts $stream $solver_log
  close $stream
  if { $failed } {
    verdict "$net_name drop" 0 "analyze_power_grid: $message, see $net_name.psm.log"
    continue
  }
  if { ![file readable $voltages] } {
    verdict "$net_name drop" 0 "no voltage file"
    continue
  }

  set worst -1.0
  set where ""
  set stream [open $voltages]
  gets $stream
  while { [gets $stream line] >= 0 } {
    lassign [split $line ,] instance terminal layer x y value
    if { ![string is double -strict $value] || [dict exists $pad_names $instance] } {
      continue
    }
    set drop [expr {abs($nominal - $value)}]
    if { $drop > $worst } {
      set worst $drop
      set where [format "%s/%s at (%.1f, %.1f) um" $instance $terminal $x $y]
    }
  }
  close $stream
  if { $worst < 0.0 } {
    verdict "$net_name drop" 0 "no nodes in $voltages"
    continue
  }
  set drop_mv [expr {1000.0 * $worst}]
  set scaled_mv [expr {$drop_mv * $load_factor}]
  verdict "$net_name drop at $load_factor x load" [expr {$scaled_mv <= $limit_mv}] \
    [format "%.2f mV (%.2f mV simulated), limit %.1f, worst at %s" $scaled_mv $drop_mv $limit_mv $where]
}

finish $title
