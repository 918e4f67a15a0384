# ----------------------------------------------------------------------------
# timer_correlation.tcl    The flow's timer on a routed database
# ----------------------------------------------------------------------------

# Times LORCA_TIMER_ODB in one mode (LORCA_TIMER_MODE) with the corners of
# CORNERS loaded in one session, as the ECO stage does, and prints the worst
# setup and hold slack of each corner with its path ends. LORCA_TIMER_RC
# picks the parasitics: 'signoff' extracts them as sign-off does
# (lorca_signoff_parasitics), 'nominal' reads LORCA_TIMER_SPEF at every
# corner, as the ECO stage did up to run eco5. Run by 'make timer-correlation';
# the record compares the lines with sign-off's figures of the same database.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

read_db $::env(LORCA_TIMER_ODB)
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_common.sdc
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_$::env(LORCA_TIMER_MODE).sdc
set_propagated_clock [all_clocks]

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
  default {
    utl::error FLW 963 "LORCA_TIMER_RC is '$::env(LORCA_TIMER_RC)', not signoff or nominal."
  }
}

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
