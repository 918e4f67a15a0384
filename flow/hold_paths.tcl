# ----------------------------------------------------------------------------
# hold_paths.tcl    Timing and repair in a session of one corner
# ----------------------------------------------------------------------------

# Started by cts_repair.tcl and hold_eco.tcl for one corner and mode, as
# several corners in one session mix the latencies of generated clocks.
# SESSION_TASK selects the work:
#
#   misses      endpoints that miss hold by the margin, with the input pins
#               of each one's shortest path
#   room        setup slack through each pin of the list SESSION_PINS
#   setup       setup repair and then hold repair, database written to
#               SESSION_OUT
#   setup_keep  the same without buffer removal, so that hold cells stay
#   hold        hold repair alone, database written to SESSION_OUT
#   report      worst slack and violators of both checks
#
# SESSION_PARASITICS is placement (estimated) or signoff (extracted as
# sign-off extracts, eco_common.tcl).

set corner $::env(SESSION_CORNER)
set task $::env(SESSION_TASK)
set here [file dirname [file normalize [info script]]]
source $here/eco_common.tcl

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SESSION_ODB)

# The flow's constraints are read after the tree, as in the stage, and the
# sign-off modes from their own files
if { $::env(SESSION_MODE) == "func" && [info exists ::env(LORCA_FLOW_SDC)] && $task ni {misses room} } {
  set ::clock_tree_built 1
  read_sdc $::env(LORCA_FLOW_SDC)
} else {
  read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_common.sdc
  read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_$::env(SESSION_MODE).sdc
}
source $::env(LAYER_PARASITICS_FILE)

# Propagated before the estimate, which leaves ideal clock nets without
# wires
set_propagated_clock [all_clocks]

# The extraction reaches the timer only through a SPEF file: without the
# round trip every wire had no capacitance here (seen on run final2, where
# the gating hold at u_cg_clkrst_link_g3 read +0.36 ns in this session and
# -0.14 ns with the parasitics read back)
if { $::env(SESSION_PARASITICS) == "signoff" } {
  lorca_signoff_parasitics [file rootname $::env(SESSION_OUT)] [list $corner]
} else {
  estimate_parasitics -placement
}

proc session_summary { label } {
  utl::info FLW 986 [format "%s corner, %s: setup %.3f ns (tns %.3f), hold %.3f ns" \
    $::corner $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# ----------------------------------------------------------------------------
# Lists for hold_eco.tcl
# ----------------------------------------------------------------------------

# Delay of each cell of SESSION_DELAY_MASTER as the timer reads it, the
# least for hold and the most for setup
proc write_delays { file_name master check } {
  set out [open $file_name w]
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set name [get_full_name $cell]
    set delay {}
    foreach edge {rise fall} {
      set input [get_property [get_pins $name/A] arrival_${check}_$edge]
      set output [get_property [get_pins $name/X] arrival_${check}_$edge]
      if { $input == "" || $output == "" || abs($input) > 1e6 || abs($output) > 1e6 } {
        continue
      }
      set value [expr {$output - $input}]
      if { $delay == {} || ($check == "min" ? $value < $delay : $value > $delay) } {
        set delay $value
      }
    }
    if { $delay != {} } {
      puts $out [list $name $delay]
    }
  }
  close $out
}

# Pin properties read a graph that only a timing report builds when the
# parasitics come from a SPEF
session_summary $::env(SESSION_MODE)
if { $task in {misses room} && [info exists ::env(SESSION_DELAY_MASTER)] } {
  write_delays $::env(SESSION_OUT).delays $::env(SESSION_DELAY_MASTER) \
    [expr {$task == "misses" ? "min" : "max"}]
}

if { $task == "misses" } {
  set out [open $::env(SESSION_OUT) w]
  set paths [find_timing_paths -path_delay min -slack_max $::env(SESSION_MARGIN_HOLD) \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    # The first point is the launching clock pin or port
    set pins {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] == "input" } {
        lappend pins [get_full_name $pin]
      }
    }
    puts $out [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $pins]
  }
  close $out
  exit
}

if { $task == "room" } {
  set out [open $::env(SESSION_OUT) w]
  set list [open $::env(SESSION_PINS)]
  foreach name [split [string trim [read $list]] \n] {
    set pin [get_pins -quiet $name]
    if { $pin != "" } {
      puts $out [list $name [get_property $pin slack_max]]
    }
  }
  close $list
  close $out
  exit
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

if { [info exists ::env(DONT_USE_CELLS)] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

switch $task {
  setup {
    repair_timing -setup -setup_margin $::env(SESSION_MARGIN_SETUP) -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $::env(SESSION_MARGIN_HOLD) -verbose
  }
  setup_keep {
    repair_timing -setup -setup_margin $::env(SESSION_MARGIN_SETUP) -repair_tns 100 \
      -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $::env(SESSION_MARGIN_HOLD) -verbose
  }
  hold {
    repair_timing -hold -hold_margin $::env(SESSION_MARGIN_HOLD) -verbose
  }
  report {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -format end -group_path_count 10
    report_checks -path_delay min -format end -group_path_count 10
    set out [open $::env(SESSION_OUT) w]
    puts $out [list $corner [worst_slack -max] [worst_slack -min]]
    close $out
    exit
  }
}

detailed_placement
check_placement -verbose
write_db $::env(SESSION_OUT)
if { [info exists ::env(SESSION_SDC)] && $::env(SESSION_SDC) != "" } {
  write_sdc -no_timestamp $::env(SESSION_SDC)
}
