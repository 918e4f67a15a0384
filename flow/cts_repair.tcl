# ----------------------------------------------------------------------------
# cts_repair.tcl    SRAM clocks, fanout splits and repair by corner
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set max_fanout 8
$::spi_gate setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Tree roots beside their gates
# ----------------------------------------------------------------------------

# The builder puts the root buffer of a gate's tree at the middle of the
# loads, up to 430 um from the gate, and the weak gate then drives that
# wire (0.42 ns at the fast corner behind the replay gate). Where the wire
# is longer still, the builder's repair puts a repeater (wire*) on it, as
# on the SPI gate 700 um from its tree (0.91 ns of slew at the slow corner
# in release 1.0). Every buffer on a gate's output is moved beside the
# gate, so the long wire hangs on a buf_16, and where that buffer drives a
# single buffer more than half a trunk step away, the wire gets repeaters
# (0.72 ns at the SPI tree's root with none).
set repeated 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_lgcp_1" } {
    continue
  }
  lassign [center $inst] x y
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$load getMaster] getName]] } {
      continue
    }
    set start [place_at $load $x $y]
    set output [[$load findITerm X] getNet]
    if { $output == "NULL" || [llength [loads_of $output]] != 1 } {
      continue
    }
    set far [lindex [loads_of $output] 0]
    if { ![string match sg13g2_buf_* [[[$far getInst] getMaster] getName]] } {
      continue
    }
    lassign [center [$far getInst]] far_x far_y
    if { abs($far_x - [lindex $start 0]) + abs($far_y - [lindex $start 1]) > $::trunk_step / 2 } {
      $far disconnect
      $far connect [trunk u_clk_root_repeater $output $start [list $far_x $far_y] 1]
      incr repeated
    }
  }
}
utl::info FLW 988 "$repeated gate roots given repeaters."

# ----------------------------------------------------------------------------
# Early taps
# ----------------------------------------------------------------------------

# Buffered from the gate output beside the root of the gate's tree. The
# inverter of a falling-edge flop goes beside its flop, or it drives the
# whole tap wire (0.57 ns at the MISO flop at the slow corner).
foreach {prefix iterm gate flop} $::early_taps {
  set gate_net [[$gate findITerm GCLK] getNet]
  set tap_net [trunk $prefix $gate_net [center $gate] [center $flop]]
  $iterm connect $tap_net
  if { [$iterm getInst] != $flop } {
    place_at [$iterm getInst] {*}[center $flop]
  }
}
utl::info FLW 972 "[expr {[llength $::early_taps] / 4}] early taps built."

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# The SRAM read paths are the tightest setup paths of the chip, and the
# SRAM inputs need up to 0.34 ns of hold at the fast corner. Each gate's
# SRAM pins are therefore clocked early, from a tap of their own that
# leaves the gate beside the root of its tree: one buf_16 at the gate and
# one every trunk step toward the pins. The tap skips the levels of the
# register tree, so the SRAMs lead the registers they talk to by the
# delay of those levels less the wire of the tap (clock_report.tcl
# prints it as lead in its FLW-SRAM lines).
set sram_groups {}
foreach {iterm gate_net} $::sram_clocks {
  dict lappend sram_groups [$gate_net getName] $iterm
}
set sram_taps 0
dict for {net_name pins} $sram_groups {
  set gate_net [$block findNet $net_name]
  set gate_pin [driver_of $gate_net]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  set start [center [$gate_pin getInst]]
  set tap_net [add_buffer u_clk_sram_tap $gate_net {*}$start]
  set tap_net [trunk u_clk_sram_tap $tap_net $start $target 1]
  foreach iterm $pins {
    $iterm connect $tap_net
  }
  incr sram_taps
}
utl::info FLW 971 "[expr {[llength $::sram_clocks] / 2}] SRAM clock pins on $sram_taps early taps."

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# With repeaters 200 um apart, the builder puts no buffer at the branch
# points of a compact tree, and its root then drives every cluster (up to
# 32). Such nets are cut into compact groups of equal size by halving the
# loads across the longer side of their box, and every group gets a buffer
# at its centre. One size serves all groups of a net, so that the new
# level adds the same delay to each; it is the smallest whose output slew
# stays near 0.15 ns at the slow corner under the heaviest group's load.
set ::split_sizes {
  sg13g2_buf_2  0.04
  sg13g2_buf_4  0.08
  sg13g2_buf_8  0.16
  sg13g2_buf_16 1.0e9
}
# The platform's clock wire (setRC.tcl), in pF per database unit
set ::clock_wire_cap [expr {1.448e-4 / [ord::microns_to_dbu 1.0]}]

