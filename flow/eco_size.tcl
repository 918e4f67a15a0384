# ----------------------------------------------------------------------------
# eco_size.tcl    Setup repair by cell sizing alone, on sign-off parasitics
# ----------------------------------------------------------------------------

# Started by eco.tcl in a process of its own on a copy of the routed
# database (SIZE_ODB). The session extracts the database as sign-off does,
# reads it at the slow corner in one mode (SIZE_MODE, func or capture),
# and repairs setup by sizing cells up
# and swapping the inputs of cells, with no buffer added or removed and no
# gate cloned. It writes the changes (SIZE_OUT) for eco.tcl to make on its
# own database, and never writes a database: extraction rewrites the wires
# of the database that it runs on (eco_extract.tcl).
#
# The session never estimates parasitics from placement. Once an estimate
# is made, every net of a cell that the repair changes is timed again from
# placement, and the link_data nets, 0.21 to 0.29 pF of routed wire behind
# 1x and 2x buffers, read about 1.2 ns faster that way than routed (run
# dev21's ECO). A sized cell keeps the extracted wires of its nets, and
# only its pins change, so the repair judges the wires that are there.
#
# Each line of SIZE_OUT names a changed cell, its master and the net of
# each of its input pins: {instance master {pin net ...}}.

set here [file dirname [file normalize [info script]]]
source $here/eco_common.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SIZE_ODB)
set mode $::env(SIZE_MODE)
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_common.sdc
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_$mode.sdc
source $::env(LAYER_PARASITICS_FILE)

# In capture, scan_en is held at 0 by the constraints, while the tester
# changes it 11.0 to 12.0 ns after the test clock edge (integration notes,
# scan protocol) and the group gates take it through their enable logic.
# The session times it from its latest change, as the project's scan_en
# check does, so that the enable nets of the gates are sized for it (run
# dev21: -0.138 ns at the SPI group gate behind a 2x buffer on 0.53 pF).
if { $mode == "capture" } {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock [get_clocks clk_test] 12.0 [get_ports scan_en]
  # The MISO flop takes the falling edge, 10 ns after the rising one; a
  # change at 12.0 ns reaches it for the falling edge at 30 ns, which the
  # timer would take as the edge at 10 ns
  set_false_path -from [get_ports scan_en] -fall_to [get_clocks clk_test]
}
set_propagated_clock [all_clocks]
lorca_signoff_parasitics [file rootname $::env(SIZE_OUT)] slow
# The repair stops with a segmentation fault without a global routing
# state to keep its changes in (seen on run dev21's ECO database)
source $here/fastroute.tcl
global_route -start_incremental
if { [info exists ::env(DONT_USE_CELLS)] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

# The port nets stand between pads and bond pads and keep their cells
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    set_dont_touch [get_nets -quiet [[$bterm getNet] getName]]
  }
}

# Master and input nets of every instance
proc input_nets { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return $pins
}
proc cell_state { } {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [input_nets $inst]]
  }
  return $state
}

utl::info FLW 950 [format "Sizing session, slow corner, %s, before: setup %.3f ns (tns %.3f)" \
  $mode [worst_slack -max] [total_negative_slack -max]]
set before [cell_state]
set instances [llength [$block getInsts]]
set nets [llength [$block getNets]]

repair_timing -setup -setup_margin $::env(SIZE_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_size_down -verbose

if { [llength [$block getInsts]] != $instances || [llength [$block getNets]] != $nets } {
  utl::error FLW 951 "The sizing repair added or removed cells or nets."
}
set out [open $::env(SIZE_OUT) w]
set changed 0
dict for {name state} [cell_state] {
  if { $state != [dict get $before $name] } {
    puts $out [list $name {*}$state]
    incr changed
  }
}
close $out
utl::info FLW 952 [format "Sizing session, slow corner, %s, after: setup %.3f ns (tns %.3f), %d cells changed" \
  $mode [worst_slack -max] [total_negative_slack -max] $changed]
report_checks -path_delay max -fields {slew cap} -digits 3
