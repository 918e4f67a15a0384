# ----------------------------------------------------------------------------
# check_fe_insertion.tcl    clk_fe insertion from the pad
# ----------------------------------------------------------------------------

# Usage: CHECK_DB=db.odb CHECK_CORNER=slow|typ|fast [CHECK_SPEF=file]
#        [CHECK_FE_LIMIT=ns] [CHECK_XOFF_LIMIT=ns]
#        openroad -exit check_fe_insertion.tcl
# A routed database also needs LORCA_CUT_RESISTANCE, LORCA_CAP_SCALE and
# RCX_RULES, which checks.mk takes from the flow's settings.

source [file join [file dirname [info script]] check_common.tcl]

set title "FE INSERTION"
set fe_limit   3.5
set xoff_limit 2.4
if { [info exists ::env(CHECK_FE_LIMIT)] } {
  set fe_limit $::env(CHECK_FE_LIMIT)
}
if { [info exists ::env(CHECK_XOFF_LIMIT)] } {
  set xoff_limit $::env(CHECK_XOFF_LIMIT)
}

require_env $title {CHECK_DB CHECK_CORNER PDK_ROOT FLOW_HOME}
set corner $::env(CHECK_CORNER)
load_corner $title $corner
load_database $title $::env(CHECK_DB)
require_clock_tree $title
set parasitics [load_parasitics $title]
load_mode $title func

puts "Database   $::env(CHECK_DB)"
puts "Corner     $corner, parasitics $parasitics, SDC derates applied"

# ----------------------------------------------------------------------------
# Arrivals at the clock pins
# ----------------------------------------------------------------------------

set clock [get_clocks -quiet clk_fe]
if { $clock == "" } {
  give_up $title "no clock clk_fe in func mode"
}
# The waveform comes in seconds, the arrivals in ns
set edges [lsort -real [lmap edge [$clock waveform] {expr {$edge * 1.0e9}}]]

# Every flop of the kit samples on a rising CLK pin. Behind an inverter that
# edge starts on the falling pad edge, so the source edge before the arrival
# is taken off. This reads right while insertion stays under half a period.
proc insertion { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || $arrival > 1.0e20 } {
    return ""
  }
  set source 0.0
  foreach edge $::edges {
    if { $edge <= $arrival } {
      set source $edge
    }
  }
  return [expr {$arrival - $source}]
}

set flops {}
set memories {}
foreach pin [all_registers -clock clk_fe -edge_triggered -clock_pins] {
  if { [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend memories $pin
  } else {
    lappend flops $pin
  }
}

proc worst { pins } {
  set worst_value -1.0
  set worst_pin ""
  set earliest 1.0e30
  set unread 0
  foreach pin $pins {
    set value [insertion $pin]
    if { $value == "" } {
      incr unread
      continue
    }
    if { $value > $worst_value } {
      set worst_value $value
      set worst_pin $pin
    }
    set earliest [expr {min($earliest, $value)}]
  }
  return [list $worst_value $worst_pin $earliest $unread]
}

# ----------------------------------------------------------------------------
# Every clk_fe flop
# ----------------------------------------------------------------------------

lassign [worst $flops] value pin earliest unread
verdict "clk_fe flops found" [expr {[llength $flops] > 0}] "[llength $flops] flops, [llength $memories] SRAM clock pins"
verdict "clk_fe arrivals read" [expr {$unread == 0}] "$unread flops without an arrival"
if { $pin != "" } {
  verdict "clk_fe insertion, every flop" [expr {$value <= $fe_limit}] \
    [format "%.3f ns at %s, limit %.2f, earliest %.3f" $value [get_full_name $pin] $fe_limit $earliest]
}

# Flops behind functional gates are in the count above and are listed
# apart, so that a run shows that the walk through the gates was timed
set gated {}
foreach pin $flops {
  set net [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getNet]
  while { $net != "NULL" && [set driver [$net getFirstOutput]] != "NULL" } {
    set inst [$driver getInst]
    if { [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if { [[$inst getMaster] findMTerm GCLK] != "NULL" && ![regexp {(^|\.)u_cg_\w+_g[0-3]\.u_cell$} [$inst getName]] } {
      lappend gated $pin
    }
    break
  }
}
if { [llength $gated] > 0 } {
  lassign [worst $gated] value pin earliest unread
  puts [format "%-40s %-4s %d flops, %.3f ns at %s, earliest %.3f" "clk_fe insertion, behind functional gates" \
    info [llength $gated] $value [get_full_name $pin] $earliest]
}

# ----------------------------------------------------------------------------
# XOFF flops
# ----------------------------------------------------------------------------

set xoff_flops {}
foreach pin $flops {
  if { [regexp {^u_core\.u_port[0-5]\.xoff\$} [get_full_name [get_cells -of_objects $pin]]] } {
    lappend xoff_flops $pin
  }
}
lassign [worst $xoff_flops] value pin earliest unread
verdict "XOFF flops found" [expr {[llength $xoff_flops] == 6}] "[llength $xoff_flops] of 6"
if { $pin != "" } {
  verdict "clk_fe insertion, XOFF flops" [expr {$value <= $xoff_limit && $unread == 0}] \
    [format "%.3f ns at %s, limit %.2f, earliest %.3f" $value [get_full_name $pin] $xoff_limit $earliest]
}

# SRAM write clocks are listed for reference only
if { [llength $memories] > 0 } {
  lassign [worst $memories] value pin earliest unread
  if { $pin != "" } {
    puts [format "%-40s %-4s %.3f ns at %s, earliest %.3f" "clk_fe insertion, SRAM write clocks" info \
      $value [get_full_name $pin] $earliest]
  }
}

finish $title
