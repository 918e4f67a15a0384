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
# gate, so the long wire hangs on a buf_16, and where the buffers that it
# drives stand more than half a trunk step away, taken at their middle, the
# wire gets repeaters (0.72 ns at the SPI tree's root with none). Since
# the functional gates took registers off the group trees, a root can
# drive several far buffers at once.
set repeated 0
foreach inst [$block getInsts] {
  if { ![clock_gate $inst] } {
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
    if { $output == "NULL" || [llength [loads_of $output]] == 0 } {
      continue
    }
    set far_loads [loads_of $output]
    set sum_x 0
    set sum_y 0
    foreach far $far_loads {
      if { ![string match sg13g2_buf_* [[[$far getInst] getMaster] getName]] } {
        set far_loads {}
        break
      }
      lassign [center [$far getInst]] far_x far_y
      set sum_x [expr {$sum_x + $far_x}]
      set sum_y [expr {$sum_y + $far_y}]
    }
    if { [llength $far_loads] == 0 } {
      continue
    }
    set far_x [expr {$sum_x / [llength $far_loads]}]
    set far_y [expr {$sum_y / [llength $far_loads]}]
    if { abs($far_x - [lindex $start 0]) + abs($far_y - [lindex $start 1]) > $::trunk_step / 2 } {
      set repeated_net [trunk u_clk_root_repeater $output $start [list $far_x $far_y] 1]
      foreach far $far_loads {
        $far disconnect
        $far connect $repeated_net
      }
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
# Functional gate feeds
# ----------------------------------------------------------------------------

# The clock pins of the functional gates under a group gate are cut into
# compact groups of at most eight, and each group hangs on a buf_16 beside
# the group gate, level with the root buffer of the group gate's own tree.
# A group whose centre lies more than a trunk step away gets repeaters out
# to it. The gated branches are the latest of their group, and the balance
# below brings the rest to them, so any buffer level added here, such as
# a shared buffer that would spare the group gate's fanout, adds its delay
# to the insertion of the whole group.
set feeds {}
foreach {iterm net_name} $::gate_clocks {
  lassign [$iterm getAvgXY] found x y
  dict lappend feeds $net_name [list $x $y $iterm]
}
set feed_count 0
dict for {net_name pins} $feeds {
  set gate_net [$block findNet $net_name]
  set start [center [[driver_of $gate_net] getInst]]
  foreach group [halve $pins [expr {int(ceil([llength $pins] / double($max_fanout)))}]] {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      set sum_x [expr {$sum_x + [lindex $pin 0]}]
      set sum_y [expr {$sum_y + [lindex $pin 1]}]
    }
    set middle [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set feed_net [add_buffer u_clk_gate_feed $gate_net {*}$start]
    set distance [expr {abs([lindex $middle 0] - [lindex $start 0]) + abs([lindex $middle 1] - [lindex $start 1])}]
    if { $distance > $::trunk_step } {
      set feed_net [trunk u_clk_gate_feed $feed_net $start $middle 1]
    }
    foreach pin $group {
      [lindex $pin 2] connect $feed_net
    }
    incr feed_count
  }
}
utl::info FLW 974 "[expr {[llength $::gate_clocks] / 2}] functional gates in $feed_count groups under [dict size $feeds] group gates."

# ----------------------------------------------------------------------------
# Functional gate balance
# ----------------------------------------------------------------------------

# Nothing in the builder balances a functional gate and its own tree
# against the registers straight on the group gate above it. Each group
# gate's branches are timed at the slow corner, and a round at a time a
# buffer goes in front of every branch whose registers arrive early on
# average against the latest branch. A branch of the group gate's own
# registers takes it ahead of each of its top buffers. Functional gates
# take it as high in their feed as every gate below is early, so that one
# buffer serves a whole feed where it can. An SRAM tap takes one while its
# lead on the latest branch is over sram_lead, the upper end of the
# 0.2 to 0.5 ns lead less half a buffer. Early taps keep their time.
#
# The means are read as the stage's clock report reads them, on the
# placement estimate made while the clocks are ideal, which leaves the
# clock nets without wires. The estimate with clock wires reads long
# feeds late by much more than global routing does.
set ::balance_master [[ord::get_db] findMaster sg13g2_buf_2]
set ::balance_count 0
set ::balance_tolerance 0.08
set sram_lead 0.45
set balance_rounds 12

proc register_pin { iterm } {
  return [regexp {^sg13g2_(s?df|dl)} [[[$iterm getInst] getMaster] getName]]
}

proc tap_buffer { inst } {
  return [string match u_clk_*_tap_* [$inst getName]]
}

# Clock arrival at a register, the earlier of its two edges
proc pin_arrival { iterm } {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if { $value != "" && $value < 1e6 && ($arrival == {} || $value < $arrival) } {
      set arrival $value
    }
  }
  return $arrival
}

# Registers and functional gates below a pin, through buffers and
# inverters. A gate, a tap or a register ends the walk.
proc branch_ends { iterm } {
  set registers {}
  set gates {}
  set pending [list $iterm]
  while { [llength $pending] > 0 } {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [$pin getInst]
    if { [register_pin $pin] } {
      lappend registers $pin
      continue
    }
    if { [clock_gate $inst] } {
      lappend gates $inst
      continue
    }
    set output [$inst getFirstOutput]
    if { [tap_buffer $inst] || $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    lappend pending {*}[loads_of [$output getNet]]
  }
  return [list $registers $gates]
}

# Top pins below a net whose branches hold registers and no gate
proc direct_roots { net } {
  set roots {}
  foreach load [loads_of $net] {
    lassign [branch_ends $load] registers gates
    if { [llength $gates] == 0 } {
      if { [llength $registers] > 0 } {
        lappend roots $load
      }
    } elseif { ![register_pin $load] && ![clock_gate [$load getInst]] } {
      lappend roots {*}[direct_roots [[[$load getInst] getFirstOutput] getNet]]
    }
  }
  return $roots
}

proc insert_delay { iterm } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  incr ::balance_count
  set name u_clk_balance_$::balance_count
  set buffer [odb::dbInst_create $block $::balance_master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm connect $output
  place_at $buffer {*}[center [$iterm getInst]]
}

# Delays the functional gates below a pin that are early by more than the
# tolerance, one buffer as high as it serves only such gates
proc delay_gates { iterm gaps } {
  lassign [branch_ends $iterm] registers gates
  set least {}
  foreach gate $gates {
    if { [dict exists $gaps $gate] && ($least == {} || [dict get $gaps $gate] < $least) } {
      set least [dict get $gaps $gate]
    }
  }
  if { $least == {} } {
    return 0
  }
  if { [llength $registers] == 0 && $least > $::balance_tolerance } {
    insert_delay $iterm
    return 1
  }
  set inst [$iterm getInst]
  if { [clock_gate $inst] || [register_pin $iterm] } {
    return 0
  }
  set count 0
  foreach load [loads_of [[$inst getFirstOutput] getNet]] {
    incr count [delay_gates $load $gaps]
  }
  return $count
}

proc mean { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {[llength $values] > 0 ? $sum / [llength $values] : {}}]
}

proc branch_mean { registers } {
  set values {}
  foreach iterm $registers {
    set value [pin_arrival $iterm]
    if { $value != {} } {
      lappend values $value
    }
  }
  return [mean $values]
}

# Group gates with functional gates, their direct roots and the registers
# of each branch
set balance_groups {}
foreach gate [$block getInsts] {
  if { ![clock_gate $gate] || ![group_gate $gate] } {
    continue
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set functional {}
  foreach load [loads_of $gate_net] {
    lappend functional {*}[lindex [branch_ends $load] 1]
  }
  if { [llength $functional] == 0 } {
    continue
  }
  set roots [direct_roots $gate_net]
  set direct {}
  foreach root $roots {
    lappend direct {*}[lindex [branch_ends $root] 0]
  }
  set srams {}
  foreach load [loads_of $gate_net] {
    if { ![string match u_clk_sram_tap_* [[$load getInst] getName]] } {
      continue
    }
    set pins {}
    set pending [list [[[$load getInst] getFirstOutput] getNet]]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [loads_of $net] {
        if { [[$iterm getInst] isBlock] } {
          lappend pins $iterm
        } elseif { [[$iterm getInst] getFirstOutput] != "NULL" } {
          lappend pending [[[$iterm getInst] getFirstOutput] getNet]
        }
      }
    }
    lappend srams $load $pins
  }
  set branches {}
  foreach functional_gate [lsort -unique $functional] {
    set registers {}
    foreach load [loads_of [[$functional_gate findITerm GCLK] getNet]] {
      lappend registers {*}[lindex [branch_ends $load] 0]
    }
    if { [llength $registers] > 0 } {
      dict set branches $functional_gate $registers
    }
  }
  dict set balance_groups $gate [list $roots $direct $branches $srams]
}

# Mean arrival of every branch, each group gate's own registers under the
# name direct
proc branch_means { groups } {
  set means {}
  dict for {gate group} $groups {
    lassign $group roots direct branches
    dict set means $gate direct [branch_mean $direct]
    dict for {functional_gate registers} $branches {
      dict set means $gate $functional_gate [branch_mean $registers]
    }
    foreach {tap pins} [lindex $group 3] {
      set latest {}
      foreach pin $pins {
        set value [pin_arrival $pin]
        if { $value != {} && ($latest == {} || $value > $latest) } {
          set latest $value
        }
      }
      dict set means $gate $tap $latest
    }
  }
  return $means
}

for { set round 1 } { $round <= $balance_rounds } { incr round } {
  unset_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  set branch_arrivals [branch_means $balance_groups]

  set early 0
  set largest 0.0
  set inserted 0
  dict for {gate group} $balance_groups {
    lassign $group roots direct branches srams
    set means {}
    dict for {branch value} [dict get $branch_arrivals $gate] {
      if { $value != {} } {
        dict set means $branch $value
      }
    }
    set sram_means {}
    foreach {tap pins} $srams {
      if { [dict exists $means $tap] } {
        dict set sram_means $tap [dict get $means $tap]
        dict unset means $tap
      }
    }
    if { [dict size $means] == 0 } {
      continue
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set gaps {}
    dict for {branch value} $means {
      set gap [expr {$latest - $value}]
      dict set gaps $branch $gap
      set largest [expr {max($largest, $gap)}]
      if { $gap > $::balance_tolerance } {
        incr early
      }
    }
    if { $round == $balance_rounds } {
      continue
    }
    if { [dict exists $gaps direct] && [dict get $gaps direct] > $::balance_tolerance } {
      foreach root $roots {
        insert_delay $root
        incr inserted
      }
    }
    foreach load [loads_of [[$gate findITerm GCLK] getNet]] {
      incr inserted [delay_gates $load $gaps]
    }
    dict for {tap value} $sram_means {
      if { $latest - $value > $sram_lead } {
        insert_delay $tap
        incr inserted
      }
    }
  }
  utl::info FLW 975 [format "Gate balance round %d: %d branches early by more than %.2f ns, at most %.3f ns; %d buffers added." \
    $round $early $::balance_tolerance $largest $inserted]
  if { $inserted == 0 } {
    break
  }
}
utl::info FLW 989 "$::balance_count buffers balance [dict size $balance_groups] group gates with their functional gates."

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
