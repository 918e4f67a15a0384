# ----------------------------------------------------------------------------
# write_spef.tcl    Parasitics of each corner as sign-off reads them
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. eco_common.tcl]
views_require {VIEWS_DB VIEWS_SPEF_STEM VIEWS_CORNERS LORCA_CUT_RESISTANCE LORCA_CAP_SCALE RCX_RULES}

define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
  views_require [list VIEWS_LIBS_$corner]
  foreach file $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(VIEWS_DB)

# Leaves STEM.CORNER.spef for each corner
lorca_signoff_parasitics $::env(VIEWS_SPEF_STEM) $::env(VIEWS_CORNERS) 1

# Header naming the scripts, ahead of the extractor's own
foreach corner $::env(VIEWS_CORNERS) {
  set file $::env(VIEWS_SPEF_STEM).$corner.spef
  if { ![file exists $file] || [file size $file] == 0 } {
    error "no SPEF for the corner $corner"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel "// Corner $corner, written by [views_source] with lorca_signoff_parasitics\
    (flow/eco_common.tcl) from [file tail $::env(VIEWS_DB)]"
  puts -nonewline $channel $text
  close $channel
}
puts "Wrote [join [lmap corner $::env(VIEWS_CORNERS) {file tail $::env(VIEWS_SPEF_STEM).$corner.spef}] {, }]"
