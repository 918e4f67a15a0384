# ----------------------------------------------------------------------------
# clock_report.tcl    Clock insertion, skew and port slack by corner
# ----------------------------------------------------------------------------

# One corner and one mode in each session, because with several corners
# loaded a generated clock takes latencies from both
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_common.sdc
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_$mode.sdc
source $::env(LAYER_PARASITICS_FILE)

# Before routing, the estimate is made while the clocks are still ideal,
# which leaves the clock nets without wires. The limits of the clock tree
# stage were set on that view. With the platform's clock wires the XOFF
# taps read 2.7 ns at the slow corner after the tree, where release 1.0
# read 2.28 ns on its routed database. The SPEF of a routed database
# holds every wire.
if { [info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) != "" } {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Pin properties read a graph that only a timing report builds when the
# parasitics come from a SPEF
report_worst_slack -max

set block [ord::get_db_block]
set failures 0
set diode_masters [list [[ord::get_db] findMaster sg13g2_antennanp]]

proc verdict { name passed figure } {
  puts [format "%-34s %-4s %s" $name [expr {$passed ? "pass" : "FAIL"}] $figure]
  if { !$passed } {
    incr ::failures
  }
}

proc spread { values } {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end] [llength $sorted]]
}

proc row { label values } {
  if { [llength $values] == 0 } {
    return [format "  %-48s %s" $label "no sinks"]
  }
  lassign [spread $values] low mean high count
  return [format "  %-48s %7.3f %7.3f %7.3f %5d" $label $low $mean $high $count]
}

# Arrival of the active edge at a clock pin, less the edge time
proc insertion { iterm } {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if { $pin == "" } {
    return {}
  }
  set arrival {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if { $value != "" && $value < 1e6 && ($arrival == {} || $value < $arrival) } {
      set arrival $value
    }
  }
  return $arrival
}

# ----------------------------------------------------------------------------
# Sinks by gate
# ----------------------------------------------------------------------------

# Buffers, inverters and functional gates are passed through, so taps,
# inverted branches and gated banks count with their group gate. Shift
# clocks rise 20 ns apart by group, and that offset is taken out.
proc clock_gate { inst } {
  return [expr {[[$inst getMaster] findMTerm GCLK] != "NULL"}]
}

set groups {}
set sram_values {}
set register_values {}
set gate_rows {}
set gate_values {}
set taps {}
set gated_rows {}
set gated_offsets {}
foreach gate [$block getInsts] {
  if { ![clock_gate $gate] || ![regexp {(^|\.)u_cg_\w+_g(\d)\.u_cell$} [$gate getName] -> - group] } {
    continue
  }
  set offset [expr {$mode == "shift" ? 20.0 * $group : 0.0}]
  set values {}
  set direct {}
  set gated {}
  set pending [list [list [[$gate findITerm GCLK] getNet] direct]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net branch
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if { [clock_gate $sink] || [regexp {^sg13g2_(buf|inv)_} $master] } {
        # Dummy loads of the tree builder have no output net
        set output [[$sink getFirstOutput] getNet]
        if { $output == "NULL" } {
          continue
        }
        if { [clock_gate $sink] } {
          lappend pending [list $output [$sink getName]]
        } elseif { [string match u_clk_*_tap_* [$sink getName]] } {
          lappend pending [list $output tap]
        } else {
          lappend pending [list $output $branch]
        }
        continue
      }
      # Registers, latches and SRAMs count; the router's diodes do not
      if { ![$sink isBlock] && ![regexp {^sg13g2_(s?df|dl)} $master] } {
        continue
      }
      set value [insertion $iterm]
      if { $value == {} } {
        continue
      }
      set value [expr {$value - $offset}]
      lappend values $value
      dict lappend groups $group $value
      if { [$sink isBlock] } {
        dict lappend sram_values [$gate getName] $value
      } else {
        dict lappend register_values [$gate getName] $value
        if { $branch == "direct" } {
          lappend direct $value
        } elseif { $branch != "tap" } {
          dict lappend gated $branch [list $value [$sink getName]]
        }
      }
      if { [regexp {u_port\d\.xoff\$|spi_miso\$|link_divider\$} [$sink getName]] } {
        lappend taps [$sink getName] $value
      }
    }
  }
  lappend gate_rows [row "[$gate getName] g$group" $values]
  dict set gate_values [$gate getName] $values

  # Registers behind functional gates against the group gate's own, taps
  # left out
  if { [dict size $gated] == 0 || [llength $direct] == 0 } {
    continue
  }
  lassign [spread $direct] - direct_mean
  set means {}
  foreach {branch rows} $gated {
    lappend means [lindex [spread [lmap row $rows {lindex $row 0}]] 1]
    foreach row $rows {
      lappend gated_offsets [list [expr {[lindex $row 0] - $direct_mean}] [lindex $row 1] [$gate getName]]
    }
  }
  lassign [spread $means] low - high
  lappend gated_rows [format "FLW-GATE %s %s mode %s direct_mean %.3f gates %d gate_mean_min %.3f gate_mean_max %.3f offset_min %.3f offset_max %.3f" \
    [$gate getName] $corner $mode $direct_mean [dict size $gated] $low $high [expr {$low - $direct_mean}] [expr {$high - $direct_mean}]]
}

