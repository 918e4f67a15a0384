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
# Groups in the database
# ----------------------------------------------------------------------------

# Each flop's group is read again from its clock: back through buffers,
# inverters and functional gates to its group gate u_cg_<unit>_g<N>. A
# chain file that gives another group was written for another netlist.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_group { inst } {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  while { $net != "NULL" && [driver_of $net] != "NULL" } {
    set gate [[driver_of $net] getInst]
    set master [$gate getMaster]
    if { [regexp {(^|\.)u_cg_\w+_g([0-3])\.u_cell$} [$gate getName] -> - group] } {
      return [list $group $gated]
    }
    if { [$master findMTerm GCLK] != "NULL" } {
      set gated 1
      set net [[$gate findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] } {
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  return [list none $gated]
}

set block [ord::get_db_block]
set mismatched {}
set gated_flops 0
dict for {chain list} $elements {
  foreach element $list {
    lassign $element position group kind instance
    if { $kind != "flop" } {
      continue
    }
    # The list reading of the chain file takes the escapes off the brackets
    set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    if { $inst == "NULL" } {
      puts "CHAIN CROSSINGS FAIL: no instance $instance"
      exit 1
    }
    lassign [clock_group $inst] found gated
    incr gated_flops $gated
    if { $found != $group } {
      lappend mismatched "$instance ($group in the file, $found)"
    }
  }
}
puts "$gated_flops chain flops behind functional gates"
if { [llength $mismatched] > 0 } {
  puts "CHAIN CROSSINGS FAIL: [llength $mismatched] flops in another group than the chain file gives,\
    [join [lrange $mismatched 0 2] {, }]"
  exit 1
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

read_sdc $root/constraints/lorca_llr_common.sdc
read_sdc $root/constraints/lorca_llr_shift.sdc
set_propagated_clock [all_clocks]
lorca_signoff_parasitics [file rootname $::env(SUMMARY_OUT)] [list $corner]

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
