# ----------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan, scan and spare targets on a placed database
# ----------------------------------------------------------------------------

# Usage: CHECK_DB=placed.odb CHECK_CONFIG=flow/config.mk
#        [CHECK_CHAINS=scan_chains.txt] openroad -exit check_floorplan.tcl

set max_utilization 52.0
set min_halo        40.0
set min_channel     60.0
set max_group_share 30.0
set chain_count     8
set routing_layers  {Metal2 Metal5}
set grid_layers     {TopMetal1 TopMetal2}

set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set lockup_master sg13g2_dllrq_1

set spare_clusters     25
set spare_cluster_size 18
set max_spare_distance 400.0

set select_copies      8
set max_copy_distance  300.0

set failures 0

proc verdict { name passed figure } {
  puts [format "%-36s %-4s %s" $name [expr {$passed ? "pass" : "FAIL"}] $figure]
  if { !$passed } {
    incr ::failures
  }
}

proc finish { } {
  if { $::failures > 0 } {
    puts "Floorplan check failed: $::failures of the targets missed or unreadable"
    exit 1
  }
  puts "Floorplan check passed"
  exit 0
}

proc um { dbu } {
  return [expr {$dbu / 1000.0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CHECK_DB CHECK_CONFIG} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    verdict "Input $name" 0 "missing or unreadable"
    finish
  }
}

if { [catch { read_db $::env(CHECK_DB) } message] } {
  verdict "Database" 0 $message
  finish
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  verdict "Database" 0 "no block"
  finish
}

# Make variables from the flow settings, continuation lines joined
set config {}
set stream [open $::env(CHECK_CONFIG)]
set text [string map {"\\\n" " "} [read $stream]]
close $stream
foreach line [split $text "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set config $name $value
  }
}

# ----------------------------------------------------------------------------
# Routing layers and grid layers
# ----------------------------------------------------------------------------

foreach {name expected} [list MIN_ROUTING_LAYER [lindex $routing_layers 0] MAX_ROUTING_LAYER [lindex $routing_layers 1]] {
  set value [expr {[dict exists $config $name] ? [dict get $config $name] : "unset"}]
  verdict "$name" [expr {$value == $expected}] "$value, limit $expected"
}

