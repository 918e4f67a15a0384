# ----------------------------------------------------------------------------
# release_1_1.tcl    Release 1.1 patch on release 1.0's routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

set here [file dirname [file normalize [info script]]]
source $here/eco_common.tcl
source $here/eco_extract.tcl
set source $::env(LORCA_ECO_SOURCE)
read_db $source/6_final.odb

read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_common.sdc
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
lorca_signoff_parasitics_apart $::env(RESULTS_DIR)/5_4_patch_source slow

set block [ord::get_db_block]
set db [ord::get_db]

proc summary { stage } {
  utl::info FLW 940 [format "%s: setup %.3f ns, hold %.3f ns" $stage [worst_slack -max] [worst_slack -min]]
}
summary "Release 1.0"

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

# The one instance whose name matches the pattern, with the bracket escapes
# of the flat names read as brackets
proc find_one { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [string map {\\ ""} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 941 "[llength $found] instances match $pattern, where one was expected."
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 942 "[$inst getName]/$pin is not connected."
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    utl::error FLW 943 "No net $name could be made."
  }
  return $net
}

# A new cell beside an existing one; detailed placement moves it to a legal
# site nearby, and the start cells stay where they are
proc new_cell { master name beside } {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if { $cell == "NULL" } {
    utl::error FLW 944 "No cell $name ($master) could be made."
  }
  $cell setLocation {*}[$beside getLocation]
  $cell setPlacementStatus PLACED
  lappend ::patch_cells $cell
  return $cell
}

# Pins that leave a net; their old drivers are swept afterwards if nothing
# else reads them
proc move_pin { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    set driver [driver_of $old]
    if { $driver != "NULL" } {
      lappend ::patch_swept [$driver getInst]
    }
    lappend ::patch_nets $old
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::patch_nets $net
}

set ::patch_cells {}
set ::patch_nets {}
set ::patch_swept {}
set before [eco_snapshot]

# Fillers give way to the patch first, since remove_fillers leaves locked
# cells alone
set fillers [llength [$block getInsts]]
remove_fillers
set fillers [expr {$fillers - [llength [$block getInsts]]}]
if { $fillers == 0 } {
  utl::error FLW 957 "remove_fillers removed no filler."
}
utl::info FLW 958 "$fillers fillers removed."

# Start cells stay where release 1.0 put them: only the patch's cells, and
# the hold and antenna cells that follow, are legalized
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
utl::info FLW 945 "[llength $locked] start cells locked."

source $here/fastroute.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port receivers: frame_capture resets to 1
# ----------------------------------------------------------------------------

# The patched synthesis keeps the register and inverts what it stores, as
# for every register that resets to 1. An inverter goes in front of D and
# one behind Q for the logic that reads it. The scan path stays on the
# stored value, so the chain does not invert here.
for { set port 0 } { $port < 6 } { incr port } {
  set flop [find_one "^u_core\\.u_port$port\\.frame_capture\\\$_DFF_PN0_\$"]
  set frame_net [pin_net $flop D]
  set read_net [pin_net $flop Q]

  set input_net [new_net rel11_port${port}_frame_n]
  set input_inverter [new_cell sg13g2_inv_1 rel11_port${port}_frame_in $flop]
  [$input_inverter findITerm A] connect $frame_net
  [$input_inverter findITerm Y] connect $input_net
  move_pin [$flop findITerm D] $input_net

  set stored_net [new_net rel11_port${port}_frame_stored]
  [$flop findITerm Q] disconnect
  [$flop findITerm Q] connect $stored_net
  set output_inverter [new_cell sg13g2_inv_2 rel11_port${port}_frame_out $flop]
  [$output_inverter findITerm A] connect $stored_net
  [$output_inverter findITerm Y] connect $read_net
  foreach iterm [$read_net getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" } {
      move_pin $iterm $stored_net
    }
  }
  lappend ::patch_nets $read_net $stored_net
}

# ----------------------------------------------------------------------------
# Ack receiver: nibble count on the chip reset, aligned flag
# ----------------------------------------------------------------------------

set frame_flop [find_one {^u_core\.u_ack_rx\.frame_capture\$_DFF_PN0_$}]
set ack_frame_net [pin_net $frame_flop D]

# The flag is a scan flop of the ack capture's shift group, on its clock,
# put into the chain ahead of frame_capture
set aligned [new_cell sg13g2_sdfrbpq_1 {u_core.u_ack_rx.aligned$_DFFE_PN0N_} $frame_flop]
set aligned_net [new_net u_core.u_ack_rx.aligned]
[$aligned findITerm Q] connect $aligned_net
[$aligned findITerm CLK] connect [pin_net $frame_flop CLK]
[$aligned findITerm SCD] connect [pin_net $frame_flop SCD]
move_pin [$frame_flop findITerm SCD] $aligned_net

