# ----------------------------------------------------------------------------
# check_liberty.tcl    Read-back of the chip's timing model by OpenSTA
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set title "LIBERTY READ-BACK"
if { [catch { views_require {VIEWS_LIBERTY VIEWS_TOP} } message] } {
  views_give_up $title $message
}
if { ![file readable $::env(VIEWS_LIBERTY)] } {
  views_give_up $title "cannot read $::env(VIEWS_LIBERTY)"
}

lassign [views_catch { read_liberty $::env(VIEWS_LIBERTY) }] error warnings
if { $error != "" } {
  views_give_up $title "read_liberty: $error"
}
foreach warning [lrange $warnings 0 4] {
  puts "  $warning"
}
set cells [get_lib_cells -quiet */$::env(VIEWS_TOP)]
if { [llength $cells] != 1 } {
  views_give_up $title "[llength $cells] cells named $::env(VIEWS_TOP)"
}
set cell [lindex $cells 0]

# Arcs by role, and the ports that take part in none
set roles {}
set timed {}
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
  foreach port [list [$arc_set from] [$arc_set to]] {
    if { $port != "NULL" } {
      dict set timed [get_name $port] 1
    }
  }
}
# A bus is listed besides its bits and is left out
set names [lmap port [get_lib_pins -of_objects $cell] {get_name $port}]
set ports {}
set untimed {}
foreach name $names {
  set bus 0
  foreach other $names {
    if { [string first "$name\[" $other] == 0 } {
      set bus 1
    }
  }
  if { $bus } {
    continue
  }
  lappend ports $name
  if { ![dict exists $timed $name] } {
    lappend untimed $name
  }
}

puts "Cell [get_full_name $cell]: [llength $ports] ports, [llength [$cell timing_arc_sets]] arc sets"
dict for {role count} $roles {
  puts [format "  %-24s %d" $role $count]
}
puts "  ports without arcs: [join $untimed { }]"
views_verdict "Liberty read without warnings" [expr {[llength $warnings] == 0}] "[llength $warnings] warnings"
views_verdict "Ports" [expr {[llength $ports] > 0}] [llength $ports]
views_verdict "Setup and hold checks" [expr {[dict exists $roles setup] && [dict exists $roles hold]}] \
  "[expr {[dict exists $roles setup] ? [dict get $roles setup] : 0}] setup,\
   [expr {[dict exists $roles hold] ? [dict get $roles hold] : 0}] hold"
views_verdict "Clock-to-output arcs" [dict exists $roles "Reg Clk to Q"] \
  [expr {[dict exists $roles "Reg Clk to Q"] ? [dict get $roles "Reg Clk to Q"] : 0}]
views_finish $title
