# ----------------------------------------------------------------------------
# check_scan_en.tcl    scan_en and test_mode against the tester protocol
# ----------------------------------------------------------------------------

# Usage: CHECK_DB=db.odb CHECK_CORNER=slow|typ|fast CHECK_OUT=dir
#        [CHECK_SCAN_EN_EARLIEST=ns] [CHECK_SCAN_EN_LATEST=ns]
#        [CHECK_TEST_MODE_LEAD=ns] [CHECK_SPEF=file]
#        openroad -exit check_scan_en.tcl
# A routed database also needs LORCA_CUT_RESISTANCE, LORCA_CAP_SCALE and
# RCX_RULES, which checks.mk takes from the flow's settings.

source [file join [file dirname [info script]] check_common.tcl]

set title "SCAN EN"
require_env $title {CHECK_DB CHECK_CORNER CHECK_OUT PDK_ROOT FLOW_HOME}

# Tester protocol, in ns after the rising test clock edge at clk_core
set earliest [setting CHECK_SCAN_EN_EARLIEST 11.0]
set latest   [setting CHECK_SCAN_EN_LATEST   12.0]
set lead     [setting CHECK_TEST_MODE_LEAD   20.0]

file mkdir $::env(CHECK_OUT)
set corner $::env(CHECK_CORNER)
load_corner $title $corner
load_database $title $::env(CHECK_DB)
require_clock_tree $title
set parasitics [load_parasitics $title]
load_mode $title capture

puts "Database   $::env(CHECK_DB)"
puts "Corner     $corner, parasitics $parasitics, SDC derates applied"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCE] != "NULL" && [$master findMTerm SCD] != "NULL"
       && ![string match u_spare_* [$inst getName]] } {
    dict set scan_flops [string map {\\ {}} [$inst getName]] 1
  }
}
verdict "Scan flops found" [expr {[dict size $scan_flops] > 0}] [dict size $scan_flops]

# ----------------------------------------------------------------------------
# Functional clock gates
# ----------------------------------------------------------------------------

# scan_en reaches the test pin of every functional gate, which it holds open
# in shift. In capture it must be 0 there, so that the gates' enables act.
# Group gates (u_cg_<unit>_g<N>) have their test pin tied low.
set functional_gates {}
set held_open {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm GCLK] == "NULL" || [$master findMTerm SCE] == "NULL"
       || [regexp {(^|\.)u_cg_\w+_g[0-3]\.u_cell$} [$inst getName]] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  dict set functional_gates $name 1
  set pin [get_pins -quiet [$inst getName]/SCE]
  if { $pin == "" || [sta::pin_sim_logic_value $pin] != 0 } {
    lappend held_open $name
  }
}
puts "Functional gates [dict size $functional_gates]"
verdict "Functional gate SCE at 0 in capture" [expr {[llength $held_open] == 0}] \
  [string trimright "[expr {[dict size $functional_gates] - [llength $held_open]}] of [dict size $functional_gates] [join [lrange $held_open 0 1] {, }]"]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc ns { seconds } {
  return [expr {$seconds * 1.0e9}]
}

proc cell_pin { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  return "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
}

# The loads of a port's tree, followed through its input pad, buffers and
# inverters. Antenna diodes and bond pads carry no timing and are left out.
proc tree_loads { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list [get_nets [$net getName]]]
  set loads {}
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        if { [get_property $pin direction] != "input" } {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if { [regexp {^sg13g2_(buf|inv|dlygate|IOPadIn)} $master] } {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        } elseif { ![regexp {^(sg13g2_antenna|bondpad)} $master] } {
          lappend loads $pin
        }
      }
    }
    set nets $next
  }
  return $loads
}

# Arrival and slew at each load, worst first, as {pin arrival slew}
proc tree_timing { loads } {
  set rows {}
  foreach pin $loads {
    set arrival -1.0e30
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if { [string is double -strict $value] && abs($value) < 1.0e20 } {
        set arrival [expr {max($arrival, $value)}]
      }
    }
    lappend rows [list [get_full_name $pin] $arrival [get_property $pin slew_max]]
  }
  return [lsort -real -decreasing -index 1 $rows]
}