# The scan enable comes from the nearest scan flop whose enable net has
# fewer than 8 loads, so that no net passes the fanout limit of 8
set best_net NULL
set best_distance 300000
lassign [$frame_flop getLocation] frame_x frame_y
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if { $sce == "NULL" || [$sce getNet] == "NULL" || $inst == $aligned } {
    continue
  }
  if { [llength [[$sce getNet] getITerms]] > 8 } {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $frame_x) + abs($y - $frame_y)}]
  if { $distance < $best_distance } {
    set best_net [$sce getNet]
    set best_distance $distance
  }
}
if { $best_net == "NULL" } {
  utl::error FLW 946 "No scan enable net with room within 300 um of the ack capture."
}
utl::info FLW 956 [format "Scan enable of the aligned flag from %s, %.1f um away." \
  [$best_net getName] [expr {$best_distance / 1000.0}]]
[$aligned findITerm SCE] connect $best_net
lappend ::patch_nets $best_net

# aligned is set once ack_frame is seen low: D = aligned | !ack_frame
set aligned_next [new_net rel11_ack_aligned_next]
set aligned_gate [new_cell sg13g2_nand2b_1 rel11_ack_aligned_gate $frame_flop]
[$aligned_gate findITerm A_N] connect $aligned_net
[$aligned_gate findITerm B] connect $ack_frame_net
[$aligned_gate findITerm Y] connect $aligned_next
[$aligned findITerm D] connect $aligned_next

# The frame reads as low until then
set frame_next [new_net rel11_ack_frame_next]
set frame_gate [new_cell sg13g2_and2_1 rel11_ack_frame_gate $frame_flop]
[$frame_gate findITerm A] connect $ack_frame_net
[$frame_gate findITerm B] connect $aligned_net
[$frame_gate findITerm X] connect $frame_next
move_pin [$frame_flop findITerm D] $frame_next

# The capture, the nibble count and the word so far move from the bridge
# reset to the front end's chip reset, through buffers of at most 7 loads
# beside them
set chip_reset [$block findNet u_core.rst_chip_fe_n]
if { $chip_reset == "NULL" } {
  utl::error FLW 947 "No net u_core.rst_chip_fe_n."
}
set reset_flops [list $aligned]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^u_core\.u_ack_rx\.(data_capture|frame_capture|nibble_index|word_high)(\[\d+\])?\$_} $name] } {
    lappend reset_flops $inst
  }
}
if { [llength $reset_flops] != 20 } {
  utl::error FLW 948 "[llength $reset_flops] ack capture flops found, where 20 were expected."
}
set reset_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $reset_flops]
set group 0
for { set first 0 } { $first < [llength $reset_flops] } { incr first 7 } {
  set members [lrange $reset_flops $first [expr {$first + 6}]]
  set buffer [new_cell sg13g2_buf_2 rel11_ack_reset_buf_$group [lindex $members 0]]
  set buffer_net [new_net rel11_ack_reset_$group]
  [$buffer findITerm A] connect $chip_reset
  [$buffer findITerm X] connect $buffer_net
  foreach flop $members {
    move_pin [$flop findITerm RESET_B] $buffer_net
  }
  lappend ::patch_nets $chip_reset
  incr group
}

# ----------------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------------

# A cell whose outputs nobody reads any more is removed, and so on back
set removed 0
set queue [lsort -unique $::patch_swept]
while { $queue != {} } {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [[$inst getMaster] isBlock] || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set read 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        set read 1
      }
    } else {
      lappend inputs $net
    }
  }
  if { $read } {
    continue
  }
  foreach net $inputs {
    set driver [driver_of $net]
    if { $driver != "NULL" } {
      lappend queue [$driver getInst]
    }
    lappend ::patch_nets $net
  }
  utl::info FLW 949 "Removed [$inst getName] ([[$inst getMaster] getName]), read by nothing."
  odb::dbInst_destroy $inst
  incr removed
}
utl::info FLW 950 "[llength $::patch_cells] cells added, $removed removed."

# Nets that the patch left without pins go too
set kept {}
foreach net [lsort -unique $::patch_nets] {
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    utl::info FLW 955 "Removed net [$net getName], connected to nothing."
    odb::dbNet_destroy $net
  } else {
    lappend kept $net
  }
}
set ::patch_nets $kept

# ----------------------------------------------------------------------------
# Placement and routing of the patch
# ----------------------------------------------------------------------------

detailed_placement
check_placement
global_connect
summary "Patched, before routing"

set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1]
set rerouted [eco_unroute [eco_changed_nets $before $::patch_nets]]
utl::info FLW 951 "$rerouted nets routed again."
global_route -end_incremental
eco_route_and_repair_antennas

# Hold in every mode and corner, on the new wires
source $here/hold_eco.tcl

lorca_signoff_parasitics_apart $::env(RESULTS_DIR)/5_4_patch_final slow
summary "After the hold repair"

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![design_is_routed] } {
  utl::error FLW 952 "The patch left unrouted nets."
}

# The start cells are released again; none has moved
foreach name $locked {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && ![string match FILLER* $name]
       && [lindex [dict get $before $name] 0] != [$inst getLocation] } {
    incr moved
  }
}
if { $moved } {
  utl::error FLW 953 "$moved start cells moved."
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 954 "Release 1.1 patch finished."
