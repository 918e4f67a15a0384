# ----------------------------------------------------------------------------
# hold_paths.tcl    Hold misses and setup room, one corner a session
# ----------------------------------------------------------------------------

# Run by hold_eco.tcl for one corner and mode. With HOLD_CHECK min it lists
# each endpoint that misses hold by the margin, with the input pins of its
# shortest path. With max it gives the setup slack through each pin of a
# list.

foreach lib $::env([string toupper $::env(HOLD_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_common.sdc
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_$::env(HOLD_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# Extracted as sign-off extracts it, with the corner's capacitance scale.
# The extraction reaches the timer only through a SPEF file: without the
# round trip every wire had no capacitance here (seen on run final2, where
# the gating hold at u_cg_clkrst_link_g3 read +0.36 ns in this session and
# -0.14 ns with the parasitics read back)
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
lorca_signoff_parasitics $::env(HOLD_OUT) [list $::env(HOLD_CORNER)]
set_propagated_clock [all_clocks]

set out [open $::env(HOLD_OUT) w]
if { $::env(HOLD_CHECK) == "min" } {
  set paths [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) \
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
} else {
  set list [open $::env(HOLD_PINS)]
  foreach name [split [string trim [read $list]] \n] {
    set slack [get_property [get_pins $name] slack_max]
    puts $out [list $name $slack]
  }
  close $list
}
close $out