# The core grid lies on the top metals. Metal1 carries only the row rails,
# and Metal5 only the straps over the SRAMs.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}
set stray 0
set grid_shapes 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      incr grid_shapes
      if { $layer in $grid_layers } {
        continue
      }
      if { $layer == "Metal1" && [$box getWireShapeType] == "FOLLOWPIN" } {
        continue
      }
      # Landing patches that pdngen adds inside via stacks
      if { [$box getWireShapeType] == "DRCFILL" } {
        continue
      }
      set over_macro 0
      if { $layer == "Metal5" } {
        foreach macro $macro_boxes {
          if { [$box xMin] >= [$macro xMin] - 5000 && [$box xMax] <= [$macro xMax] + 5000 \
            && [$box yMin] >= [$macro yMin] - 5000 && [$box yMax] <= [$macro yMax] + 5000 } {
            set over_macro 1
            break
          }
        }
      }
      if { !$over_macro } {
        incr stray
        if { $stray <= 5 } {
          puts "  [$net getName] $layer shape at ([um [$box xMin]], [um [$box yMin]])"
        }
      }
    }
  }
}
verdict "Grid on TopMetal1 and TopMetal2" [expr {$stray == 0 && $grid_shapes > 0}] \
  "$grid_shapes shapes, $stray on other layers"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isPad] || [$master isFiller] || [string match "PAD*" [$master getType]] } {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master isCore] } {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict "Utilization with macros" [expr {$utilization <= $max_utilization && $cell_area > 0}] \
  [format "%.1f%% (cells %.3f, macros %.3f, core %.3f mm2), limit %.0f%%" $utilization \
    [expr {$cell_area / 1e12}] [expr {$macro_area / 1e12}] [expr {$core_area / 1e12}] $max_utilization]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verdict "SRAM count" [expr {[llength $macros] == 10}] "[llength $macros] of 10"

set bad_orient {}
foreach inst $macros {
  if { [$inst getOrient] ni {R0 MX} } {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
}
foreach item $bad_orient {
  puts "  $item"
}
verdict "Macro orientation R0 or MX" [expr {[llength $bad_orient] == 0}] "[llength $bad_orient] rotated"

# The pin edge must face the logic. For each signal pin the nearest cell
# on its net is found, and most of these must lie beyond the macro's middle
# on the side of its pins.
set wrong_edge 0
foreach inst $macros {
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pin_sum 0.0
  set pin_count 0
  set facing 0
  set judged 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    set pin_sum [expr {$pin_sum + $pin_y}]
    incr pin_count
    set nearest {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell == $inst || ![[$cell getMaster] isCore] || ![$cell isPlaced] } {
        continue
      }
      set cell_box [$cell getBBox]
      set cell_y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
      set distance [expr {abs(([$cell_box xMin] + [$cell_box xMax]) / 2.0 - $pin_x) + abs($cell_y - $pin_y)}]
      if { $nearest == {} || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $cell_y]
      }
    }
    if { $nearest != {} } {
      incr judged
      if { ($pin_y > $centre) == ([lindex $nearest 1] > $centre) } {
        incr facing
      }
    }
  }
  if { $pin_count == 0 || $judged == 0 } {
    incr wrong_edge
    puts "  [$inst getName] has no placed logic on its pins"
    continue
  }
  set pin_side [expr {$pin_sum / $pin_count > $centre ? "north" : "south"}]
  set share [expr {100.0 * $facing / $judged}]
  puts [format "  %-34s %-3s at (%8.2f, %8.2f), pins %s, %3.0f%% of nearest cells on that side" \
    [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $pin_side $share]
  if { $share < 50.0 } {
    incr wrong_edge
  }
}
verdict "Pin edge toward the logic" [expr {$wrong_edge == 0}] "$wrong_edge macros face away"

# Channels: the gap between two macros, on the axis where they are apart
set narrowest 1e12
set narrow_pair {}
foreach inst $macros {
  foreach other $macros {
    if { [string compare [$inst getName] [$other getName]] >= 0 } {
      continue
    }
    set a [$inst getBBox]
    set b [$other getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if { $gap < $narrowest } {
      set narrowest $gap
      set narrow_pair "[$inst getName] and [$other getName]"
    }
  }
}
verdict "Channels between macros" [expr {[um $narrowest] >= $min_channel}] \
  [format "narrowest %.1f um (%s), limit %.0f um" [um $narrowest] $narrow_pair $min_channel]

# Halo: no row comes closer to a macro than the halo
set halo_values [expr {[dict exists $config MACRO_PLACE_HALO] ? [dict get $config MACRO_PLACE_HALO] : "0 0"}]
set closest 1e12
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set gap_x [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax])}]
    set gap_y [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax])}]
    set closest [expr {min($closest, max($gap_x, $gap_y))}]
  }
}
verdict "Macro halo" [expr {[um $closest] >= $min_halo - 0.5 && [lindex $halo_values 0] >= $min_halo \
  && [lindex $halo_values end] >= $min_halo}] \
  [format "closest row %.1f um, MACRO_PLACE_HALO %s, limit %.0f um" [um $closest] $halo_values $min_halo]

# ----------------------------------------------------------------------------
# Pad sides
# ----------------------------------------------------------------------------

set side_rules {
  {^u_pad_p[0-2]_}                          W
  {^u_pad_p[3-5]_}                          N
  {^u_pad_link_}                            E
  {^u_pad_(ack|spi|clk|rst|test|scan)}      S
  {^u_pad_(vdd|vss|iovdd|iovss)_w$}         W
  {^u_pad_(vdd|vss|iovdd|iovss)_n$}         N
  {^u_pad_(vdd|vss|iovdd|iovss)_e$}         E
  {^u_pad_(vdd|vss|iovdd|iovss)_s[01]$}     S
}
set side_counts {W 22 N 22 E 22 S 20}

