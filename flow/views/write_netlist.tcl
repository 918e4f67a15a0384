# ----------------------------------------------------------------------------
# write_netlist.tcl    Final netlist with and without supply connections
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
views_require {VIEWS_DB VIEWS_NETLIST VIEWS_NETLIST_PG}

read_db $::env(VIEWS_DB)

# Fill, pad fillers, corners and bond pads are left out of the logical
# netlist and kept in the one with supplies. Antenna diodes stay in both,
# since the SPEF connects them.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER PAD_SPACER COVER} } {
      lappend spacers [$master getName]
    }
  }
}

write_verilog -remove_cells $spacers $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_PG)

# Header naming the script, ahead of the writer's own
foreach file [list $::env(VIEWS_NETLIST) $::env(VIEWS_NETLIST_PG)] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel "// Written by [views_source] from [file tail $::env(VIEWS_DB)]"
  puts -nonewline $channel $text
  close $channel
}
puts "Wrote $::env(VIEWS_NETLIST) and $::env(VIEWS_NETLIST_PG), [llength $spacers] masters left out of the first"