# One path from the port to each endpoint, as a dict by endpoint name of
# {arrival required margin slack kind}, in ns
proc endpoint_timing { port min_max } {
  set timing {}
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $min_max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    if { ![$path_end is_check] && ![$path_end is_output_delay] } {
      continue
    }
    set pin [$path_end pin]
    dict set timing [get_full_name $pin] [list [ns [$path_end data_arrival_time]] \
      [ns [$path_end data_required_time]] [ns [$path_end margin]] [ns [$path_end slack]] [cell_pin $pin]]
  }
  return $timing
}

proc worst { timing } {
  set worst_name ""
  set worst_slack 1.0e30
  dict for {name row} $timing {
    if { [lindex $row 3] < $worst_slack } {
      set worst_slack [lindex $row 3]
      set worst_name $name
    }
  }
  return $worst_name
}

proc write_table { file header rows } {
  set stream [open $file w]
  puts $stream "# Written by scripts/check_scan_en.tcl, corner $::corner"
  puts $stream $header
  foreach row $rows {
    puts $stream [join $row "  "]
  }
  close $stream
}

# ----------------------------------------------------------------------------
# scan_en
# ----------------------------------------------------------------------------

# A few flops sample on the falling test clock edge, so scan_en changes after
# it. The delays are given from that edge, which pairs the change with the
# next rising edge for setup and with the falling edge before for hold.
set clock [get_clocks -quiet clk_test]
if { $clock == "" } {
  give_up $title "no clock clk_test in capture mode"
}
set period [get_property $clock period]
set fall [ns [lindex [$clock waveform] 1]]
if { !($fall < $earliest && $earliest <= $latest && $latest < $period) } {
  give_up $title "scan_en must change between the falling edge at $fall ns and the next edge at $period ns"
}
puts [format "Protocol   scan_en changes %.1f to %.1f ns after the test clock edge (period %.1f ns)" \
  $earliest $latest $period]

unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_test -clock_fall -max [expr {$latest - $fall}] [get_ports scan_en]
set_input_delay -clock clk_test -clock_fall -min [expr {$earliest - $fall}] [get_ports scan_en]

set setup [endpoint_timing scan_en max]
set hold [endpoint_timing scan_en min]

# Pin properties are read after a path search, which builds the graph
set loads [tree_timing [tree_loads scan_en]]
set unread [llength [lsearch -all -real -index 1 $loads -1.0e30]]
verdict "scan_en tree loads with an arrival" [expr {[llength $loads] > 0 && $unread == 0}] \
  "[llength $loads] pins, $unread without an arrival"
if { [llength $loads] > 0 } {
  lassign [lindex $loads 0] name arrival slew
  set slowest [lindex [lsort -real -decreasing -index 2 $loads] 0]
  puts [format "scan_en tree latest    %.3f ns at %s" $arrival $name]
  puts [format "scan_en tree slowest   slew %.3f ns at %s" [lindex $slowest 2] [lindex $slowest 0]]
}

set kinds {}
set timed_flops 0
set timed_gates 0
dict for {name row} $setup {
  set kind [lindex $row 4]
  dict incr kinds $kind
  if { [string match */SCE $kind] && [dict exists $scan_flops [file dirname $name]] } {
    incr timed_flops
  }
  if { [string match */SCE $kind] && [dict exists $functional_gates [file dirname $name]] } {
    incr timed_gates
  }
}
set summary [join [lmap {kind count} [lsort -stride 2 $kinds] {format "%d %s" $count $kind}] {, }]
puts "scan_en endpoints      $summary"
verdict "scan_en pins timed" [expr {[dict size $setup] >= [dict size $scan_flops] + [dict size $functional_gates]}] \
  "[dict size $setup], at least the [dict size $scan_flops] scan flops and [dict size $functional_gates] functional gates"
verdict "Scan flops with a timed SCE" [expr {$timed_flops == [dict size $scan_flops]}] \
  "$timed_flops of [dict size $scan_flops]"
