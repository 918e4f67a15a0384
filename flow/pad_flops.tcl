# ----------------------------------------------------------------------------
# pad_flops.tcl    Port flops held beside their pads
# ----------------------------------------------------------------------------

# Flops wired straight to a pad are held on the row nearest to it through
# global placement, so that the logic behind them is drawn to its own side.

set block [ord::get_db_block]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_flop { inst } {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc pad_flops { pad } {
  set flops {}
  set input [$pad findITerm p2c]
  set output [$pad findITerm c2p]
  if { $input != "NULL" && [$input getNet] != "NULL" } {
    foreach iterm [[$input getNet] getITerms] {
      set inst [$iterm getInst]
      if { [is_flop $inst] && [[$iterm getMTerm] getName] == "D" } {
        lappend flops $inst
      }
    }
  }
  if { $output != "NULL" && [$output getNet] != "NULL" } {
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { [is_flop $driver] } {
        lappend flops $driver
        continue
      }
      # A test multiplexer in front of the pad: its flop inputs with no
      # other load come along
      foreach input_term [$driver getITerms] {
        set net [$input_term getNet]
        if { ![$input_term isInputSignal] || $net == "NULL" || [llength [$net getITerms]] != 2 } {
          continue
        }
        foreach source [$net getITerms] {
          if { [$source isOutputSignal] && [is_flop [$source getInst]] } {
            lappend flops [$source getInst]
          }
        }
      }
    }
  }
  return $flops
}

# Free row position nearest to a point. Rows are already cut around the
# macros, so every row position is clear of the halos.
set ::occupied {}
proc nearest_spot { x y width } {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set spot [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set spot [expr {[$box xMin] + (($spot - [$box xMin]) / $::site_width) * $::site_width}]
    if { [dict exists $::occupied $row_y] } {
      foreach span [lsort -integer -index 0 [dict get $::occupied $row_y]] {
        lassign $span from to
        if { $spot < $to && $spot + $width > $from } {
          set spot $to
        }
      }
    }
    if { $spot < [$box xMin] || $spot + $width > [$box xMax] } {
      continue
    }
    set distance [expr {abs($spot + $width / 2 - $x) + abs($row_y - $y)}]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $spot $row_y [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}

set held 0
foreach pad [$block getInsts] {
  if { ![[$pad getMaster] isPad] || ![string match u_pad_* [$pad getName]] } {
    continue
  }
  set pad_box [$pad getBBox]
  set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  foreach flop [pad_flops $pad] {
    if { [$flop isFixed] } {
      continue
    }
    set width [[$flop getMaster] getWidth]
    lassign [nearest_spot $x $y $width] spot_x spot_y orient
    if { $spot_x == {} } {
      continue
    }
    dict lappend ::occupied $spot_y [list $spot_x [expr {$spot_x + $width}]]
    $flop setOrient $orient
    $flop setLocation $spot_x $spot_y
    $flop setPlacementStatus FIRM
    incr held
  }
}
utl::info FLW 950 "$held port flops held beside their pads."

# ----------------------------------------------------------------------------
# Link select copies
# ----------------------------------------------------------------------------

# Each copy of the link transmitter's select flops (send_high_group[k] and
# send_valid_group[k]) serves one group of link output registers, which are
# held at their pads above. The copy is held at the middle of the registers
# that it reaches through the output multiplexers, so that its select net
# stays within its group of pads.
proc served_registers { flop } {
  set served {}
  set visited {}
  set nets [list [[$flop findITerm Q] getNet]]
  for { set depth 0 } { $depth < 10 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" || [dict exists $visited $net] } {
        continue
      }
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || $inst == $flop } {
          continue
        }
        if { [is_flop $inst] } {
          if { [regexp {^u_core\.u_link_tx\.link_(data|frame)} [$inst getName]] } {
            dict set served $inst 1
          }
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $served]
}

set copies 0
foreach flop [$block getInsts] {
  if { ![regexp {^u_core\.u_link_tx\.send_(high|valid)_group\\\[\d+\\\]} [$flop getName]] } {
    continue
  }
  set registers [served_registers $flop]
  if { [llength $registers] == 0 } {
    utl::warn FLW 958 "Link select copy [$flop getName] reaches no link output register."
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    set box [$register getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set width [[$flop getMaster] getWidth]
  lassign [nearest_spot [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}] $width] \
    spot_x spot_y orient
  if { $spot_x == {} } {
    continue
  }
  dict lappend ::occupied $spot_y [list $spot_x [expr {$spot_x + $width}]]
  $flop setOrient $orient
  $flop setLocation $spot_x $spot_y
  $flop setPlacementStatus FIRM
  incr copies
}
utl::info FLW 959 "$copies link select copies held beside their output registers."

# ----------------------------------------------------------------------------
# Slew limit during global placement
# ----------------------------------------------------------------------------

# The placer's timing-driven rebuffering stopped on an assertion
# (RequiredCmp::requiredsSave) with the flow's 1.0 ns data-path limit, so the
# limit is relaxed for global placement alone. The resize step after it reads
# the constraints again.
set_max_transition 100 [current_design]
