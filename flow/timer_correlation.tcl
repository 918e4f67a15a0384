# ----------------------------------------------------------------------------
# timer_correlation.tcl    The flow's timer on one database and wire model
# ----------------------------------------------------------------------------

# Run by 'make timer-correlation', whose lines FLW-0965 the run records
# compare with sign-off's figures, and by timer_table.py, which reads the
# endpoint lines FLW-0903 and FLW-0904.

set ::timer_here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::timer_here/eco_common.tcl

read_db $::env(LORCA_TIMER_ODB)
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_common.sdc
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_$::env(LORCA_TIMER_MODE).sdc

# A placed database has no clock tree yet (LORCA_TIMER_CLOCKS ideal)
if { ![info exists ::env(LORCA_TIMER_CLOCKS)] || $::env(LORCA_TIMER_CLOCKS) != "ideal" } {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Extracted as sign-off extracts, read from a SPEF at every corner, or
# estimated with the platform's values (stock) or the project's
set corners $::env(CORNERS)
switch $::env(LORCA_TIMER_RC) {
  signoff {
    lorca_signoff_parasitics $::env(RESULTS_DIR)/timer_correlation $corners
  }
  nominal {
    foreach corner $corners {
      if { [llength $corners] > 1 } {
        read_spef -corner $corner $::env(LORCA_TIMER_SPEF)
      } else {
        read_spef $::env(LORCA_TIMER_SPEF)
      }
    }
  }
  placement -
  global_routing {
    switch $::env(LORCA_TIMER_WIRES) {
      stock {
        source $::env(PLATFORM_DIR)/setRC.tcl
      }
      project {
        source $::timer_here/layer_rc.tcl
      }
      default {
        utl::error FLW 905 "LORCA_TIMER_WIRES is '$::env(LORCA_TIMER_WIRES)', not stock or project."
      }
    }
    estimate_parasitics -$::env(LORCA_TIMER_RC)
  }
  default {
    utl::error FLW 963 "LORCA_TIMER_RC is '$::env(LORCA_TIMER_RC)', not signoff, nominal, placement or global_routing."
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach corner $corners {
  foreach {check word} {max setup min hold} {
    set paths [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -group_path_count 1]
    if { [llength $paths] == 0 } {
      utl::error FLW 964 "No $word path at the corner $corner."
    }
    set path [lindex $paths 0]
    utl::info FLW 965 [format "%s %s %s %s: %.4f ns, %s to %s" \
      $::env(LORCA_TIMER_RC) [join $corners +] $::env(LORCA_TIMER_MODE) "$corner $word" \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# The LORCA_TIMER_WORST worst setup endpoints of the first corner, and the
# setup slack of each endpoint listed in the file LORCA_TIMER_ENDPOINTS
set corner [lindex $corners 0]

if { [info exists ::env(LORCA_TIMER_WORST)] && $::env(LORCA_TIMER_WORST) != "" } {
  set count $::env(LORCA_TIMER_WORST)
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner $corner -sort_by_slack \
                  -group_path_count $count -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
  if { [llength $ends] < $count } {
    utl::error FLW 906 "Only [llength $ends] setup endpoints at the corner $corner, $count asked."
  }
  foreach end $ends {
    utl::info FLW 903 [format "worst %s %.4f" {*}$end]
  }
}

# An endpoint that this database lacks, or that no path reaches, stops the
# session rather than leave a gap in the table
if { [info exists ::env(LORCA_TIMER_ENDPOINTS)] && $::env(LORCA_TIMER_ENDPOINTS) != "" } {
  set file [open $::env(LORCA_TIMER_ENDPOINTS)]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    set pin [sta::find_pin $name]
    if { $pin == "NULL" || $pin == "" } {
      utl::error FLW 907 "No endpoint $name in $::env(LORCA_TIMER_ODB)."
    }
    set paths [find_timing_paths -to $pin -path_delay max -corner $corner]
    if { [llength $paths] == 0 } {
      utl::error FLW 908 "No setup path to $name in $::env(LORCA_TIMER_ODB)."
    }
    utl::info FLW 904 [format "endpoint %s %.4f" $name [get_property [lindex $paths 0] slack]]
  }
}
