# ----------------------------------------------------------------------------
# hold_eco.tcl    Hold repair after detailed routing, by single corners
# ----------------------------------------------------------------------------

# With both corners in one session, clk_link takes the slow latency up to
# its divider at the fast corner too, so the flow's own hold repair cannot
# see core-to-link hold. The routed database is therefore read again in
# one session for each corner, on extracted parasitics. Each endpoint that
# misses hold gets delay cells in front of the pin on its shortest path
# that is nearest to it and still has the setup room at the slow corner.

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set block [ord::get_db_block]
set margin $::env(LORCA_HOLD_MARGIN)
set ::hold_paths_script [file join [file dirname [file normalize [info script]]] hold_paths.tcl]
set delay_master sg13g2_dlygate4sd3_1

# Delay of one cell, least at each corner for hold and most at the slow
# corner for setup, from the repaired paths of this design
set hold_step [dict create fast 0.25 slow 0.55]
set setup_step 0.95

proc corner_session { corner mode check output pins } {
  set ::env(HOLD_ODB) $::env(RESULTS_DIR)/5_2_route_hold.odb
  set ::env(HOLD_CORNER) $corner
  set ::env(HOLD_MODE) $mode
  set ::env(HOLD_CHECK) $check
  set ::env(HOLD_MARGIN) $::env(LORCA_HOLD_MARGIN)
  set ::env(HOLD_OUT) $output
  set ::env(HOLD_PINS) $pins
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::hold_paths_script >@ stdout 2>@ stderr
  set file [open $output]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# ----------------------------------------------------------------------------
# Misses and room
# ----------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/5_2_route_hold.odb

# The test modes are read too, since the flow's constraints are those of
# func. A pin's room is its least setup slack at the slow corner over the
# modes; a pin that a mode does not time has none there.
set modes {func shift capture}
set needs {}
set paths {}
foreach corner {fast slow} {
  foreach mode $modes {
    set output $::env(RESULTS_DIR)/hold_${corner}_$mode.txt
    foreach line [corner_session $corner $mode min $output {}] {
      if { $line == "" } {
        continue
      }
      lassign $line endpoint slack pins
      set count [expr {int(ceil(($margin - $slack) / [dict get $hold_step $corner]))}]
      if { ![dict exists $needs $endpoint] || [dict get $needs $endpoint] < $count } {
        dict set needs $endpoint $count
      }
      if { ![dict exists $paths $endpoint] } {
        dict set paths $endpoint $pins
      }
    }
  }
}
utl::info FLW 990 "[dict size $needs] endpoints miss hold by the margin of $margin ns."
if { [dict size $needs] == 0 } {
  return
}

set pin_file $::env(RESULTS_DIR)/hold_pins.txt
set file [open $pin_file w]
foreach pin [lsort -unique [concat {*}[dict values $paths]]] {
  puts $file $pin
}
close $file
set room {}
foreach mode $modes {
  foreach line [corner_session slow $mode max $::env(RESULTS_DIR)/hold_room_$mode.txt $pin_file] {
    lassign $line pin slack
    if { $slack == "" || ![string is double -strict $slack] } {
      continue
    }
    if { ![dict exists $room $pin] || $slack < [dict get $room $pin] } {
      dict set room $pin $slack
    }
  }
}

# ----------------------------------------------------------------------------
# Insertion points
# ----------------------------------------------------------------------------

# The pin nearest to the endpoint with room for the cells is taken, so the
# delay reaches as few other paths as possible
set inserts {}
dict for {endpoint count} $needs {
  set chosen {}
  foreach pin [lreverse [dict get $paths $endpoint]] {
    if { ![dict exists $room $pin] } {
      continue
    }
    set slack [dict get $room $pin]
    if { $slack > $count * $setup_step + $margin } {
      set chosen $pin
      break
    }
  }
  if { $chosen == {} } {
    utl::warn FLW 991 "No pin on the shortest path to $endpoint has room for $count delay cells."
    continue
  }
  if { ![dict exists $inserts $chosen] || [dict get $inserts $chosen] < $count } {
    dict set inserts $chosen $count
  }
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

set before [eco_snapshot]

global_route -start_incremental

# insert_buffer stops with a segmentation fault on this flat database, so
# each cell is put in front of its pin by hand
set master [[ord::get_db] findMaster $delay_master]
set touched {}
set added 0
set serial 0
dict for {name count} $inserts {
  set iterm [eco_find_iterm $name]
  if { $iterm == "NULL" } {
    utl::error FLW 996 "No pin $name in the database."
  }
  lassign [$iterm getAvgXY] found x y
  for { set index 0 } { $index < $count } { incr index } {
    set net [$iterm getNet]
    # A run on a database that has been through this repair already holds
    # some of the names, and the database returns no cell for a taken name
    while { [$block findInst u_hold_eco_$serial] != "NULL"
            || [$block findNet u_hold_eco_${serial}_out] != "NULL" } {
      incr serial
    }
    set cell [odb::dbInst_create $block $master u_hold_eco_$serial]
    set cell_net [odb::dbNet_create $block u_hold_eco_${serial}_out]
    if { $cell == "NULL" || $cell_net == "NULL" } {
      utl::error FLW 995 "No delay cell u_hold_eco_$serial could be made."
    }
    incr serial
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $cell_net
    $iterm disconnect
    $iterm connect $cell_net
    lappend touched $net $cell_net
    incr added
  }
}
utl::info FLW 992 "$added delay cells inserted at [dict size $inserts] pins."

detailed_placement
global_connect

# Every net of a moved cell loses its wires, so that it is routed again
set rerouted [eco_unroute [eco_changed_nets $before $touched]]
utl::info FLW 993 "$rerouted nets routed again."

global_route -end_incremental
# The new wires can break antenna rules again
eco_route_and_repair_antennas
