# ----------------------------------------------------------------------------
# spares.tcl    Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------------

# Sourced after scan stitching, so the spare flops stay out of the chains.
# The flops get no dont_touch, because a dont_touch register stops the tree
# builder (ODB-0370); their tied clock pins keep them off the tree.

set block [ord::get_db_block]
set db [ord::get_db]

set spare_columns  5
set spare_rows     5
set spare_tie_load 8

set spare_mix {
  sg13g2_inv_2     2
  sg13g2_nand2_2   2
  sg13g2_nor2_2    2
  sg13g2_a21oi_2   1
  sg13g2_o21ai_1   1
  sg13g2_mux2_2    1
  sg13g2_xor2_1    1
  sg13g2_buf_4     1
  sg13g2_sdfrbpq_1 1
  sg13g2_tiehi     1
  sg13g2_tielo     1
}
set tie_master [$db findMaster sg13g2_tielo]

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Row spans by height, to find three stacked rows with room for a cluster.
# The flow sources this file inside a procedure, so what spare_place reads
# is global.
set ::spare_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# One layout for every cluster: the flop first, then each cell on the
# shortest of three rows, and one tie cell for every spare_tie_load inputs
set layout {}
set ends {0 0 0}
set load_count 0
dict for {name count} $spare_mix {
  set master [$db findMaster $name]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] == "INPUT" } {
      incr load_count $count
    }
  }
}
set tie_count [expr {($load_count + $spare_tie_load - 1) / $spare_tie_load}]
set masters [list sg13g2_sdfrbpq_1]
dict for {name count} $spare_mix {
  for {set copy [expr {$name == "sg13g2_sdfrbpq_1"}]} {$copy < $count} {incr copy} {
    lappend masters $name
  }
}
lappend masters {*}[lrepeat $tie_count tie]
foreach name $masters {
  set master [expr {$name == "tie" ? $tie_master : [$db findMaster $name]}]
  set level [lsearch -exact $ends [tcl::mathfunc::min {*}$ends]]
  lappend layout [list $name $master [lindex $ends $level] $level]
  lset ends $level [expr {[lindex $ends $level] + [$master getWidth]}]
}
set ::spare_width [expr {[tcl::mathfunc::max {*}$ends] + 2 * $::spare_site_width}]

# Nearest place to a point where three rows hold the cluster, as the left
# edge and the bottom row
proc spare_place { x y } {
  set best {}
  dict for {bottom row_spans} $::spare_spans {
    foreach span $row_spans {
      lassign $span left right
      for {set level 1} {$level < 3} {incr level} {
        set above [expr {$bottom + $level * $::spare_row_height}]
        set overlap {}
        if { [dict exists $::spare_spans $above] } {
          foreach other [dict get $::spare_spans $above] {
            lassign $other other_left other_right
            if { $other_left < $right && $left < $other_right } {
              set overlap [list $other_left $other_right]
              break
            }
          }
        }
        if { $overlap == {} } {
          set left {}
          break
        }
        set left [expr {max($left, [lindex $overlap 0])}]
        set right [expr {min($right, [lindex $overlap 1])}]
      }
      if { $left == {} || $right - $left < $::spare_width } {
        continue
      }
      set start [expr {min(max($x - $::spare_width / 2, $left), $right - $::spare_width)}]
      set start [expr {$left + (($start - $left) / $::spare_site_width) * $::spare_site_width}]
      set middle_y [expr {$bottom + 1.5 * $::spare_row_height}]
      set distance [expr {abs($start + $::spare_width / 2 - $x) + abs($middle_y - $y)}]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $start $bottom]
      }
    }
  }
  return [lrange $best 1 2]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set pitch_x [expr {[$core dx] / double($spare_columns)}]
set pitch_y [expr {[$core dy] / double($spare_rows)}]
set spare_file [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $spare_file "# cluster grid_x grid_y instance master role x y"
set made 0
set flops 0
set held {}

for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set cluster [format "%02d" [expr {$row * $spare_columns + $column}]]
    set grid_x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set grid_y [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set place [spare_place $grid_x $grid_y]
    if { $place == {} } {
      utl::error FLW 981 "No room for spare cluster $cluster near ($grid_x, $grid_y)."
    }
    lassign $place left bottom

    set ties {}
    set loads {}
    set index 0
    foreach cell $layout {
      lassign $cell name master offset level
      set x [expr {$left + $offset}]
      set y [expr {$bottom + $level * $::spare_row_height}]
      set inst [odb::dbInst_create $block $master [format "u_spare_%s_%02d" $cluster $index]]
      $inst setOrient [lindex [dict get $::spare_spans $y] 0 2]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
      puts $spare_file [format "%s %8.2f %8.2f %-14s %-18s %-5s %8.2f %8.2f" $cluster [expr {$grid_x / 1000.0}] \
        [expr {$grid_y / 1000.0}] [$inst getName] [$master getName] [expr {$name == "tie" ? "tie" : "spare"}] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      if { $name == "tie" } {
        lappend ties $inst
        continue
      }
      incr made
      if { [$master isSequential] } {
        incr flops
      } else {
        lappend held $inst
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
    }

    # Inputs tied low, at most spare_tie_load pins a tie cell
    set tie_number 0
    set tie_loads $spare_tie_load
    foreach iterm $loads {
      if { $tie_loads >= $spare_tie_load } {
        set tie [lindex $ties $tie_number]
        set tie_net [odb::dbNet_create $block [format "u_spare_%s_lo%d" $cluster $tie_number]]
        [$tie findITerm L_LO] connect $tie_net
        lappend held $tie $tie_net
        set tie_loads 0
        incr tie_number
      }
      $iterm connect $tie_net
      incr tie_loads
    }
  }
}
close $spare_file

global_connect

# A dont_touch cell or net takes no new connection (ODB-0369, ODB-0373),
# supply pins included, so they are held once everything is connected
foreach object $held {
  $object setDoNotTouch 1
}

utl::info FLW 982 [format "%d spare cells in %d clusters of %.0f x %.0f um, %d of them flops, %d tie cells." \
  $made [expr {$spare_columns * $spare_rows}] [expr {$pitch_x / 1000}] [expr {$pitch_y / 1000}] $flops \
  [expr {$tie_count * $spare_columns * $spare_rows}]]
