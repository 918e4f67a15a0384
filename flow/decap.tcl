# ----------------------------------------------------------------------------
# decap.tcl    Decap cells placed ahead of detailed routing
# ----------------------------------------------------------------------------

set decap_start [clock seconds]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

# insert_decap fills the gaps under the worst nodes of this solve first. The
# map only ranks the rows, so the default feed and corner serve.
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# Capacitance per cell in pF, from an AC simulation of the kit's SPICE
# netlists with its typical MOS models at 1.2 V (transistors only)
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set target_pf   $::env(LORCA_DECAP_TARGET_PF)
insert_decap -target_cap $target_pf -cells $decap_cells -net VDD

# ----------------------------------------------------------------------------
# Room beside the registers
# ----------------------------------------------------------------------------

# Decap near a register is taken out again, so that hold and ECO cells
# find free sites next to the flops without moving anything. The register
# boxes, grown by the keepout, are filed in bins of 20 um.
set keepout [expr {round($::env(LORCA_DECAP_KEEPOUT) * $dbu)}]
set bin     [expr {20 * $dbu}]
array set register_bins {}
foreach register [all_registers -cells] {
  set box [[sta::sta_to_db_inst $register] getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  for { set x [expr {$x0 / $bin}] } { $x <= $x1 / $bin } { incr x } {
    for { set y [expr {$y0 / $bin}] } { $y <= $y1 / $bin } { incr y } {
      lappend register_bins($x,$y) [list $x0 $y0 $x1 $y1]
    }
  }
}

proc near_register { box bin } {
  upvar register_bins register_bins
  foreach x [lsort -unique [list [expr {[$box xMin] / $bin}] [expr {[$box xMax] / $bin}]]] {
    foreach y [lsort -unique [list [expr {[$box yMin] / $bin}] [expr {[$box yMax] / $bin}]]] {
      if { ![info exists register_bins($x,$y)] } {
        continue
      }
      foreach region $register_bins($x,$y) {
        lassign $region x0 y0 x1 y1
        if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
          return 1
        }
      }
    }
  }
  return 0
}

set decap_caps [dict create {*}$decap_cells]
set near {}
set kept 0
set kept_pf 0.0
set kept_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match DECAP_* [$inst getName]] || ![dict exists $decap_caps [$master getName]] } {
    continue
  }
  if { [near_register [$inst getBBox] $bin] } {
    lappend near $inst
    continue
  }

  # LOCKED keeps the cell through remove_fillers and through the later
  # detailed_placement runs, which would otherwise move it under routed wires
  $inst setPlacementStatus LOCKED
  incr kept
  set kept_pf [expr {$kept_pf + [dict get $decap_caps [$master getName]]}]
  set kept_area [expr {$kept_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach inst $near {
  odb::dbInst_destroy $inst
}

global_connect
check_placement

utl::info FLW 955 [format "%d decap cells, %.1f pF on %.0f um2, %d more within %.2f um of a register taken out, %d s." \
  $kept $kept_pf $kept_area [llength $near] $::env(LORCA_DECAP_KEEPOUT) [expr {[clock seconds] - $decap_start}]]
