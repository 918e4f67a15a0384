# ----------------------------------------------------------------------------
# exception_table.tcl    Timing exceptions and the endpoints they cover
# ----------------------------------------------------------------------------

# Usage: EXCEPTIONS_DB=db.odb EXCEPTIONS_MODE=func|shift|capture
#        EXCEPTIONS_LIBS="lib ..." EXCEPTIONS_OUT=dir [CHECK_CONSTRAINTS=dir]
#        openroad -exit exception_table.tcl

source [file join [file dirname [info script]] check_common.tcl]

set title "EXCEPTIONS"
require_env $title {EXCEPTIONS_DB EXCEPTIONS_MODE EXCEPTIONS_LIBS EXCEPTIONS_OUT}
set mode $::env(EXCEPTIONS_MODE)
set problems {}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

foreach file $::env(EXCEPTIONS_LIBS) {
  if { ![file readable $file] } {
    give_up $title "cannot read $file"
  }
  read_liberty $file
}
load_database $title $::env(EXCEPTIONS_DB)

# ----------------------------------------------------------------------------
# Constraints, exceptions recorded
# ----------------------------------------------------------------------------

# Each exception command is replaced by one that records its arguments and
# the SDC line that read_sdc is at. Path exceptions are held back so that
# every one can be counted on paths that no other exception has removed.
# Disabled arcs are applied at once, since they shape the graph that the
# mode times.
set ::exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing} {
  rename ::$command ""
  proc ::$command { args } [format { record_exception %s $args } $command]
}

proc record_exception { command arguments } {
  set line ""
  if { [info exists ::sta::include_line] } {
    set line $::sta::include_line
  }
  lappend ::exceptions [list $command [file normalize [info script]] $line $arguments]
  if { $command == "set_disable_timing" } {
    ::sta::set_disable_timing {*}$arguments
  }
}

load_mode $title $mode

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# read_sdc is at the last line of a command, so continued lines are walked
# back to the first
set file_lines {}
proc first_line { file line } {
  if { ![dict exists $::file_lines $file] } {
    set stream [open $file]
    dict set ::file_lines $file [split [read $stream] "\n"]
    close $stream
  }
  set lines [dict get $::file_lines $file]
  while { $line > 1 && [string index [string trimright [lindex $lines [expr {$line - 2}]]] end] == "\\" } {
    incr line -1
  }
  return $line
}

proc shown_file { file } {
  if { [string first $::check_root/ $file] == 0 } {
    return [string range $file [string length $::check_root/] end]
  }
  return $file
}

# Object handles are shown by name
proc shown_value { value } {
  set names {}
  foreach word $value {
    if { [regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type] } {
      if { $type == "Clock" || $type == "LibertyCell" } {
        lappend names [get_name $word]
      } else {
        lappend names [get_full_name $word]
      }
    } else {
      lappend names $word
    }
  }
  if { [llength $names] == 1 } {
    return [lindex $names 0]
  }
  return "{[join $names]}"
}

proc shown_command { command arguments } {
  set words [list $command]
  foreach argument $arguments {
    lappend words [shown_value $argument]
  }
  return [join $words]
}

# Options of the path exceptions, with whether each takes a value. An
# option that is not listed cannot be counted and fails the run.
set path_options {
  -from 1 -rise_from 1 -fall_from 1 -to 1 -rise_to 1 -fall_to 1
  -through 1 -rise_through 1 -fall_through 1 -comment 1
  -setup 0 -hold 0 -ignore_clock_latency 0 -reset_path 0 -start 0 -end 0
}
set selection_options {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}

