# ----------------------------------------------------------------------------
# write_liberty.tcl    Timing model of the chip at one corner, func mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
views_require {VIEWS_DB VIEWS_CORNER VIEWS_LIBS VIEWS_SDC_FILES VIEWS_SPEF VIEWS_LIBERTY}

# One corner a session. A model written for the fast corner from a session
# with the slow corner also loaded carried slow delays.
views_read_libraries $::env(VIEWS_LIBS)
read_db $::env(VIEWS_DB)
foreach file $::env(VIEWS_SDC_FILES) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# The corner's copy of sign-off's extraction, as lorca_signoff_parasitics
# reads it
read_spef $::env(VIEWS_SPEF)

set block [ord::get_db_block]
set library [$block getName]_$::env(VIEWS_CORNER)
write_timing_model -library_name $library -cell_name [$block getName] $::env(VIEWS_LIBERTY)

# The generated clock clk_link_fwd is defined on the output link_clk, and
# the writer relates link_clk's own clock-to-output arcs to link_clk.
# OpenSTA warns on such a timing group from an output (Warning 1212) when
# it reads the model, so those groups are dropped here.
set channel [open $::env(VIEWS_LIBERTY)]
set text [read $channel]
close $channel
set outputs {}
foreach {match name} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output\s*;} $text] {
  lappend outputs $name
}
set kept {}
set group {}
set depth 0
set dropped 0
foreach line [split $text \n] {
  if { $depth == 0 && [regexp {^\s*timing\(\)\s*\{\s*$} $line] } {
    set group [list $line]
    set depth 1
    continue
  }
  if { $depth == 0 } {
    lappend kept $line
    continue
  }
  lappend group $line
  incr depth [regexp -all {\{} $line]
  incr depth -[regexp -all {\}} $line]
  if { $depth == 0 } {
    if { [regexp {related_pin\s*:\s*"([^"]+)"} [join $group \n] -> related] && $related in $outputs } {
      incr dropped
    } else {
      lappend kept {*}$group
    }
  }
}
if { $depth != 0 } {
  error "unbalanced timing group in $::env(VIEWS_LIBERTY)"
}
set text [join $kept \n]

# The writer leaves the library comment empty
set note "Written by [views_source] from [file tail $::env(VIEWS_DB)], func mode, corner $::env(VIEWS_CORNER)"
if { ![regsub -line {^(\s*comment\s*:\s*)"";} $text "\\1\"$note\";" text] } {
  error "no comment attribute in $::env(VIEWS_LIBERTY)"
}
set channel [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $channel $text
close $channel
puts "Wrote $::env(VIEWS_LIBERTY), library $library, $dropped timing groups from outputs dropped"