set die [$block getDieArea]
set wrong_side {}
set counts {W 0 N 0 E 0 S 0}
set pad_total 0
set clock_offsets {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isPad] || ![string match u_pad_* [$inst getName]] } {
    continue
  }
  incr pad_total
  set box [$inst getBBox]
  set distances [list W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}] \
    S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}]]
  set side W
  foreach {name distance} $distances {
    if { $distance < [dict get $distances $side] } {
      set side $name
    }
  }
  dict incr counts $side
  set expected none
  foreach {pattern rule_side} $side_rules {
    if { [regexp $pattern [$inst getName]] } {
      set expected $rule_side
      break
    }
  }
  if { $side != $expected } {
    lappend wrong_side "[$inst getName] on $side, expected $expected"
  }
  if { [regexp {^u_pad_clk_(core|fe)$} [$inst getName]] } {
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    lappend clock_offsets [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) / [$die dx]}]
  }
}
foreach item $wrong_side {
  puts "  $item"
}
verdict "Pads on their sides" [expr {[llength $wrong_side] == 0 && $pad_total == 86}] \
  "$pad_total pads, [llength $wrong_side] misplaced"
verdict "Pads per side" [expr {$counts == $side_counts}] "$counts"
set clock_offset [expr {[llength $clock_offsets] ? max(0, [tcl::mathfunc::max {*}$clock_offsets]) : 1.0}]
verdict "Clock pads mid-south" [expr {[llength $clock_offsets] == 2 && $clock_offset < 1.0 / 6}] \
  [format "%d clock pads, at most %.0f%% of the die from the middle" [llength $clock_offsets] [expr {100 * $clock_offset}]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc group_gate { inst } {
  return [regexp {(^|\.)u_cg_\w+_g[0-3]\.u_cell$} [$inst getName]]
}

# Back through buffers, inverters and functional gates to the first other
# driver
proc trace_clock { net } {
  set inversions 0
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return [list NULL $inversions]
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
    if { [$master findMTerm GCLK] != "NULL" && ![group_gate $inst] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    return [list $inst $inversions]
  }
  return [list NULL $inversions]
}

proc flop_clock { inst } {
  lassign [trace_clock [[$inst findITerm CLK] getNet]] gate inversions
  if { $gate == "NULL" || ![regexp {(^|\.)u_cg_\w+_g([0-3])\.u_cell$} [$gate getName] -> _ group] } {
    return [list -1 none $inversions]
  }
  lassign [trace_clock [[$gate findITerm CLK] getNet]] root
  set tree [expr {$root == "NULL" ? "none" : [$root getName]}]
  return [list $group $tree [expr {$inversions % 2}]]
}

set scan_inputs {
  0 u_pad_p0_data0 1 u_pad_p1_data0 2 u_pad_p2_data0 3 u_pad_p3_data0
  4 u_pad_p4_data0 5 u_pad_p5_data0 6 u_pad_ack_data0 7 u_pad_ack_data1
}

# Spare flops are scan flops too, but stay out of the chains
set scan_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $scan_masters && ![string match u_spare_* [$inst getName]] } {
    incr scan_flops
  }
}

set chains {}
set chain_problems {}
set group_counts {-1 0 0 0 1 0 2 0 3 0}
set stitched 0
dict for {chain pad_name} $scan_inputs {
  set pad [$block findInst $pad_name]
  if { $pad == "NULL" } {
    lappend chain_problems "chain $chain: no pad $pad_name"
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set order {}
  set visited {}
  while { $net != "NULL" } {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { ($master in $scan_masters && $pin == "SCD") || ($master == $lockup_master && $pin == "D") } {
        lappend next $inst
      }
    }
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      lappend chain_problems "chain $chain forks at [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if { [dict exists $visited $inst] } {
      lappend chain_problems "chain $chain loops at [$inst getName]"
      break
    }
    dict set visited $inst 1
    lappend order $inst
    set net [[$inst findITerm Q] getNet]
  }
  if { $net == "NULL" || ![regexp {scan_(out|tie)} [$net getName]] } {
    lappend chain_problems "chain $chain does not end on its scan-out net"
  }
  dict set chains $chain $order
}