# Returns {delays selections}: the path kinds (max, min) that the exception
# applies to, and the find_timing_paths arguments that select its paths
proc path_selection { command arguments } {
  set flags {}
  set selection {}
  set groups {}
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    if { $command == "set_clock_groups" } {
      switch -- $word {
        -group { lappend groups [lindex $arguments [incr index]] }
        -name { incr index }
        -asynchronous - -logically_exclusive - -physically_exclusive - -allow_paths { }
        default { error "cannot count option $word" }
      }
      continue
    }
    if { [string index $word 0] == "-" && ![string is double -strict $word] } {
      if { ![dict exists $::path_options $word] } {
        error "cannot count option $word"
      }
      if { [dict get $::path_options $word] } {
        set value [lindex $arguments [incr index]]
        if { $word in $::selection_options } {
          lappend selection $word $value
        }
      } else {
        lappend flags $word
      }
    } elseif { ![string is double -strict $word] } {
      error "cannot count argument $word"
    }
  }

  switch -- $command {
    set_false_path {
      set delays {max min}
      if { "-setup" in $flags && "-hold" ni $flags } {
        set delays max
      } elseif { "-hold" in $flags && "-setup" ni $flags } {
        set delays min
      }
    }
    set_max_delay { set delays max }
    set_min_delay { set delays min }
    set_multicycle_path {
      set delays max
      if { "-hold" in $flags } {
        set delays [expr {"-setup" in $flags ? {max min} : {min}}]
      }
    }
    set_clock_groups {
      if { [llength $groups] == 0 } {
        error "no -group"
      }
      if { [llength $groups] == 1 } {
        set others {}
        foreach clock [all_clocks] {
          if { $clock ni [lindex $groups 0] } {
            lappend others $clock
          }
        }
        lappend groups $others
      }
      set selections {}
      foreach from $groups {
        foreach to $groups {
          if { $from != $to } {
            lappend selections [list -from $from -to $to]
          }
        }
      }
      return [list {max min} $selections]
    }
  }
  if { [llength $selection] == 0 } {
    error "no -from, -through or -to"
  }
  return [list $delays [list $selection]]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# One path group for each launching clock, so that an endpoint yields one
# path for every clock that launches into it and not just its worst one
foreach clock [all_clocks] {
  group_path -name launch_[get_name $clock] -from $clock
}

proc clock_name { clock } {
  if { $clock == "" || $clock == "NULL" } {
    return ""
  }
  return [get_name $clock]
}

# Ports named in EXCEPTIONS_UNCLOCKED_PORTS carry an input delay only to
# mark them as driven. Paths from them count as starting without a clock,
# which holds only while exceptions from the port replace every check, so
# that is checked further down.
set unclocked_ports {}
if { [info exists ::env(EXCEPTIONS_UNCLOCKED_PORTS)] } {
  foreach name $::env(EXCEPTIONS_UNCLOCKED_PORTS) {
    if { [get_ports -quiet $name] == "" } {
      lappend problems "no port $name, named as unclocked"
    }
    lappend unclocked_ports $name
  }
}