verdict "Functional gates with a timed SCE" [expr {$timed_gates == [dict size $functional_gates]}] \
  "$timed_gates of [dict size $functional_gates]"
verdict "scan_en hold paths" [expr {[dict size $hold] == [dict size $setup]}] \
  "[dict size $hold] of [dict size $setup] endpoints"

# The margin is the slack: the change, the tree and the setup against the
# next edge at the pin, less the clock uncertainty
set name [worst $setup]
if { $name != "" } {
  lassign [dict get $setup $name] arrival required margin slack
  verdict [format "scan_en setup, change at %.1f ns" $latest] [expr {$slack >= 0.0}] \
    [format "margin %.3f ns at %s, arrival %.3f + setup %.3f against %.3f" \
       $slack $name $arrival $margin [expr {$required + $margin}]]
}
set name [worst $hold]
if { $name != "" } {
  lassign [dict get $hold $name] arrival required margin slack
  verdict [format "scan_en hold, change at %.1f ns" $earliest] [expr {$slack >= 0.0}] \
    [format "margin %.3f ns at %s, arrival %.3f against %.3f with hold %.3f" \
       $slack $name $arrival $required $margin]
}

set rows {}
foreach row $loads {
  lassign $row name arrival slew
  set setup_slack -
  set hold_slack -
  if { [dict exists $setup $name] } {
    set setup_slack [format %.3f [lindex [dict get $setup $name] 3]]
  }
  if { [dict exists $hold $name] } {
    set hold_slack [format %.3f [lindex [dict get $hold $name] 3]]
  }
  lappend rows [list [format %8.3f $arrival] [format %6.3f $slew] $setup_slack $hold_slack $name]
}
write_table $::env(CHECK_OUT)/scan_en_loads.txt \
  "# arrival_ns slew_ns setup_margin_ns hold_margin_ns pin" $rows
report_checks -from [get_ports scan_en] -path_delay min_max -format full_clock_expanded \
  -fields {slew cap} > $::env(CHECK_OUT)/scan_en_paths.txt

# ----------------------------------------------------------------------------
# test_mode
# ----------------------------------------------------------------------------

# test_mode is static, so only its settling counts. It is launched lead ns
# before a rising edge, which holds an endpoint on the falling edge to half
# a period less than it has.
unset_case_analysis [get_ports test_mode]
set_input_delay -clock clk_test [expr {$period - $lead}] [get_ports test_mode]
puts [format "Protocol   test_mode set at least %.1f ns before the first test clock edge" $lead]

set setup [endpoint_timing test_mode max]
set name [worst $setup]
verdict "test_mode pins timed" [expr {[dict size $setup] > 0}] [dict size $setup]
if { $name != "" } {
  lassign [dict get $setup $name] arrival required margin slack
  verdict "test_mode setup and recovery" [expr {$slack >= 0.0}] \
    [format "margin %.3f ns at %s" $slack $name]
}

set loads [tree_timing [tree_loads test_mode]]
set unread [llength [lsearch -all -real -index 1 $loads -1.0e30]]
verdict "test_mode tree loads with an arrival" [expr {[llength $loads] > 0 && $unread == 0}] \
  "[llength $loads] pins, $unread without an arrival"
if { [llength $loads] > 0 } {
  lassign [lindex $loads 0] name arrival slew
  set settling [expr {$arrival - ($period - $lead)}]
  verdict "test_mode tree settling" [expr {$settling <= $lead}] \
    [format "%.3f ns at %s, lead %.1f" $settling $name $lead]
}

set rows {}
foreach row $loads {
  lassign $row name arrival slew
  lappend rows [list [format %8.3f [expr {$arrival - ($period - $lead)}]] [format %6.3f $slew] $name]
}
write_table $::env(CHECK_OUT)/test_mode_loads.txt "# settling_ns slew_ns pin" $rows
report_checks -from [get_ports test_mode] -format full_clock_expanded \
  -fields {slew cap} > $::env(CHECK_OUT)/test_mode_paths.txt

finish $title
