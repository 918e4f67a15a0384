# ----------------------------------------------------------------------------
# check_clock_slew.tcl    Clock-path slew against the SDC's limit
# ----------------------------------------------------------------------------

# Usage: CHECK_DB=db.odb CHECK_MODE=func|shift|capture CHECK_CORNER=slow|typ|fast
#        [CHECK_SPEF=file] [CHECK_CONSTRAINTS=dir]
#        openroad -exit check_clock_slew.tcl

source [file join [file dirname [info script]] check_common.tcl]

set title "CLOCK SLEW"

# ----------------------------------------------------------------------------
# Limits in the constraints
# ----------------------------------------------------------------------------

# Every SDC under constraints/ is searched for the statement
set searched [lsort [glob -nocomplain -directory $::constraints_dir -- *.sdc */*.sdc]]
set statements {}
foreach file $searched {
  set stream [open $file]
  set text [string map {"\\\n" " "} [read $stream]]
  close $stream
  foreach line [split $text "\n"] {
    if { [regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments] } {
      lappend statements [list [file tail $file] $arguments]
    }
  }
}

if { [llength $searched] == 0 } {
  give_up $title "no SDC under $::constraints_dir"
}
puts "Searched   $::constraints_dir: [join [lmap file $searched {file tail $file}] {, }]"
if { [llength $statements] == 0 } {
  give_up $title "no SDC sets set_max_transition -clock_path"
}
foreach statement $statements {
  puts "Stated     [lindex $statement 0]: set_max_transition [lindex $statement 1]"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

require_env $title {CHECK_DB CHECK_MODE CHECK_CORNER PDK_ROOT FLOW_HOME}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
load_corner $title $corner
load_database $title $::env(CHECK_DB)
require_clock_tree $title
set parasitics [load_parasitics $title]
load_mode $title $mode

puts "Database   $::env(CHECK_DB)"
puts "Mode       $mode, corner $corner, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Limits as the timer holds them
# ----------------------------------------------------------------------------

# A statement binds only the clocks that exist when it is read, so the
# limits are taken from the constraints that the session writes back, not
# from the text above
set stream [file tempfile written .sdc]
close $stream
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
file delete $written
set clock_limit {}
foreach line [split $text "\n"] {
  if { ![regexp {^set_max_transition\s+-clock_path\s+(\S+)\s+(.*)$} $line -> value objects] } {
    continue
  }
  foreach clock [subst $objects] {
    set name [get_name $clock]
    if { ![dict exists $clock_limit $name] || [dict get $clock_limit $name] > $value } {
      dict set clock_limit $name $value
    }
  }
}
set unlimited {}
foreach clock [all_clocks] {
  if { ![dict exists $clock_limit [get_name $clock]] } {
    lappend unlimited [get_name $clock]
  }
}
dict for {name value} $clock_limit {
  puts [format "Limit      %-14s %.3f ns" $name $value]
}

# A stated value that no clock carries was read before the clocks existed
foreach statement $statements {
  lassign $statement file arguments
  set value [lsearch -inline -regexp [regexp -all -inline {\S+} $arguments] {^[0-9.]+$}]
  if { $value == "" } {
    continue
  }
  set bound 0
  dict for {name limit} $clock_limit {
    if { abs($limit - $value) < 1e-4 } {
      set bound 1
    }
  }
  verdict "Limit $value of $file" $bound [expr {$bound ? "binds" : "binds no clock"}]
}
verdict "Limit on every clock of $mode" [expr {[llength $unlimited] == 0}] \
  [expr {[llength $unlimited] == 0 ? "[dict size $clock_limit] clocks" : "none on [join $unlimited {, }]"}]

# ----------------------------------------------------------------------------
# Slew at every pin of the clock networks
# ----------------------------------------------------------------------------

# Pads, SRAMs, clock gates and registers are counted apart, so that a run
# that reads no pin of a kind shows it. Every clock gate, group or
# functional, must carry a clock on its CLK and GCLK pins.
set pins_read 0
set over {}
set worst_margin 1.0e30
set worst_text ""
set kinds {pad 0 sram 0 gate 0 register 0 tree 0}
set kind_worst {}
set gate_pins {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set db_master [[ord::get_db] findMaster $master]
  if { [string match sg13g2_IOPad* $master] || [string match bondpad_* $master] } {
    set kind pad
  } elseif { [string match RM_IHPSG13_* $master] } {
    set kind sram
  } elseif { $db_master != "NULL" && [$db_master findMTerm GCLK] != "NULL" } {
    set kind gate
    dict set gate_pins [get_full_name $inst] 0
  } elseif { [regexp {^sg13g2_(s?df|dl)} $master] } {
    set kind register
  } else {
    set kind tree
  }
  foreach pin [get_pins -of_objects $inst] {
    set clocks [get_property $pin clocks]
    if { $clocks == "" } {
      continue
    }
    set limit ""
    foreach clock $clocks {
      set name [get_name $clock]
      if { [dict exists $clock_limit $name] && ($limit == "" || [dict get $clock_limit $name] < $limit) } {
        set limit [dict get $clock_limit $name]
      }
    }
    if { $limit == "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew == "" } {
      verdict "Slew at [get_full_name $pin]" 0 "not read"
      continue
    }
    incr pins_read
    dict incr kinds $kind
    if { $kind == "gate" && [get_property $pin lib_pin_name] in {CLK GCLK} } {
      dict incr gate_pins [get_full_name $inst]
    }
    if { ![dict exists $kind_worst $kind] || [lindex [dict get $kind_worst $kind] 0] < $slew } {
      dict set kind_worst $kind [list $slew [get_full_name $pin]]
    }
    set margin [expr {$limit - $slew}]
    if { $margin < $worst_margin } {
      set worst_margin $margin
      set worst_text [format "%.3f ns at %s, limit %.3f" $slew [get_full_name $pin] $limit]
    }
    if { $margin < 0.0 } {
      lappend over [format "%.3f ns at %s, limit %.3f" $slew [get_full_name $pin] $limit]
    }
  }
}

dict for {kind count} $kinds {
  if { [dict exists $kind_worst $kind] } {
    puts [format "  %-9s %6d pins, worst %.3f ns at %s" $kind $count {*}[dict get $kind_worst $kind]]
  } else {
    puts [format "  %-9s %6d pins" $kind $count]
  }
}
verdict "Clock pins read" [expr {$pins_read > 0 && [dict get $kinds register] > 0}] "$pins_read pins"
set unread_gates {}
dict for {name count} $gate_pins {
  if { $count < 2 } {
    lappend unread_gates $name
  }
}
set read_gates [expr {[dict size $gate_pins] - [llength $unread_gates]}]
verdict "Clock gates read" [expr {[dict size $gate_pins] > 0 && [llength $unread_gates] == 0}] \
  [string trimright "$read_gates of [dict size $gate_pins] with a clock on CLK and GCLK [join [lrange $unread_gates 0 2] {, }]"]
if { $pins_read > 0 } {
  verdict "Clock-path slew" [expr {[llength $over] == 0}] "worst $worst_text, [llength $over] pins over"
}
foreach line [lrange $over 0 9] {
  puts "  over: $line"
}

finish $title