# Adds the endpoints and paths that a query finds to the dicts named, each
# path as inside one clock, crossing, unclocked, or on the marker clock of
# an unclocked port. Paths that end where nothing is checked are found
# unconstrained. They are kept only for a bound from an unclocked start,
# which times them (antenna diode inputs, for example).
proc collect_paths { delay selection bound endpoints_name pairs_name } {
  upvar 1 $endpoints_name endpoints $pairs_name pairs
  foreach end [find_timing_paths -path_delay $delay {*}$selection -unconstrained \
                 -group_path_count 100000000 -endpoint_path_count 1] {
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    set start [get_full_name [get_property $end startpoint]]
    if { $capture == "" && !($bound && ($launch == "" || $start in $::unclocked_ports)) } {
      continue
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    if { $launch == "" } {
      set class unclocked
    } elseif { $start in $::unclocked_ports } {
      set class [expr {$launch == $capture ? "marker $start $launch" : "unclocked"}]
    } elseif { $launch == $capture } {
      set class inside
    } else {
      set class crossing
    }
    dict set endpoints $endpoint 1
    dict set pairs "$delay $endpoint $launch" $class
  }
}

proc class_count { pairs pattern } {
  set count 0
  dict for { key class } $pairs {
    if { [string match $pattern $class] } {
      incr count
    }
  }
  return $count
}

proc marker_text { pairs } {
  set counts {}
  dict for { key class } $pairs {
    if { [string match "marker *" $class] } {
      dict incr counts [lrange $class 1 end]
    }
  }
  set texts {}
  dict for { port_clock count } $counts {
    lassign $port_clock port clock
    lappend texts "$count paths from $port on its marker clock $clock"
  }
  return [join $texts {, }]
}

set rows {}
set excepted [dict create max {} min {}]

foreach exception $::exceptions {
  lassign $exception command file line arguments
  if { $command == "set_disable_timing" } {
    continue
  }
  if { $line == "" } {
    lappend problems "$command read outside read_sdc"
    continue
  }
  set where "[shown_file $file]:[first_line $file $line]"
  if { [catch { path_selection $command $arguments } parsed] } {
    lappend problems "$command at $where: $parsed"
    continue
  }
  lassign $parsed delays selections
  set endpoints {}
  set pairs {}
  foreach delay $delays {
    set delay_endpoints {}
    foreach selection $selections {
      set bound [expr {$command in {set_max_delay set_min_delay}}]
      if { [catch { collect_paths $delay $selection $bound delay_endpoints pairs } message] } {
        lappend problems "$command at $where: $message"
      }
    }
    dict for { endpoint value } $delay_endpoints {
      dict set excepted $delay $endpoint 1
      dict set endpoints $endpoint 1
    }
  }
  lappend rows [list $command [join [lmap delay $delays {expr {$delay == "max" ? "setup" : "hold"}}] +] \
                  $where [dict size $endpoints] [dict size $pairs] [class_count $pairs inside] \
                  [shown_command $command $arguments] [marker_text $pairs]]
}

# ----------------------------------------------------------------------------
# Disabled arcs
# ----------------------------------------------------------------------------

# A disabled check arc covers the pins that it checks, and a disabled delay
# arc the endpoints of paths through it. The mode is timed once without
# each set_disable_timing. Clock pins whose clocks change without it are
# counted as well, as a clock arc covers no data path.
proc clock_sets { } {
  set sets {}
  foreach pin [all_registers -clock_pins] {
    dict set sets [get_full_name $pin] [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  }
  return $sets
}

proc disabled_selections { arguments } {
  set from ""
  set to ""
  set objects {}
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    switch -- $word {
      -from { set from [lindex $arguments [incr index]] }
      -to { set to [lindex $arguments [incr index]] }
      default { lappend objects {*}$word }
    }
  }
  set checked_pins {}
  set through_pins {}
  set selections {}
  foreach object $objects {
    if { ![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type] } {
      error "cannot count object $object"
    }
    switch -- $type {
      LibertyCell {
        set cell_name [get_name $object]
        set instances [get_cells -quiet -filter "ref_name == $cell_name" *]
      }
      Instance { set instances [list $object] }
      Pin - Port {
        lappend through_pins $object
        continue
      }
      default { error "cannot count $type objects" }
    }
    if { $from == "" || $to == "" } {
      error "cannot count an arc without -from and -to"
    }
    foreach instance $instances {
      set from_pin [get_pins -quiet [get_full_name $instance]/$from]
      set to_pin [get_pins -quiet [get_full_name $instance]/$to]
      if { $from_pin == "" || $to_pin == "" } {
        error "[get_full_name $instance] has no pin $from or $to"
      }
      if { [get_property $to_pin direction] == "input" } {
        lappend checked_pins $to_pin
      } else {
        lappend selections [list -through $from_pin -through $to_pin]
      }
    }
  }
  if { [llength $checked_pins] > 0 } {
    lappend selections [list -to $checked_pins]
  }
  if { [llength $through_pins] > 0 } {
    lappend selections [list -through $through_pins]
  }
  return $selections
}

set clocks_with_every_cut [clock_sets]
foreach exception $::exceptions {
  lassign $exception command file line arguments
  if { $command != "set_disable_timing" } {
    continue
  }
  if { $line == "" } {
    lappend problems "$command read outside read_sdc"
    continue
  }
  set where "[shown_file $file]:[first_line $file $line]"
  if { [catch { disabled_selections $arguments } selections] } {
    lappend problems "$command at $where: $selections"
    continue
  }
  ::sta::unset_disable_timing {*}$arguments

  set endpoints {}
  set pairs {}
  foreach selection $selections {
    foreach delay {max min} {
      if { [catch { collect_paths $delay $selection 0 endpoints pairs } message] } {
        lappend problems "$command at $where: $message"
      }
    }
  }
  set changed 0
  dict for { pin clocks } [clock_sets] {
    if { ![dict exists $clocks_with_every_cut $pin] || [dict get $clocks_with_every_cut $pin] != $clocks } {
      incr changed
    }
  }

  ::sta::set_disable_timing {*}$arguments
  lappend rows [list $command "setup+hold" $where [dict size $endpoints] [dict size $pairs] [class_count $pairs inside] \
                  [shown_command $command $arguments] [marker_text $pairs] $changed]
}

# ----------------------------------------------------------------------------
# Unclocked ports
# ----------------------------------------------------------------------------

# True when the exception selects its paths by -from the port alone
proc from_port_only { arguments port } {
  set from ""
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    if { $word in $::selection_options && $word != "-from" } {
      return 0
    }
    if { $word == "-from" } {
      set from [shown_value [lindex $arguments [incr index]]]
    }
  }
  return [expr {$from == $port}]
}

