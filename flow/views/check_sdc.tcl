# ----------------------------------------------------------------------------
# check_sdc.tcl    Read-back of one mode's constraints by OpenSTA
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set title "SDC READ-BACK"
if { [catch { views_require {VIEWS_LIBS VIEWS_NETLIST VIEWS_SDC VIEWS_TOP} } message] } {
  views_give_up $title $message
}

if { [catch {
  views_read_libraries $::env(VIEWS_LIBS)
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_TOP)
} message] } {
  views_give_up $title $message
}
if { ![file readable $::env(VIEWS_SDC)] } {
  views_give_up $title "cannot read $::env(VIEWS_SDC)"
}

# Every object that the file names must be found
lassign [views_catch { read_sdc $::env(VIEWS_SDC) }] error warnings
if { $error != "" } {
  views_give_up $title "read_sdc: $error"
}
foreach warning [lrange $warnings 0 4] {
  puts "  $warning"
}

sta::redirect_string_begin
check_setup -verbose -generated_clocks -loops -multiple_clock -no_clock
set report [string trim [sta::redirect_string_end]]

# The spare flops (u_spare_*) are on no clock until a metal-only change
# uses them, so a warning that lists only their clock pins is expected and
# taken out; any other pin keeps the warning in
set kept {}
set spares 0
set block {}
foreach line [concat [split $report \n] {{}}] {
  if { [regexp {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $line] } {
    set block [list $line]
    continue
  }
  if { $block != {} && [regexp {^\s+(\S+)$} $line -> pin] } {
    lappend block $line
    continue
  }
  if { $block != {} } {
    set pins [lmap entry [lrange $block 1 end] {string trim $entry}]
    regexp {There are ([0-9]+) unclocked} [lindex $block 0] -> count
    set others [lsearch -all -inline -not -glob $pins u_spare_*/CLK]
    if { [llength $others] == 0 && [llength $pins] == $count } {
      set spares $count
    } else {
      lappend kept {*}$block
    }
    set block {}
  }
  if { $line != "" } {
    lappend kept $line
  }
}
set report [join $kept \n]
if { $spares > 0 } {
  puts "  $spares spare flops without a clock, as expected"
}
foreach line [lrange [split $report \n] 0 9] {
  puts "  $line"
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "SDC [file tail $::env(VIEWS_SDC)]: clocks [join $clocks {, }]"
views_verdict "SDC read without warnings" [expr {[llength $warnings] == 0}] "[llength $warnings] warnings"
views_verdict "Clocks" [expr {[llength $clocks] > 0}] [llength $clocks]
views_verdict "Clock setup" [expr {$report == ""}] \
  [expr {$report == "" ? "no unclocked register, loop or clock conflict" : [lindex [split $report \n] 0]}]
views_finish $title