set falling_late 0
set missing_lockups 0
set group_order 0
set chain_report {}
dict for {chain order} $chains {
  set flops 0
  set lockups 0
  set previous_tree {}
  set lockup_seen 0
  set in_head 1
  set last_group 4
  set groups_seen {}
  foreach inst $order {
    if { [[$inst getMaster] getName] == $lockup_master } {
      incr lockups
      set lockup_seen 1
      continue
    }
    incr flops
    lassign [flop_clock $inst] group tree falling
    dict incr group_counts $group
    dict set groups_seen $group 1
    if { $group > $last_group } {
      incr group_order
    }
    set last_group $group
    if { $falling && !$in_head } {
      incr falling_late
      puts "  falling-edge flop [$inst getName] is not at the head of chain $chain"
    }
    if { !$falling } {
      set in_head 0
    }
    if { $previous_tree != {} && $tree != $previous_tree && !$lockup_seen } {
      incr missing_lockups
    }
    set previous_tree $tree
    set lockup_seen 0
  }
  incr stitched $flops
  if { ![dict exists $groups_seen [expr {$chain / 2}]] } {
    lappend chain_problems "chain $chain holds no flop of group [expr {$chain / 2}]"
  }
  lappend chain_report [format "chain %d: %d flops, %d lockups" $chain $flops $lockups]
}

foreach item $chain_problems {
  puts "  $item"
}
foreach line $chain_report {
  puts "  $line"
}
verdict "Eight chains to the scan-out nets" [expr {[dict size $chains] == $chain_count && [llength $chain_problems] == 0}] \
  "[dict size $chains] chains, [llength $chain_problems] problems"
verdict "Every scan flop stitched" [expr {$stitched == $scan_flops && $scan_flops > 0}] \
  "$stitched of $scan_flops"

set largest 0.0
set shares {}
foreach group {0 1 2 3} {
  set share [expr {$scan_flops ? 100.0 * [dict get $group_counts $group] / $scan_flops : 100.0}]
  set largest [expr {max($largest, $share)}]
  lappend shares [format "g%d %d (%.1f%%)" $group [dict get $group_counts $group] $share]
}
verdict "Four groups of at most 30%" [expr {$largest <= $max_group_share && [dict get $group_counts -1] == 0}] \
  "[join $shares {, }]; [dict get $group_counts -1] flops outside a group"
verdict "Groups cross only downward" [expr {$group_order == 0}] "$group_order crossings into a later group"
verdict "Falling-edge flops at chain heads" [expr {$falling_late == 0}] "$falling_late elsewhere"
verdict "Lockup at each tree crossing" [expr {$missing_lockups == 0}] "$missing_lockups crossings without one"

# The chain file for the shift simulation must match the database
if { [info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) != "" } {
  set listed {}
  if { [catch { set stream [open $::env(CHECK_CHAINS)] }] } {
    verdict "Chain file" 0 "unreadable"
  } else {
    while { [gets $stream line] >= 0 } {
      if { [regexp {^(\d+)\s+\d+\s+\d+\s+\S+\s+(\S+)} $line -> chain name] } {
        dict lappend listed $chain $name
      }
    }
    close $stream
    set mismatched 0
    dict for {chain order} $chains {
      set names [lmap inst $order {$inst getName}]
      if { ![dict exists $listed $chain] || [dict get $listed $chain] != $names } {
        incr mismatched
      }
    }
    verdict "Chain file matches the database" [expr {$mismatched == 0}] "$mismatched chains differ"
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A cluster sits at the mean of its cells, and distances are Manhattan, as
# the wires of a metal-only change run
set clusters {}
set held_flops 0
set free_gates 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_spare_(\d+)_\d+$} [$inst getName] -> cluster] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set sequential [[$inst getMaster] isSequential]
  if { $sequential && [$inst isDoNotTouch] } {
    incr held_flops
  }
  if { !$sequential && ![$inst isDoNotTouch] } {
    incr free_gates
  }
}