foreach port $unclocked_ports {
  set bound ""
  set cut ""
  foreach exception $::exceptions {
    lassign $exception command file line arguments
    if { ![from_port_only $arguments $port] } {
      continue
    }
    if { $command == "set_max_delay" && "-ignore_clock_latency" in $arguments } {
      set bound $line
    }
    if { $command == "set_false_path" && "-setup" ni $arguments } {
      set cut $line
    }
  }
  if { $bound == "" || $cut == "" } {
    lappend problems "$port is counted as unclocked, but no set_max_delay -ignore_clock_latency\
                      and set_false_path -hold from it alone replace its checks in $mode"
  }
}

# ----------------------------------------------------------------------------
# Mode with every exception
# ----------------------------------------------------------------------------

foreach exception $::exceptions {
  lassign $exception command file line arguments
  if { $command != "set_disable_timing" && [catch { ::sta::$command {*}$arguments } message] } {
    lappend problems "$command at [shown_file $file]:$line not applied: $message"
  }
}

# Each endpoint with whether a check is made there. A set_max_delay with no
# -to also times pins that check nothing, such as antenna diode inputs.
proc timed_endpoints { delay pins } {
  set endpoints {}
  set selection [expr {$pins == "all" ? {} : [list -to $pins]}]
  foreach end [find_timing_paths -path_delay $delay {*}$selection -group_path_count 100000000 -endpoint_path_count 1] {
    set checked [expr {[clock_name [get_property $end endpoint_clock]] != ""}]
    set endpoint [get_full_name [get_property $end endpoint]]
    if { ![dict exists $endpoints $endpoint] || $checked } {
      dict set endpoints $endpoint $checked
    }
  }
  return $endpoints
}

proc unchecked_count { endpoints } {
  set count 0
  dict for { endpoint checked } $endpoints {
    incr count [expr {!$checked}]
  }
  return $count
}

set timed_max [timed_endpoints max all]
set timed_min [timed_endpoints min all]
set timed_either [dict merge $timed_max $timed_min]

