# ----------------------------------------------------------------------------
# clock_trees.tcl    Clock trunks and gate placement before CTS
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set ::trunk_master [$db findMaster sg13g2_buf_16]
set ::trunk_step [ord::microns_to_dbu 350.0]
set ::trunk_count 0

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 960 "Instance $name not found."
  }
  return $inst
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Row positions
# ----------------------------------------------------------------------------

# Rows are cut back around the macros, so the nearest row position is also
# clear of the halos. Overlaps are left to the legalizer after the tree.
proc row_spot { x y width } {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set spot [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set spot [expr {[$box xMin] + (($spot - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($spot + $width / 2 - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $spot [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}

proc place_at { inst x y } {
  lassign [row_spot $x $y [[$inst getMaster] getWidth]] spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus PLACED
  return [center $inst]
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

proc add_buffer { prefix input_net x y } {
  set block [ord::get_db_block]
  incr ::trunk_count
  set name ${prefix}_$::trunk_count
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  place_at $buffer $x $y
  return $output_net
}

# ----------------------------------------------------------------------------
# Trunk paths
# ----------------------------------------------------------------------------

# Macros with their placement halo. A repeater that falls inside one is
# legalized off its line, and the wire then runs round or over the macro:
# in run dev20 port 5's XOFF tap crossed its SRAM, its last repeater went
# 180 um south and drove 460 um of wire.
# The halo is the floorplan's MACRO_PLACE_HALO (config.mk), inside which
# the rows are cut (tapcell.tcl). The tree stage does not receive that
# setting, so its value is repeated here.
set ::macro_boxes {}
set halo_x [ord::microns_to_dbu 40.0]
set halo_y [ord::microns_to_dbu 40.0]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

# Length of a path (a list of corner points) and the part of it that lies
# inside a macro box
proc path_length { points } {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

proc path_blocked { points } {
  set blocked 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if { $ay == $by && $ay > $y0 && $ay < $y1 } {
        set low [expr {max(min($ax, $bx), $x0)}]
        set high [expr {min(max($ax, $bx), $x1)}]
      } elseif { $ax == $bx && $ax > $x0 && $ax < $x1 } {
        set low [expr {max(min($ay, $by), $y0)}]
        set high [expr {min(max($ay, $by), $y1)}]
      } else {
        continue
      }
      set blocked [expr {$blocked + max(0, $high - $low)}]
    }
  }
  return $blocked
}

# The path from one point to another: vertical first where that crosses
# no macro; otherwise the path of two or three straight runs, turning just
# outside a macro box, with the least length, each unit inside a macro
# counting ten times
proc trunk_path { from to } {
  lassign $from x0 y0
  lassign $to x1 y1
  set best [list $from [list $x0 $y1] $to]
  if { [path_blocked $best] == 0 } {
    return $best
  }
  set clear [ord::microns_to_dbu 5.0]
  set xs {}
  set ys {}
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    lappend xs [expr {$bx0 - $clear}] [expr {$bx1 + $clear}]
    lappend ys [expr {$by0 - $clear}] [expr {$by1 + $clear}]
  }
  set candidates [list $best [list $from [list $x1 $y0] $to]]
  foreach y $ys {
    lappend candidates [list $from [list $x0 $y] [list $x1 $y] $to]
  }
  foreach x $xs {
    lappend candidates [list $from [list $x $y0] [list $x $y1] $to]
  }
  set best_cost {}
  foreach points $candidates {
    set cost [expr {[path_length $points] + 10 * [path_blocked $points]}]
    if { $best_cost == {} || $cost < $best_cost } {
      set best_cost $cost
      set best $points
    }
  }
  return $best
}

# Point at a given distance along a path
proc along { points distance } {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    if { $distance <= $step } {
      return [list [expr {$ax + ($bx > $ax ? $distance : ($bx < $ax ? -$distance : 0))}] \
        [expr {$ay + ($by > $ay ? $distance : ($by < $ay ? -$distance : 0))}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# Buffers from one point toward another, one at the start and one every
# trunk step. Returns the net that reaches the end point. A net that is
# already driven from the start point takes the repeaters alone (first 1).
proc trunk { prefix net from to { first 0 } } {
  set points [trunk_path $from $to]
  set length [path_length $points]
  if { $length < $::trunk_step / 5 } {
    return $net
  }
  set segments [expr {max(1, int(ceil(double($length) / $::trunk_step)))}]
  for { set index $first } { $index < $segments } { incr index } {
    lassign [along $points [expr {$index * $length / $segments}]] x y
    set net [add_buffer $prefix $net $x $y]
  }
  return $net
}

proc move_load { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# XOFF flops at their pads
# ----------------------------------------------------------------------------

# The XOFF flop stores the inverted flag and its Q has other loads, so the
# pad hold of global placement misses it. Flop and inverter are moved to
# the pad, since the pad is too slow behind a long wire.
set xoff_flops {}
foreach port {0 1 2 3 4 5} {
  set pad [find_inst u_pad_p${port}_xoff]
  set driver [driver_of [[$pad findITerm c2p] getNet]]
  set flop [$driver getInst]
  set moved [list $flop]

  # Placement repair may have put buffers between the inverter and the pad
  while { ![string match *xoff* [$flop getName]] && [$flop findITerm A] != "NULL" && [llength $moved] < 4 } {
    set flop [[driver_of [[$flop findITerm A] getNet]] getInst]
    lappend moved $flop
  }
  if { ![string match u_core.u_port$port.xoff* [$flop getName]] } {
    utl::error FLW 961 "No XOFF flop found behind u_pad_p${port}_xoff."
  }
  lassign [center $pad] x y
  foreach inst $moved {
    place_at $inst $x $y
  }
  lappend xoff_flops $port $flop
}

# ----------------------------------------------------------------------------
# Clock gates and multiplexers
# ----------------------------------------------------------------------------

proc clock_gate { inst } {
  return [expr {[[$inst getMaster] findMTerm GCLK] != "NULL"}]
}

proc group_gate { inst } {
  return [regexp {(^|\.)u_cg_\w+_g[0-3]\.u_cell$} [$inst getName]]
}

# Register and SRAM clock pins below a gate, through buffers, inverters and
# the functional gates under it
proc gate_sinks { gate } {
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if { [clock_gate $inst] || [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
        set output [[$inst getFirstOutput] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
        continue
      }
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Every gate sits at the centre of the registers below it, so that the tree
# below it stays local. The functional gates go first, and each group gate
# then takes the mean of every register under it, its functional gates'
# included.
set gates {}
set functional_gates {}
foreach inst [$block getInsts] {
  if { [clock_gate $inst] } {
    if { [group_gate $inst] } {
      dict set gates [$inst getName] $inst
    } else {
      lappend functional_gates $inst
    }
  }
}
foreach inst [concat $functional_gates [dict values $gates]] {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [gate_sinks $inst] {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 967 "Clock gate [$inst getName] drives no register."
  }
  place_at $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
utl::info FLW 968 "[dict size $gates] group gates and [llength $functional_gates] functional gates at their loads."

# The functional root multiplexers go to their clock pads
foreach {mux pad} {fe clk_fe spi spi_sck} {
  set inst [find_inst u_core.u_clock_reset.u_mux_$mux.u_cell]
  lassign [center [find_inst u_pad_$pad]] x y
  place_at $inst $x $y
}

# The link divider and its multiplexer go beside the link gate, at the
# east edge next to the link_clk flop. The divider output is part of the
# clk_link path and would be slow behind a long wire.
set link_gate [dict get $gates u_core.u_cg_link_g3.u_cell]
set link_mux [find_inst u_core.u_clock_reset.u_mux_link.u_cell]
set divider [[driver_of [[$link_mux findITerm A0] getNet]] getInst]
if { ![string match *link_divider* [$divider getName]] } {
  utl::error FLW 965 "No link divider drives the link multiplexer."
}
lassign [center $link_gate] x y
place_at $divider $x $y
place_at $link_mux $x $y

# Its scan successor can be far away, so every load but the multiplexer
# moves behind a buffer
set divider_net [[$divider findITerm Q] getNet]
set scan_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] u_clk_divider_load]
set scan_net [odb::dbNet_create $block u_clk_divider_load_out]
foreach iterm [loads_of $divider_net] {
  if { [$iterm getInst] != $link_mux } {
    move_load $iterm $scan_net
  }
}
[$scan_buffer findITerm A] connect $divider_net
[$scan_buffer findITerm X] connect $scan_net
place_at $scan_buffer $x $y

# The SPI gate stays beside its multiplexer, so that the MISO flop at the
# next pad gets an early clock. The tree builder moves every gate that is
# not fixed to the middle of its loads, so this one is held FIRM until the
# tree is built.
set ::spi_gate [dict get $gates u_core.u_cg_spi_g3.u_cell]
lassign [center [find_inst u_core.u_clock_reset.u_mux_spi.u_cell]] x y
place_at $::spi_gate $x [expr {$y + [ord::microns_to_dbu 10.0]}]
$::spi_gate setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own. They
# are taken off the gates here and joined to the register tree afterwards.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend ::sram_clocks $iterm $net
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------

# From the south pad straight to a root buffer at the centre of the core.
# The root drives the gates, the phase counter and the test input of the
# link multiplexer. The other test inputs stay on the pad net, beside it.
set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set core_pad [find_inst u_pad_clk_core]
set core_pad_net [[$core_pad findITerm p2c] getNet]
lassign [center $core_pad] pad_x pad_y
set core_start [list $pad_x [$core yMin]]
set root_net [trunk u_clk_core_trunk $core_pad_net $core_start $core_center]
set root_net [add_buffer u_clk_core_root $root_net {*}$core_center]
foreach iterm [loads_of $core_pad_net] {
  set name [[$iterm getInst] getName]
  if { [string match *u_mux_fe* $name] || [string match *u_mux_spi* $name] || [string match u_clk_core_trunk* $name] } {
    continue
  }
  move_load $iterm $root_net
}

# ----------------------------------------------------------------------------
# clk_fe trunk
# ----------------------------------------------------------------------------

# From the multiplexer at the pad north to a hub at the height of the gates,
# then one buffered branch to each front-end gate. The XOFF flops' own
# gates sit with their flops at the pads, on the core's edges, and are
# left out of the hub's height.
set fe_root [[[find_inst u_core.u_clock_reset.u_mux_fe.u_cell] findITerm X] getNet]
set fe_gates {}
set sum_y 0
set count 0
foreach iterm [loads_of $fe_root] {
  lappend fe_gates $iterm
  if { ![string match *_xoff_g* [[$iterm getInst] getName]] } {
    set sum_y [expr {$sum_y + [lindex [center [$iterm getInst]] 1]}]
    incr count
  }
}
set mux_point [center [find_inst u_core.u_clock_reset.u_mux_fe.u_cell]]
set hub_point [list [lindex $mux_point 0] [expr {$sum_y / $count}]]
set hub_net [trunk u_clk_fe_trunk $fe_root $mux_point $hub_point]
set hub_net [add_buffer u_clk_fe_hub $hub_net {*}$hub_point]
foreach iterm $fe_gates {
  set branch [trunk u_clk_fe_branch $hub_net $hub_point [center [$iterm getInst]]]
  move_load $iterm $branch
}

# ----------------------------------------------------------------------------
# clk_link and clk_spi gates
# ----------------------------------------------------------------------------

foreach mux {link spi} {
  set mux_inst [find_inst u_core.u_clock_reset.u_mux_$mux.u_cell]
  set mux_net [[$mux_inst findITerm X] getNet]
  foreach iterm [loads_of $mux_net] {
    set branch [trunk u_clk_${mux}_branch $mux_net [center $mux_inst] [center [$iterm getInst]]]
    move_load $iterm $branch
  }
}

# ----------------------------------------------------------------------------
# Early taps
# ----------------------------------------------------------------------------

# The MISO flop leaves its gate's tree, because its output budget needs an
# early clock, and so does the link divider, which starts clk_link and the
# link_clk window. They are taken off here and driven by a buffered tap
# straight from the gate once the tree is built. A falling edge flop takes
# its inverter along. Each XOFF flop has a gate of its own beside it, on a
# branch of the clk_fe trunk, and needs no tap.
#
# The walk from a flop passes through functional gates to its group gate.
# A functional gate on the way must stay in the path, so it goes onto the
# tap with its whole bank.
proc gate_load { flop } {
  set iterm [$flop findITerm CLK]
  set functional {}
  while { 1 } {
    set driver [driver_of [$iterm getNet]]
    if { $driver == "NULL" } {
      utl::error FLW 962 "No clock gate drives [$flop getName]."
    }
    set inst [$driver getInst]
    if { [clock_gate $inst] && [group_gate $inst] } {
      return [list $iterm $inst $functional]
    }
    if { [clock_gate $inst] } {
      lappend functional [$inst getName]
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
  }
}

set tap_flops {}
foreach {port flop} $xoff_flops {
  lappend tap_flops u_clk_xoff${port}_tap $flop
}
set miso_flop [[driver_of [[[find_inst u_pad_spi_miso] findITerm c2p] getNet]] getInst]
if { ![string match u_core.u_spi_regs.spi_miso* [$miso_flop getName]] } {
  utl::error FLW 964 "No MISO flop drives u_pad_spi_miso."
}
lappend tap_flops u_clk_miso_tap $miso_flop
lappend tap_flops u_clk_divider_tap $divider

# The forwarded clock flop as well, which centres the link window and
# keeps link_clk within the tester strobe in the test modes
set forward_flop [[driver_of [[[find_inst u_pad_link_clk] findITerm c2p] getNet]] getInst]
if { ![string match u_core.u_clock_reset.link_clk* [$forward_flop getName]] } {
  utl::error FLW 966 "No forwarded clock flop drives u_pad_link_clk."
}
lappend tap_flops u_clk_forward_tap $forward_flop

set ::early_taps {}
foreach {prefix flop} $tap_flops {
  lassign [gate_load $flop] iterm gate functional
  if { [llength [loads_of [[$gate findITerm GCLK] getNet]]] == 1 } {
    continue
  }
  if { [llength $functional] > 0 } {
    utl::warn FLW 969 "Early tap $prefix takes the functional gate [join $functional] with its bank."
  }
  lappend ::early_taps $prefix $iterm $gate $flop
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Functional gate clock pins
# ----------------------------------------------------------------------------

# The builder takes a functional gate on its group gate's net for a macro
# sink and builds those a tree of their own, so the gate and the gate's own
# tree would come on top of several buffer levels. The clock pins are taken
# off here and fed from buffers beside the group gate once the tree is
# built (cts_repair.tcl).
set ::gate_clocks {}
foreach gate $functional_gates {
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  if { $net != "NULL" } {
    lappend ::gate_clocks $iterm [$net getName]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Tree builder arguments
# ----------------------------------------------------------------------------

# Only the root below the clk_core trunk and the gate outputs with more than
# one load get trees, so the trunks above are kept as built. The Liberty
# fanout limit of 8 holds for the clusters as well.
set tree_nets [list [$root_net getName]]
foreach gate [concat [dict values $gates] $functional_gates] {
  set net [[$gate findITerm GCLK] getNet]
  if { [llength [loads_of $net]] > 1 } {
    lappend tree_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets \
  -clk_nets [join $tree_nets]]

utl::info FLW 963 "Clock trunks: $::trunk_count buffers, [llength $tree_nets] nets left to the tree builder."