set centres {}
set sizes {}
dict for {cluster points} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  dict incr sizes [llength $points]
}
verdict "Spare clusters" [expr {[dict size $clusters] == $spare_clusters && [dict keys $sizes] == $spare_cluster_size}] \
  "[dict size $clusters] of $spare_clusters, cells per cluster [join [lmap {size count} $sizes {format "%d (%d)" $size $count}] {, }]"
verdict "Spare gates dont_touch, flops free" [expr {$free_gates == 0 && $held_flops == 0}] \
  "$free_gates gates free, $held_flops flops dont_touch"

set registers 0
set farthest 0.0
set farthest_name none
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [string match u_spare_* [$inst getName]] } {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  foreach centre $centres {
    set nearest [expr {min($nearest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
  }
  if { $nearest > $farthest } {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
  if { [um $nearest] > $max_spare_distance } {
    incr beyond
  }
}
if { [llength $centres] == 0 } {
  verdict "Spare cluster near every register" 0 "$registers registers, no spare cluster"
} else {
  verdict "Spare cluster near every register" [expr {$beyond == 0 && $registers > 0}] \
    [format "%d registers, farthest %.0f um (%s), %d beyond the limit of %.0f um" $registers [um $farthest] \
      $farthest_name $beyond $max_spare_distance]
}

# ----------------------------------------------------------------------------
# Link select copies
# ----------------------------------------------------------------------------

# The link transmitter has a send_high and a send_valid copy for every group
# of four link_data registers. The registers that a copy serves are those
# it reaches through the output multiplexers, and the copy must stand
# among them.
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
        if { [[$inst getMaster] isSequential] } {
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

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set copies {}
set idle_copies 0
set farthest 0.0
set farthest_pair none
set served_by {}
foreach inst [$block getInsts] {
  if { ![regexp {^u_core\.u_link_tx\.send_(high|valid)_group\\\[\d+\\\]} [$inst getName] -> kind] } {
    continue
  }
  lappend copies $inst
  set registers [served_registers $inst]
  if { [llength $registers] == 0 } {
    incr idle_copies
    puts "  [$inst getName] reaches no link output register"
    continue
  }
  lassign [centre $inst] x y
  set distances {}
  foreach register $registers {
    lassign [centre $register] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    lappend distances [um $distance]
    if { $distance > $farthest } {
      set farthest $distance
      set farthest_pair "[$inst getName] to [$register getName]"
    }
    dict lappend served_by [$register getName] $kind
  }
  puts [format "  %-50s %d registers, %.0f to %.0f um" [$inst getName] [llength $registers] \
    [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
}
verdict "Link select copies" [expr {[llength $copies] == $select_copies && $idle_copies == 0}] \
  "[llength $copies] of $select_copies, $idle_copies reach no output register"

# Each link_data register takes exactly one copy of each select
set data_registers 0
set wrong_selects {}
foreach inst [$block getInsts] {
  if { ![regexp {^u_core\.u_link_tx\.link_data\\\[} [$inst getName]] || ![[$inst getMaster] isSequential] } {
    continue
  }
  incr data_registers
  set kinds [expr {[dict exists $served_by [$inst getName]] ? [lsort [dict get $served_by [$inst getName]]] : {}}]
  if { $kinds != {high valid} } {
    lappend wrong_selects "[$inst getName] ([join $kinds {, }])"
  }
}
verdict "One select copy of each per register" [expr {$data_registers == 16 && [llength $wrong_selects] == 0}] \
  [string trimright "$data_registers link_data registers, [llength $wrong_selects] otherwise [join [lrange $wrong_selects 0 1] {, }]"]
verdict "Select copies beside their registers" [expr {[llength $copies] > 0 && [um $farthest] <= $max_copy_distance}] \
  [format "farthest %.0f um (%s), limit %.0f um" [um $farthest] $farthest_pair $max_copy_distance]

finish
