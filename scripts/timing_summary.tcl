# ----------------------------------------------------------------------------
# timing_summary.tcl    Slack, TNS and failing endpoints per mode
# ----------------------------------------------------------------------------

# Usage: SUMMARY_DB=db.odb SUMMARY_MODE=func|shift|capture
#        SUMMARY_CORNER=slow|typ|fast SUMMARY_OUT=file.tsv
#        openroad -exit timing_summary.tcl
#
# One corner and mode a session, with sign-off's parasitics
# (flow/eco_common.tcl), as the flow's timer agrees with sign-off only so.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/eco_common.tcl

foreach name {SUMMARY_DB SUMMARY_MODE SUMMARY_CORNER SUMMARY_OUT LORCA_CUT_RESISTANCE
              LORCA_CAP_SCALE RCX_RULES SUMMARY_LIBS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "TIMING SUMMARY FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(SUMMARY_CORNER)
set mode $::env(SUMMARY_MODE)

foreach lib $::env(SUMMARY_LIBS) {
  read_liberty $lib
}
read_db $::env(SUMMARY_DB)
set constraints $root/constraints
if { [info exists ::env(SUMMARY_CONSTRAINTS)] && $::env(SUMMARY_CONSTRAINTS) != "" } {
  set constraints $::env(SUMMARY_CONSTRAINTS)
}
read_sdc $constraints/lorca_llr_common.sdc
read_sdc $constraints/lorca_llr_$mode.sdc
set_propagated_clock [all_clocks]
lorca_signoff_parasitics [file rootname $::env(SUMMARY_OUT)] [list $corner]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

proc clock_name { clock } {
  if { $clock == "NULL" || $clock == "" } {
    return none
  }
  return [get_name $clock]
}

set out [open $::env(SUMMARY_OUT) w]
foreach {check kind} {max setup min hold} {
  set paths [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts "TIMING SUMMARY FAIL: no $kind path in $mode at $corner"
    exit 1
  }
  set total 0.0
  set failing 0
  set endpoints 0
  foreach path $paths {
    set slack [get_property $path slack]
    incr endpoints
    if { $slack < 0 } {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set worst [lindex $paths 0]
  set line [list $mode $corner $kind [format %.4f [get_property $worst slack]] [format %.4f $total] \
    $failing $endpoints [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]] \
    [clock_name [get_property $worst startpoint_clock]] [clock_name [get_property $worst endpoint_clock]]]
  puts $out [join $line \t]
  puts "[join $line { }]"
}

# ----------------------------------------------------------------------------
# Link data window
# ----------------------------------------------------------------------------

# link_data and link_frame against the forwarded clock, in func only
if { $mode == "func" } {
  set link_ports [get_ports {link_data[*] link_frame}]
  foreach {check kind} {max link_setup min link_hold} {
    set paths [find_timing_paths -path_delay $check -to $link_ports -sort_by_slack \
      -group_path_count 1000 -endpoint_path_count 1]
    if { [llength $paths] != 17 } {
      puts "TIMING SUMMARY FAIL: [llength $paths] of 17 link outputs timed for $kind"
      exit 1
    }
    set worst [lindex $paths 0]
    set line [list $mode $corner $kind [format %.4f [get_property $worst slack]] 0.0000 0 \
      [llength $paths] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]] \
      [clock_name [get_property $worst startpoint_clock]] [clock_name [get_property $worst endpoint_clock]]]
    puts $out [join $line \t]
    puts "[join $line { }]"
  }
}
close $out
puts "TIMING SUMMARY PASS"
