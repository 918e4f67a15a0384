# ----------------------------------------------------------------------------
# hold_eco.tcl    Hold repair after detailed routing, by single corners
# ----------------------------------------------------------------------------

# With both corners in one session, clk_link takes the slow latency up to
# its divider at the fast corner too, so the flow's own hold repair cannot
# see core-to-link hold. The routed database is therefore timed in one
# session for each corner and mode (hold_paths.tcl), on the parasitics
# that sign-off extracts. Each endpoint that misses hold gets delay cells
# in front of the pin on its shortest path that is nearest to it and still
# has the setup room at the slow corner. The cells are routed and the
# database is timed again, until no endpoint misses or the rounds run out.

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set block [ord::get_db_block]
set margin $::env(LORCA_HOLD_MARGIN)
set setup_margin 0.1
set ::hold_paths_script [file join [file dirname [file normalize [info script]]] hold_paths.tcl]
set ::delay_master sg13g2_dlygate4sd3_1

# Each round routes its cells again (6 to 12 minutes), so two rounds of
# repair are allowed and a third timing shows what is left. A caller that
# sets ::hold_repair_rounds to 0 gets the timing alone.
set repair_rounds 2
if { [info exists ::hold_repair_rounds] } {
  set repair_rounds $::hold_repair_rounds
}

proc corner_session { corner mode task output pins } {
  set ::env(SESSION_ODB) $::env(RESULTS_DIR)/5_2_route_hold.odb
  set ::env(SESSION_CORNER) $corner
  set ::env(SESSION_MODE) $mode
  set ::env(SESSION_TASK) $task
  set ::env(SESSION_PARASITICS) signoff
  set ::env(SESSION_MARGIN_HOLD) $::env(LORCA_HOLD_MARGIN)
  set ::env(SESSION_OUT) $output
  set ::env(SESSION_PINS) $pins
  set ::env(SESSION_DELAY_MASTER) $::delay_master
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::hold_paths_script >@ stdout 2>@ stderr
  set file [open $output]
  set lines [split [string trim [read $file]] \n]
  close $file
  set file [open $output.delays]
  set delays {}
  foreach line [split [string trim [read $file]] \n] {
    lappend delays [lindex $line 1]
  }
  close $file
  return [list $lines $delays]
}

