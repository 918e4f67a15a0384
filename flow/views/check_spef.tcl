# ----------------------------------------------------------------------------
# check_spef.tcl    Read-back of one corner's SPEF by OpenSTA
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set title "SPEF READ-BACK"
if { [catch { views_require {VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF VIEWS_TOP} } message] } {
  views_give_up $title $message
}

if { [catch {
  views_read_libraries $::env(VIEWS_LIBS)
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_TOP)
} message] } {
  views_give_up $title $message
}
if { ![file readable $::env(VIEWS_SPEF)] } {
  views_give_up $title "cannot read $::env(VIEWS_SPEF)"
}
lassign [views_catch { read_spef $::env(VIEWS_SPEF) }] error warnings
if { $error != "" } {
  views_give_up $title "read_spef: $error"
}
foreach warning [lrange $warnings 0 4] {
  puts "  $warning"
}

set channel [open $::env(VIEWS_SPEF)]
set text [read $channel]
close $channel
set sections [regexp -all -line {^\*D_NET } $text]
regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $text -> cap_unit
unset text

# ----------------------------------------------------------------------------
# Drivers without parasitics
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set section ""
set expected {}
set listed {}
set unparsed {}
foreach line [split $report \n] {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
    set section unannotated
    dict set expected $section $count
    dict set listed $section {}
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    set section partial
    dict set expected $section $count
    dict set listed $section {}
  } elseif { [string trim $line] == "" } {
    continue
  } elseif { $section != "" && [regexp {^ (\S+)$} $line -> name] } {
    dict lappend listed $section $name
  } else {
    lappend unparsed $line
  }
}
foreach section {unannotated partial} {
  if { ![dict exists $expected $section] ||
       [llength [dict get $listed $section]] != [dict get $expected $section] } {
    lappend unparsed "count of $section drivers"
  }
}

# The report prints instance names escaped as in SDC, and bus bits as the
# search takes them; a pin name with brackets of its own is tried escaped
proc find_driver { name } {
  set slash [string last / $name]
  if { $slash < 0 } {
    set port [get_ports -quiet $name]
    return [expr {[llength $port] == 1 ? [list port $port] : {}}]
  }
  set escaped [string range $name 0 $slash][string map {[ \\[ ] \\]} [string range $name [expr {$slash + 1}] end]]
  foreach pattern [list $name $escaped] {
    set pin [get_pins -quiet $pattern]
    if { [llength $pin] == 1 } {
      return [list pin $pin]
    }
  }
  return {}
}

# A bond pad sits on its pad cell's pad pin, so the net from the port to
# that pin has no wire and extraction writes no section for it. Outputs
# left open (dummy clock loads, unused SRAM read ports) drive no net.
proc pad_side { pin } {
  set cell [get_cells -quiet -of_objects $pin]
  return [expr {[llength $cell] == 1 && [string match sg13g2_IOPad* [get_property $cell ref_name]]
                && [get_property $pin lib_pin_name] == "pad"}]
}

set open_outputs 0
set pad_nets 0
set missing {}
set unresolved {}
foreach name [expr {[dict exists $listed unannotated] ? [dict get $listed unannotated] : {}}] {
  lassign [find_driver $name] kind driver
  if { $kind == "" } {
    lappend unresolved $name
    continue
  }
  if { $kind == "port" } {
    set net [get_nets -quiet [get_full_name $driver]]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  # An open pin's net comes back as NULL
  if { [llength $net] != 1 || $net == "NULL" } {
    incr open_outputs
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if { $kind == "pin" && [llength $pins] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0 } {
    incr open_outputs
    continue
  }
  set pad_only [expr {[llength $pins] > 0}]
  foreach pin $pins {
    if { ![pad_side $pin] } {
      set pad_only 0
    }
  }
  if { $pad_only } {
    incr pad_nets
  } else {
    lappend missing $name
  }
}

puts "SPEF [file tail $::env(VIEWS_SPEF)]: $sections net sections, capacitance unit [expr {[info exists cap_unit] ? "$cap_unit pF" : "missing"}]"
puts "Unannotated drivers: [expr {[dict exists $expected unannotated] ? [dict get $expected unannotated] : "?"}],\
  $open_outputs open outputs, $pad_nets pad nets without wire"
foreach name [lrange $missing 0 9] {
  puts "  no parasitics on the net of $name"
}
views_verdict "SPEF read without warnings" [expr {[llength $warnings] == 0 && $sections > 0}] \
  "$sections sections, [llength $warnings] warnings"
views_verdict "Annotation report parsed" [expr {[llength $unparsed] == 0}] \
  [expr {[llength $unparsed] ? [lindex $unparsed 0] : "[llength [split $report \n]] lines"}]
views_verdict "Nets left unannotated" [expr {[llength $missing] == 0 && [llength $unresolved] == 0}] \
  "[llength $missing] nets, [llength $unresolved] drivers not found"
views_verdict "Partially annotated drivers" \
  [expr {[dict exists $expected partial] && [dict get $expected partial] == 0}] \
  [expr {[dict exists $expected partial] ? [dict get $expected partial] : "?"}]

# The corner's capacitance scale, where the corner is named
if { [info exists ::env(VIEWS_CORNER)] && $::env(VIEWS_CORNER) != "" } {
  set scale ""
  if { [info exists ::env(LORCA_CAP_SCALE)] && [dict exists $::env(LORCA_CAP_SCALE) $::env(VIEWS_CORNER)] } {
    set scale [dict get $::env(LORCA_CAP_SCALE) $::env(VIEWS_CORNER)]
  }
  views_verdict "Capacitance unit, $::env(VIEWS_CORNER)" [expr {[info exists cap_unit] && $scale != "" && $cap_unit == $scale}] \
    "[expr {[info exists cap_unit] ? $cap_unit : "none"}] pF against [expr {$scale == "" ? "no scale" : "$scale pF"}]"
}
views_finish $title
