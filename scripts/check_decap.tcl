# ----------------------------------------------------------------------------
# check_decap.tcl    Decap capacitance of the final database
# ----------------------------------------------------------------------------

# Usage: CHECK_DB=db.odb [CHECK_DECAP_MIN_PF=1670] openroad -exit check_decap.tcl

source [file join [file dirname [info script]] check_common.tcl]

set title "DECAP"
require_env $title {CHECK_DB}
set min_pf [setting CHECK_DECAP_MIN_PF 1670]
load_database $title $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Capacitance per cell in pF, from an AC simulation of the kit's SPICE
# netlists (sg13g2_stdcell) with its typical MOS models (mos_tt) at 1.2 V,
# transistors only. The same figures are given to insert_decap in the flow.
set cell_pf {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}

puts "Database   $::env(CHECK_DB)"

# ----------------------------------------------------------------------------
# Sum by cell
# ----------------------------------------------------------------------------

set counts {}
set unplaced 0
set unconnected 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $cell_pf $master] } {
    continue
  }
  dict incr counts $master
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  foreach {pin kind} {VDD POWER VSS GROUND} {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != $kind } {
      incr unconnected
    }
  }

  # Cells that remove_fillers or a legalizer may take or move
  if { [$inst getPlacementStatus] != "LOCKED" } {
    incr loose
  }
}

set total_pf 0.0
set total_area 0.0
puts [format "%-16s %7s %9s %11s" cell count pF um2]
dict for {master pf} $cell_pf {
  set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  set lef [[ord::get_db] findMaster $master]
  set area [expr {$lef == "NULL" ? 0.0 : double([$lef getWidth]) * [$lef getHeight] / $dbu / $dbu * $count}]
  set total_pf [expr {$total_pf + $pf * $count}]
  set total_area [expr {$total_area + $area}]
  puts [format "%-16s %7d %9.1f %11.0f" $master $count [expr {$pf * $count}] $area]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict "Decap capacitance" [expr {$total_pf >= $min_pf}] \
  [format "%.1f pF on %.0f um2, at least %.0f pF" $total_pf $total_area $min_pf]
verdict "Decap cells placed" [expr {$unplaced == 0}] "$unplaced not placed"
verdict "Decap supply pins on VDD and VSS" [expr {$unconnected == 0}] "$unconnected pins off their net"
verdict "Decap cells locked" [expr {$loose == 0}] "$loose not LOCKED"

finish $title