# Value at the given fraction of a sorted list
proc quantile { values fraction } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set modes {func shift capture}
set round 0
while { 1 } {
  incr round

  # --------------------------------------------------------------------------
  # Misses and room
  # --------------------------------------------------------------------------

  write_db $::env(RESULTS_DIR)/5_2_route_hold.odb

  # The test modes are read too, since the flow's constraints are those of
  # func. Each corner's delay per cell is taken from the delay cells already
  # in the design, as the timer reads them: the least tenth at each corner
  # for hold, and the largest tenth at the slow corner for setup.
  set misses {}
  set paths {}
  foreach corner {fast slow} {
    set delays {}
    foreach mode $modes {
      lassign [corner_session $corner $mode misses $::env(RESULTS_DIR)/hold_${corner}_$mode.txt {}] \
        lines mode_delays
      set delays [concat $delays $mode_delays]
      foreach line $lines {
        if { $line == "" } {
          continue
        }
        lassign $line endpoint slack pins
        dict lappend misses $endpoint [list $corner $slack]
        if { ![dict exists $paths $endpoint] } {
          dict set paths $endpoint $pins
        }
      }
    }
    dict set hold_step $corner [expr {[llength $delays] > 0 ? [quantile $delays 0.1] : {}}]
  }
  utl::info FLW 990 "Round $round: [dict size $misses] endpoints miss hold by the margin of $margin ns."
  if { [dict size $misses] == 0 || $round > $repair_rounds } {
    break
  }

  set pin_file $::env(RESULTS_DIR)/hold_pins.txt
  set file [open $pin_file w]
  foreach pin [lsort -unique [concat {*}[dict values $paths]]] {
    puts $file $pin
  }
  close $file
  set room {}
  set delays {}
  foreach mode $modes {
    lassign [corner_session slow $mode room $::env(RESULTS_DIR)/hold_room_$mode.txt $pin_file] \
      lines mode_delays
    set delays [concat $delays $mode_delays]
    foreach line $lines {
      lassign $line pin slack
      if { $slack == "" || ![string is double -strict $slack] } {
        continue
      }
      if { ![dict exists $room $pin] || $slack < [dict get $room $pin] } {
        dict set room $pin $slack
      }
    }
  }
  set setup_step [expr {[llength $delays] > 0 ? [quantile $delays 0.9] : {}}]
  if { $setup_step != {} && [dict get $hold_step fast] != {} && [dict get $hold_step slow] != {} } {
    utl::info FLW 994 [format "Round %d: a delay cell gives %.3f ns of hold at the fast corner and %.3f at the slow, and costs %.3f ns of setup at the slow corner." \
      $round [dict get $hold_step fast] [dict get $hold_step slow] $setup_step]
  }

  # --------------------------------------------------------------------------
  # Insertion points
  # --------------------------------------------------------------------------

  # Without delay cells in the design to measure, one cell goes in and the
  # next round times it
  set needs {}
  dict for {endpoint entries} $misses {
    set count 1
    foreach entry $entries {
      lassign $entry corner slack
      set step [dict get $hold_step $corner]
      if { $step != {} && $step > 0 } {
        set count [expr {max($count, int(ceil(($margin - $slack) / $step)))}]
      }
    }
    dict set needs $endpoint $count
  }

  # The pin nearest to the endpoint with room for the cells is taken, so the
  # delay reaches as few other paths as possible. Where no pin has room for
  # all of them, the pin with the most room takes what fits.
  set inserts {}
  dict for {endpoint count} $needs {
    set chosen {}
    set best {}
    set cost [expr {$setup_step == {} ? 0.0 : $setup_step}]
    foreach pin [lreverse [dict get $paths $endpoint]] {
      if { ![dict exists $room $pin] } {
        continue
      }
      set slack [dict get $room $pin]
      if { $slack >= $count * $cost + $setup_margin } {
        set chosen $pin
        break
      }
      if { $best == {} || $slack > [lindex $best 1] } {
        set best [list $pin $slack]
      }
    }
    if { $chosen == {} && $best != {} && $cost > 0 } {
      lassign $best pin slack
      set fit [expr {int(floor(($slack - $setup_margin) / $cost))}]
      if { $fit >= 1 } {
        utl::warn FLW 991 "Room for $fit of $count delay cells before $endpoint."
        set chosen $pin
        set count $fit
      }
    }
    if { $chosen == {} } {
      utl::warn FLW 998 "No pin on the shortest path to $endpoint has room for a delay cell."
      continue
    }
    if { ![dict exists $inserts $chosen] || [dict get $inserts $chosen] < $count } {
      dict set inserts $chosen $count
    }
  }
  if { [dict size $inserts] == 0 } {
    break
  }

  # --------------------------------------------------------------------------
  # ECO
  # --------------------------------------------------------------------------

  set before [eco_snapshot]

  global_route -start_incremental

  # insert_buffer stops with a segmentation fault on this flat database, so
  # each cell is put in front of its pin by hand
  set master [[ord::get_db] findMaster $::delay_master]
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
  utl::info FLW 992 "Round $round: $added delay cells inserted at [dict size $inserts] pins."

  detailed_placement
  global_connect

  # Every net of a moved cell loses its wires, so that it is routed again
  set rerouted [eco_unroute [eco_changed_nets $before $touched]]
  utl::info FLW 993 "Round $round: $rerouted nets routed again."

  global_route -end_incremental
  # The new wires can break antenna rules again
  eco_route_and_repair_antennas
}
if { [dict size $misses] > 0 } {
  utl::warn FLW 999 "[dict size $misses] endpoints still miss hold by the margin of $margin ns."
}

# Each endpoint under the margin on the last wires, with its corners and
# slacks
set ::hold_misses $misses