proc halve { loads count } {
  if { $count <= 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set first [expr {$count / 2}]
  set cut [expr {[llength $loads] * $first / $count}]
  return [concat [halve [lrange $loads 0 [expr {$cut - 1}]] $first] \
                 [halve [lrange $loads $cut end] [expr {$count - $first}]]]
}

proc pin_cap { iterm } {
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  set cap 0.0
  foreach lib_pin [get_lib_pins -quiet */$name] {
    set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
  }
  return $cap
}

# Load of a group in pF: its pins and a wire of its half perimeter
proc group_load { group } {
  set xs [lmap load $group {lindex $load 0}]
  set ys [lmap load $group {lindex $load 1}]
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set cap [expr {$length * $::clock_wire_cap}]
  foreach load $group {
    set cap [expr {$cap + [pin_cap [lindex $load 2]]}]
  }
  return $cap
}

proc split_clock_net { net limit } {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set count [llength $loads]
  if { $count <= $limit } {
    return {}
  }
  set groups [halve $loads [expr {int(ceil(double($count) / $limit))}]]

  set heaviest 0.0
  foreach group $groups {
    set heaviest [expr {max($heaviest, [group_load $group])}]
  }
  foreach {size limit_cap} $::split_sizes {
    if { $heaviest <= $limit_cap } {
      break
    }
  }
  set master [[ord::get_db] findMaster $size]

  foreach group $groups {
    incr ::trunk_count
    set name u_clk_split_$::trunk_count
    set group_net [odb::dbNet_create $block ${name}_clk]
    $group_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      move_load $iterm $group_net
    }
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    place_at $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }
  utl::info FLW 983 [format "%s: %d loads in %d groups behind %s (%.3f pF the heaviest)." \
    [$net getName] $count [llength $groups] $size $heaviest]

  # A net with more groups than the limit is split again
  split_clock_net $net $limit
}

set split 0
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" && [llength [$net getITerms]] > $max_fanout + 1 } {
    split_clock_net $net $max_fanout
    incr split
  }
}
utl::info FLW 973 "$split clock nets split to $max_fanout loads."

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en and test_mode at 0, so
# repair_design took their nets for constants and left one pad driving
# every SCE pin (3,485 loads, 115 ns of slew). The nets are repaired here
# with the case analysis lifted, and the constraints read below put it back.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LORCA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing repair, one corner a session
# ----------------------------------------------------------------------------

# With both corners loaded, the generated clocks take latencies from both
# (the link outputs read 6 ns worse, core-to-link hold 2 ns worse), so the
# repair runs in sessions of one corner: setup and hold at the slow
# corner, then both again with buffer removal off. Each session writes the
# database that the next reads. The last writes the stage's results, which
# are then timed afresh at both corners.
#
# Hold at the fast corner is left to the repair on the routed database,
# which puts each delay cell only where the slow corner has setup room. A
# session of the fast corner alone cannot see that room: in run dev20 its
# delay cells on core-to-link paths, on long routed wires, took link_data
# setup to -3.2 ns, and without them the same paths read +0.07 ns at
# global routing (run e5).
set here [file dirname [file normalize [info script]]]
set session_script $here/hold_paths.tcl
set stem $::env(RESULTS_DIR)/4_1_cts
write_db ${stem}_tree.odb

proc corner_repair { script corner task input output { sdc "" } } {
  set ::env(SESSION_ODB) $input
  set ::env(SESSION_CORNER) $corner
  set ::env(SESSION_MODE) func
  set ::env(SESSION_TASK) $task
  set ::env(SESSION_PARASITICS) placement
  set ::env(SESSION_OUT) $output
  set ::env(SESSION_SDC) $sdc
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $script >@ stdout 2>@ stderr
  if { ![file exists $output] } {
    utl::error FLW 984 "The $corner session ($task) wrote no $output."
  }
}

set ::env(SESSION_MARGIN_SETUP) 0.1
set ::env(SESSION_MARGIN_HOLD) $::env(HOLD_SLACK_MARGIN)
corner_repair $session_script slow setup ${stem}_tree.odb ${stem}_slow.odb
corner_repair $session_script slow setup_keep ${stem}_slow.odb $::env(RESULTS_DIR)/4_1_cts.odb \
  $::env(RESULTS_DIR)/4_cts.sdc
corner_repair $session_script slow report $::env(RESULTS_DIR)/4_1_cts.odb ${stem}_slow_report.txt
corner_repair $session_script fast report $::env(RESULTS_DIR)/4_1_cts.odb ${stem}_fast_report.txt
file delete ${stem}_tree.odb ${stem}_slow.odb ${stem}_slow_report.txt ${stem}_fast_report.txt

# This session still holds the tree before repair, so it ends here, and
# the stage's database and constraints are the last session's. The ORFS
# step would otherwise write its own copies over them.
utl::info FLW 985 "Clock tree stage: results written by the slow corner session."
exit
