# ----------------------------------------------------------------------------
# chain_crossings.tcl    Scan chain crossings and their shift slack
# ----------------------------------------------------------------------------

# Usage: SUMMARY_DB=db.odb SUMMARY_CHAINS=scan_chains.txt
#        SUMMARY_CORNER=slow|typ|fast SUMMARY_LIBS="..." SUMMARY_OUT=file.tsv
#        openroad -exit chain_crossings.tcl
#
# A crossing is a chain step whose two elements lie in different shift
# groups or on different clock trees. Each is listed with the setup and hold
# slack in shift at the receiving pin (SCD of a flop, D of a lockup latch).

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/eco_common.tcl

foreach name {SUMMARY_DB SUMMARY_CHAINS SUMMARY_CORNER SUMMARY_OUT SUMMARY_LIBS
              LORCA_CUT_RESISTANCE LORCA_CAP_SCALE RCX_RULES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "CHAIN CROSSINGS FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(SUMMARY_CORNER)

foreach lib $::env(SUMMARY_LIBS) {
  read_liberty $lib
}
read_db $::env(SUMMARY_DB)
read_sdc $root/constraints/lorca_llr_common.sdc
read_sdc $root/constraints/lorca_llr_shift.sdc
set_propagated_clock [all_clocks]
lorca_signoff_parasitics [file rootname $::env(SUMMARY_OUT)] [list $corner]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set file [open $::env(SUMMARY_CHAINS)]
set elements {}
foreach line [split [read $file] \n] {
  if { [string match #* $line] || [string trim $line] == "" } {
    continue
  }
  if { [llength $line] != 7 } {
    puts "CHAIN CROSSINGS FAIL: unparsed line '$line'"
    exit 1
  }
  lassign $line chain position group kind instance tree falling
  dict lappend elements $chain [list $position $group $kind $instance $tree]
}
close $file
if { [dict size $elements] == 0 } {
  puts "CHAIN CROSSINGS FAIL: no chain in $::env(SUMMARY_CHAINS)"
  exit 1
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

set out [open $::env(SUMMARY_OUT) w]
set crossings 0
set lockups 0
set worst_hold 1.0e30
dict for {chain list} $elements {
  set list [lsort -integer -index 0 $list]
  set previous {}
  foreach element $list {
    lassign $element position group kind instance tree
    if { $kind == "lockup" } {
      incr lockups
    }
    if { $previous != {} } {
      lassign $previous previous_position previous_group previous_kind previous_instance previous_tree
      if { $group != $previous_group || $tree != $previous_tree } {
        set pin_name [expr {$kind == "lockup" ? "D" : "SCD"}]
        set pin $instance/$pin_name
        set sta_pin [get_pins -quiet $pin]
        if { [llength $sta_pin] != 1 } {
          puts "CHAIN CROSSINGS FAIL: no pin $pin"
          exit 1
        }
        set hold [get_property $sta_pin slack_min]
        set setup [get_property $sta_pin slack_max]
        if { $hold == "" || $setup == "" || $hold > 1.0e20 || $setup > 1.0e20 } {
          puts "CHAIN CROSSINGS FAIL: $pin is not timed in shift"
          exit 1
        }
        incr crossings
        if { $hold < $worst_hold } {
          set worst_hold $hold
        }
        set line [list $chain $position $previous_group $group $previous_tree $tree $kind $pin \
          [format %.4f $setup] [format %.4f $hold]]
        puts $out [join $line \t]
        puts [join $line " "]
      }
    }
    set previous $element
  }
}
close $out
puts [format "%d crossings, %d lockup latches, worst hold %.4f ns at %s" \
  $crossings $lockups $worst_hold $corner]
puts "CHAIN CROSSINGS PASS"
