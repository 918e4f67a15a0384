# ----------------------------------------------------------------------------
# eco_extract.tcl    Sign-off parasitics for a session that routes
# ----------------------------------------------------------------------------

# Extraction rewrites the routed wires in the database, and the detailed
# router then stopped on 50 of them with DRT-1010 (non-orthogonal wire) at
# the SRAM pins (run clean1's ECO; an extraction without the via
# resistances did the same). A session that routes afterwards therefore
# has its database extracted by a separate OpenROAD process from a copy,
# and reads the SPEF files back.
set ::eco_extract_script [file join [file dirname [file normalize [info script]]] extract_apart.tcl]

proc ::lorca_signoff_parasitics_apart { stem corners } {
  write_db $stem.odb
  set ::env(LORCA_EXTRACT_ODB) $stem.odb
  set ::env(LORCA_EXTRACT_STEM) $stem
  set ::env(LORCA_EXTRACT_CORNERS) $corners
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_extract_script >@ stdout 2>@ stderr
  file delete $stem.odb
  foreach corner $corners {
    if { ![file exists $stem.$corner.spef] } {
      utl::error FLW 966 "No SPEF $stem.$corner.spef from the extraction."
    }
    if { [llength $corners] > 1 } {
      read_spef -corner $corner $stem.$corner.spef
    } else {
      read_spef $stem.$corner.spef
    }
    file delete $stem.$corner.spef
  }
}