# Scan flops are found as the SDC finds them, by the lib cells with an SCD pin
set scan_cells {}
foreach pin [get_lib_pins -quiet */*/SCD] {
  lappend scan_cells [get_name [get_property $pin lib_cell]]
}
# The spare flops (u_spare_*, flow/spares.tcl) are on no chain, with their
# scan data tied, and are counted apart
set scan_pins {}
set spare_flops 0
foreach cell_name [lsort -unique $scan_cells] {
  foreach instance [get_cells -quiet -filter "ref_name == $cell_name" *] {
    if { [string match u_spare_* [get_full_name $instance]] } {
      incr spare_flops
      continue
    }
    lappend scan_pins [get_pins [get_full_name $instance]/SCD]
  }
}
set scan_flops [llength $scan_pins]
if { $scan_flops == 0 } {
  lappend problems "no scan flop found"
  set scan_setup 0
  set scan_hold 0
} else {
  set scan_setup [dict size [timed_endpoints max $scan_pins]]
  set scan_hold [dict size [timed_endpoints min $scan_pins]]
}

# Each functional gate's enable ends in the clock gating checks at its GATE
# pin, which every mode must time. A group gate's enable is a constant in
# func and capture and is left out.
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] findMTerm GCLK] != "NULL"
       && ![regexp {(^|\.)u_cg_\w+_g[0-3]\.u_cell$} [$inst getName]] } {
    lappend gate_pins [get_pins [$inst getName]/GATE]
  }
}
set gates [llength $gate_pins]
set gate_setup 0
set gate_hold 0
if { $gates > 0 } {
  set gate_setup [dict size [timed_endpoints max $gate_pins]]
  set gate_hold [dict size [timed_endpoints min $gate_pins]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir $::env(EXCEPTIONS_OUT)
set record [open $::env(EXCEPTIONS_OUT)/$mode.tsv w]
puts "Database   $::env(EXCEPTIONS_DB)"
puts "Mode       $mode, slow corner, no parasitics"
puts "Read       [join [lmap name [dict get $::mode_files $mode] {shown_file $::constraints_dir/$name}] {, }]"
puts "Unclocked  [expr {[llength $unclocked_ports] > 0 ? [join $unclocked_ports {, }] : {none}}]"
set rows [lsort -dictionary -index 2 $rows]
puts [format "%-8s %-19s %-10s %-38s %9s %7s  %s" Mode Exception Checks Line Endpoints Paths "Inside one clock"]
foreach row $rows {
  lassign $row command checks where endpoints paths inside text marker changed
  puts [format "%-8s %-19s %-10s %-38s %9d %7d  %d" $mode $command $checks $where $endpoints $paths $inside]
  if { $marker != "" } {
    puts [format "%-8s   not inside: %s" "" $marker]
  }
  if { $command == "set_disable_timing" } {
    puts [format "%-8s   %d clock pins have other clocks without it" "" $changed]
  }
  puts $record [join [list exception $mode $command $checks $where $endpoints $paths $inside $text $marker] "\t"]
}

set union_max [dict size [dict get $excepted max]]
set union_min [dict size [dict get $excepted min]]
set union_either [dict size [dict merge [dict get $excepted max] [dict get $excepted min]]]
set unchecked [unchecked_count $timed_either]
puts [format "%-8s %-19s setup %d, hold %d, either %d (%d of them check nothing)" $mode "Timed endpoints" \
        [dict size $timed_max] [dict size $timed_min] [dict size $timed_either] $unchecked]
puts [format "%-8s %-19s setup %d, hold %d, either %d (path exceptions)" $mode "Excepted endpoints" \
        $union_max $union_min $union_either]
puts [format "%-8s %-19s %d scan flops, SCD checks timed: setup %d, hold %d (%d spare flops left out)" \
        $mode "Scan data" $scan_flops $scan_setup $scan_hold $spare_flops]
puts [format "%-8s %-19s %d functional gates, enables timed: setup %d, hold %d" \
        $mode "Gate enables" $gates $gate_setup $gate_hold]
puts $record [join [list timed $mode [dict size $timed_max] [dict size $timed_min] [dict size $timed_either] $unchecked] "\t"]
puts $record [join [list excepted $mode $union_max $union_min $union_either] "\t"]
puts $record [join [list scan $mode $scan_flops $scan_setup $scan_hold $spare_flops] "\t"]
puts $record [join [list unclocked $mode $unclocked_ports] "\t"]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures $problems
if { [llength $::exceptions] == 0 } {
  lappend failures "no exception read in $mode"
}
if { [dict size $timed_either] == 0 } {
  lappend failures "no timed endpoint in $mode"
}
foreach row $rows {
  lassign $row command checks where endpoints paths inside
  if { $command != "set_disable_timing" && $inside > 0 } {
    lappend failures "$command at $where covers $inside paths inside one clock"
  }
}
if { $mode == "shift" } {
  if { $scan_setup < $scan_flops || $scan_hold < $scan_flops } {
    lappend failures "SCD checks timed in shift: setup $scan_setup, hold $scan_hold of $scan_flops scan flops"
  }
} elseif { $scan_setup > 0 || $scan_hold > 0 } {
  lappend failures "SCD checks timed in $mode: setup $scan_setup, hold $scan_hold of $scan_flops scan flops"
}

if { $gate_setup < $gates || $gate_hold < $gates } {
  lappend failures "functional gate enables timed in $mode: setup $gate_setup, hold $gate_hold of $gates gates"
}

# The record ends in the verdict, so that a cut-off session leaves none
set verdict [expr {[llength $failures] > 0 ? "$title FAIL: [join $failures {; }]" : "$title PASS"}]
puts $record [join [list verdict $mode $verdict] "\t"]
close $record
puts $verdict
exit [expr {[llength $failures] > 0}]
