# ----------------------------------------------------------------------------
# write_sdc.tcl    Constraints of one mode as applied to the final netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
views_require {VIEWS_DB VIEWS_MODE VIEWS_LIBS VIEWS_SDC_FILES VIEWS_SDC}

views_read_libraries $::env(VIEWS_LIBS)
read_db $::env(VIEWS_DB)
foreach file $::env(VIEWS_SDC_FILES) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_SDC)

# The writer names lib cells by the library of the corner loaded here
# (sg13g2_stdcell_typ_1p20V_25C/sg13g2_sdfrbp_1). The library is replaced
# by a wildcard, so that the cuts on scan flops hold at every corner.
set channel [open $::env(VIEWS_SDC)]
set text [read $channel]
close $channel
foreach library [get_libs *] {
  set name [get_name $library]
  set text [string map [list "\{$name/" "\{*/" " $name/" " */"] $text]
}
set channel [open $::env(VIEWS_SDC) w]
puts $channel "# $::env(VIEWS_MODE) mode, written by [views_source] from [file tail $::env(VIEWS_DB)]"
puts -nonewline $channel $text
close $channel
puts "Wrote $::env(VIEWS_SDC)"