puts "Clock insertion at the sinks, $corner corner, $mode mode, ns: min mean max count"
foreach line [lsort $gate_rows] {
  puts $line
}
foreach group [lsort [dict keys $groups]] {
  puts [row "group $group" [dict get $groups $group]]
}
foreach {name value} $taps {
  puts [format "  %-48s %7.3f" "tap $name" $value]
}
foreach line [lsort $gated_rows] {
  puts $line
}

# The SRAMs are clocked ahead of the registers of their gate on purpose
# (cts_repair.tcl), by the lead printed here
dict for {name values} $sram_values {
  lassign [spread $values] low mean high
  lassign [spread [dict get $register_values $name]] register_low register_mean
  puts [format "FLW-SRAM %s %s mode %s sram_min %.3f sram_max %.3f register_mean %.3f lead %.3f" \
    $name $corner $mode $low $high $register_mean [expr {$register_mean - $high}]]
}

# ----------------------------------------------------------------------------
# Latency and slew by clock
# ----------------------------------------------------------------------------

# Arrival at every register and SRAM clock pin less the clock's first
# edge, and the worst slew at any pin of the clock's network, pads
# included. A pin that several clocks reach counts under their joined
# names.
set latencies {}
set slews {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set sink [expr {[string match RM_IHPSG13_* $master] || [regexp {^sg13g2_(s?df|dl)} $master]}]
  foreach pin [get_pins -of_objects $inst] {
    set clocks [get_property $pin clocks]
    if { $clocks == "" } {
      continue
    }
    set name [join [lsort [lmap clock $clocks {get_name $clock}]] +]
    set slew [get_property $pin slew_max]
    if { $slew != "" && (![dict exists $slews $name] || [lindex [dict get $slews $name] 0] < $slew) } {
      dict set slews $name [list $slew [get_full_name $pin]]
    }
    if { !$sink || [get_property $pin direction] != "input" } {
      continue
    }
    set edge [expr {1e9 * [tcl::mathfunc::min {*}[lmap clock $clocks {lindex [$clock waveform] 0}]]}]
    set arrival {}
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if { $value != "" && $value < 1e6 && ($arrival == {} || $value < $arrival) } {
        set arrival $value
      }
    }
    if { $arrival != {} } {
      dict lappend latencies $name [expr {$arrival - $edge}]
    }
  }
}
foreach name [lsort [dict keys $slews]] {
  lassign [dict get $slews $name] slew pin
  if { [dict exists $latencies $name] } {
    lassign [spread [dict get $latencies $name]] low mean high count
    puts [format "FLW-CLK %s %s mode %s latency_min %.3f latency_max %.3f spread %.3f slew_max %.3f sinks %d slew_pin %s" \
      $name $corner $mode $low $high [expr {$high - $low}] $slew $count $pin]
  } else {
    puts [format "FLW-CLK %s %s mode %s sinks 0 slew_max %.3f slew_pin %s" $name $corner $mode $slew $pin]
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

if { $mode == "shift" } {
  set highs {}
  set lows {}
  foreach group [dict keys $groups] {
    lassign [spread [dict get $groups $group]] low mean high
    lappend lows $low
    lappend highs $high
  }
  set difference [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
  verdict "Shift group insertion spread" [expr {$difference < $::env(REPORT_GROUP_SPREAD)}] \
    [format "%.3f ns, limit %s" $difference $::env(REPORT_GROUP_SPREAD)]
} elseif { $corner == "slow" } {
  set fe_values {}
  dict for {name values} $gate_values {
    if { [string match *_fe_g* $name] } {
      set fe_values [concat $fe_values $values]
    }
  }
  set xoff_values {}
  foreach {name value} $taps {
    if { [string match *.xoff* $name] } {
      lappend xoff_values $value
    }
  }
  set fe_high [tcl::mathfunc::max {*}$fe_values]
  set xoff_high [tcl::mathfunc::max {*}$xoff_values]
  verdict "clk_fe insertion" [expr {$fe_high <= $::env(REPORT_FE_LIMIT)}] \
    [format "%.3f ns at %d sinks, limit %s" $fe_high [llength $fe_values] $::env(REPORT_FE_LIMIT)]
  verdict "XOFF tap insertion" [expr {$xoff_high <= $::env(REPORT_XOFF_LIMIT)}] \
    [format "%.3f ns, limit %s" $xoff_high $::env(REPORT_XOFF_LIMIT)]
}

# Every register behind a functional gate must be clocked within
# sign-off's 300 ps register window of the mean of the registers straight on
# its group gate
set gated_limit [expr {[info exists ::env(REPORT_GATED_SKEW)] ? $::env(REPORT_GATED_SKEW) : 0.3}]
if { [llength $gated_offsets] > 0 } {
  set sorted [lsort -real -index 0 $gated_offsets]
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  set worst [expr {abs($low) > abs($high) ? [lindex $sorted 0] : [lindex $sorted end]}]
  verdict "Functional gate balance" [expr {max(abs($low), abs($high)) <= $gated_limit}] \
    [format "%+.3f to %+.3f ns at %d registers, worst %s under %s, limit %.2f" $low $high \
      [llength $gated_offsets] [lindex $worst 1] [lindex $worst 2] $gated_limit]
}

# Liberty's fanout limit of 8 holds on the trees as on every other net.
# Antenna diodes do not count, as at sign-off.
if { $mode == "func" && $corner == "slow" } {
  set over {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getInst] getMaster] ni $diode_masters } {
        incr loads
      }
    }
    if { $loads > 8 } {
      lappend over "[$net getName] $loads"
    }
  }
  foreach line [lrange $over 0 9] {
    puts "  over the fanout limit: $line"
  }
  verdict "Fanout limit" [expr {[llength $over] == 0}] "[llength $over] nets over"
}

# ----------------------------------------------------------------------------
# Ports and skew
# ----------------------------------------------------------------------------

if { $mode == "func" } {
  foreach ports {p*_xoff {link_data* link_frame} spi_miso} {
    report_checks -to [get_ports $ports] -format end -group_path_count 3
    report_checks -to [get_ports $ports] -path_delay min -format end -group_path_count 3
  }
  report_clock_latency -include_internal_latency
  report_clock_skew -setup -digits 3
  report_clock_skew -hold -digits 3
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

if { $failures > 0 } {
  puts "Clock checks failed: $failures"
  exit 1
}
puts "Clock checks passed"
