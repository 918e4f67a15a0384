# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by group and location
# ----------------------------------------------------------------------------

# A flop's shift group is the N of the group gate u_cg_<unit>_g<N> above
# it, and no other source of groups is used. Functional gates between a
# flop and its group gate are held open by scan_en in shift, so the walk
# passes through them.

set block [ord::get_db_block]
set db [ord::get_db]

# The port flops were held beside their pads for global placement only
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] && [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}

set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tiehi_master [$db findMaster sg13g2_tiehi]
set ::sweep_row 50000

set scan_inputs {
  0 u_pad_p0_data0
  1 u_pad_p1_data0
  2 u_pad_p2_data0
  3 u_pad_p3_data0
  4 u_pad_p4_data0
  5 u_pad_p5_data0
  6 u_pad_ack_data0
  7 u_pad_ack_data1
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc pad_output_net { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 940 "Pad $name not found."
  }
  return [[$inst findITerm p2c] getNet]
}

# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

proc group_gate { inst } {
  return [regexp {(^|\.)u_cg_\w+_g[0-3]\.u_cell$} [$inst getName]]
}

# Walks from a clock pin back through buffers, inverters and functional
# gates. Returns the first other driver, the number of inversions on the
# way, the net of the gate nearest to the flop and the functional gates
# passed.
proc trace_clock { net } {
  set inversions 0
  set gate_net {}
  set functional {}
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return [list NULL $inversions $net $functional]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName] -> kind] } {
      if { $kind == "inv" } {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if { $gate_net == {} } {
      set gate_net $net
    }
    if { [$master findMTerm GCLK] != "NULL" && ![group_gate $inst] } {
      lappend functional $inst
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    return [list $inst $inversions $gate_net $functional]
  }
  return [list NULL $inversions NULL $functional]
}

# Clock tree root: the clk_core pad or one of the root clock multiplexers
proc clock_root { gate } {
  lassign [trace_clock [[$gate findITerm CLK] getNet]] root
  if { $root == "NULL" } {
    return unknown
  }
  set name [$root getName]
  if { [regexp {(^|\.)u_mux_(\w+)\.u_cell$} $name -> _ unit] } {
    return clk_$unit
  }
  if { [regexp {^u_pad_(\w+)$} $name -> port] } {
    return $port
  }
  return $name
}

# ----------------------------------------------------------------------------
# Flops by group
# ----------------------------------------------------------------------------

set flop_group {}
set flop_tree {}
set flop_falling {}
set flop_gate_net {}
set ungrouped {}
set gate_trees {}
set functional_gates {}
set gated_flops 0

foreach inst [$block getInsts] {
  if { [lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  lassign [trace_clock [[$inst findITerm CLK] getNet]] gate inversions gate_net functional
  if { $gate == "NULL" || ![regexp {(^|\.)u_cg_\w+_g([0-3])\.u_cell$} [$gate getName] -> _ group] } {
    lappend ungrouped [$inst getName]
    continue
  }
  if { ![dict exists $gate_trees $gate] } {
    dict set gate_trees $gate [clock_root $gate]
  }
  dict set flop_group $inst $group
  dict set flop_tree $inst [dict get $gate_trees $gate]
  dict set flop_falling $inst [expr {$inversions % 2}]
  dict set flop_gate_net $inst $gate_net
  foreach functional_gate $functional {
    dict set functional_gates $functional_gate 1
  }
  if { [llength $functional] > 0 } {
    incr gated_flops
  }
}

if { [llength $ungrouped] > 0 } {
  foreach name [lrange $ungrouped 0 9] {
    utl::warn FLW 941 "Scan flop without a group clock gate: $name"
  }
  utl::error FLW 942 "[llength $ungrouped] scan flops are not clocked through a group gate."
}

set total [dict size $flop_group]
if { $total == 0 } {
  utl::error FLW 943 "No scan flops found."
}
utl::info FLW 949 "$gated_flops scan flops behind [dict size $functional_gates] functional gates."

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine key: rows of sweep_row, alternate rows run east and west, and
# the whole sweep runs north or south
proc sweep_key { inst upward } {
  lassign [location $inst] x y
  set row [expr {$y / $::sweep_row}]
  if { !$upward } {
    set row [expr {1000000 - $row}]
  }
  set along [expr {$row % 2 ? -$x : $x}]
  return [expr {$row * 100000000 + $along}]
}

set chains {}
foreach group {0 1 2 3} {
  set heads {}
  set trees {}
  dict for {inst flop_group_number} $flop_group {
    if { $flop_group_number != $group } {
      continue
    }
    if { [dict get $flop_falling $inst] } {
      lappend heads $inst
    } else {
      dict lappend trees [dict get $flop_tree $inst] $inst
    }
  }
  set count [expr {[llength $heads] + [llength [concat {*}[dict values $trees]]]}]
  if { $count < 2 } {
    utl::error FLW 944 "Group $group holds $count scan flops, too few for two chains."
  }

  # Trees in a fixed order: that of the first falling-edge flop leads and
  # that of the second closes, as the second chain runs the order backward
  set tree_order [lsort [dict keys $trees]]
  foreach head [lrange $heads 0 1] position {0 end} {
    if { $head == {} } {
      continue
    }
    set tree [dict get $flop_tree $head]
    set index [lsearch -exact $tree_order $tree]
    if { $index >= 0 } {
      set tree_order [lreplace $tree_order $index $index]
      set tree_order [linsert $tree_order [expr {$position == 0 ? 0 : "end"}] $tree]
    }
  }

  set ordered {}
  set upward 1
  foreach tree $tree_order {
    set keyed {}
    foreach inst [dict get $trees $tree] {
      lappend keyed [list [sweep_key $inst $upward] $inst]
    }
    foreach pair [lsort -integer -index 0 $keyed] {
      lappend ordered [lindex $pair 1]
    }
    set upward [expr {!$upward}]
  }

  # Falling-edge flops lead their chains, shared out between the two
  set chain_heads [list {} {}]
  set index 0
  foreach inst $heads {
    lset chain_heads [expr {$index % 2}] [concat [lindex $chain_heads [expr {$index % 2}]] $inst]
    incr index
  }
  set first_length [expr {($count + 1) / 2 - [llength [lindex $chain_heads 0]]}]
  set first_length [expr {max($first_length, 0)}]
  dict set chains [expr {2 * $group}] [concat [lindex $chain_heads 0] [lrange $ordered 0 [expr {$first_length - 1}]]]
  dict set chains [expr {2 * $group + 1}] [concat [lindex $chain_heads 1] [lreverse [lrange $ordered $first_length end]]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set scan_enable [pad_output_net u_pad_scan_en]

set tie_net NULL
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_tiehi" } {
    set tie_net [[$inst findITerm L_HI] getNet]
    break
  }
}
if { $tie_net == "NULL" } {
  set tie_net [odb::dbNet_create $block u_core.scan_lockup_reset_n]
  set tie [odb::dbInst_create $block $tiehi_master u_core.u_scan_lockup_tie]
  [$tie findITerm L_HI] connect $tie_net
}

proc q_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set report {}
set lockup_count {}
dict for {chain members} $chains {
  set scan_in [pad_output_net [dict get $scan_inputs $chain]]
  set previous_net $scan_in
  set previous NULL
  set lockups 0
  set wire 0
  set position 0
  foreach inst $members {
    # A lockup latch on the upstream clock, transparent while it is low
    if { $previous != "NULL" && [dict get $flop_tree $previous] != [dict get $flop_tree $inst] } {
      incr lockups
      set name u_core.u_scan_lockup${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      lassign [location $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [dict get $flop_gate_net $previous]
      [$latch findITerm RESET_B] connect $tie_net
      set previous_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous_net
      lappend report [list $chain $position lockup $name [dict get $flop_tree $previous] 0]
      incr position
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    if { $previous != "NULL" } {
      lassign [location $previous] x0 y0
      lassign [location $inst] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    lappend report [list $chain $position flop [$inst getName] [dict get $flop_tree $inst] [dict get $flop_falling $inst]]
    incr position
    set previous $inst
    set previous_net [q_net $inst]
  }
  dict set lockup_count $chain $lockups
  dict set chain_wire $chain $wire

  # The last flop takes over the scan-out net from its placeholder tie, and
  # its functional loads move onto that net
  set tie [$block findInst u_core.u_scan_tie$chain.u_cell]
  if { $tie == "NULL" } {
    utl::error FLW 945 "Scan-out placeholder u_core.u_scan_tie$chain.u_cell not found."
  }
  set scan_out [[$tie findITerm L_LO] getNet]
  odb::dbInst_destroy $tie
  set tail_net [q_net $previous]
  foreach iterm [$tail_net getITerms] {
    $iterm disconnect
    $iterm connect $scan_out
  }
  odb::dbNet_destroy $tail_net
  dict set chain_out $chain [$scan_out getName]
}

# Ties from synthesis and the lockup resets, one tie cell beside each load
foreach tie_cell {{sg13g2_tielo L_LO} {sg13g2_tiehi L_HI}} {
  lassign $tie_cell cell_name port_name
  set library [get_name [get_property [lindex [get_lib_cell $cell_name] 0] library]]
  repair_tie_fanout $library/$cell_name/$port_name
}

# New latches and ties need their supply pins on the grid
global_connect

# ----------------------------------------------------------------------------
# Chain file and report
# ----------------------------------------------------------------------------

# One line per chain element, in shift order from scan input to scan output
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set out [open $chain_file w]
puts $out "# chain position group element instance clock_tree falling_edge"
dict for {chain members} $chains {
  puts $out "# chain $chain in [[pad_output_net [dict get $scan_inputs $chain]] getName] out [dict get $chain_out $chain]"
}
foreach row $report {
  lassign $row chain position kind name tree falling
  puts $out [format "%d %5d %d %-6s %s %s %d" $chain $position [expr {$chain / 2}] $kind $name $tree $falling]
}
close $out

utl::info FLW 946 "Scan chains written to $chain_file"
foreach group {0 1 2 3} {
  set count [expr {[llength [dict get $chains [expr {2 * $group}]]] + [llength [dict get $chains [expr {2 * $group + 1}]]]}]
  utl::info FLW 947 [format "Group %d: %5d flops, %4.1f%% of %d" $group $count [expr {100.0 * $count / $total}] $total]
}
dict for {chain members} $chains {
  set falling 0
  foreach inst $members {
    incr falling [dict get $flop_falling $inst]
  }
  utl::info FLW 948 [format "Chain %d: %5d flops, %d falling-edge heads, %d lockup latches, %.0f um between flops" \
    $chain [llength $members] $falling [dict get $lockup_count $chain] [expr {[dict get $chain_wire $chain] / 1000.0}]]
}

# Spare cells go in once the chains are stitched, so that none of them joins one
source [file join [file dirname [info script]] spares.tcl]
