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

#
# The parasitics are estimated from placement first, so that a net that
# the repairs change or make is timed with an estimated wire rather than
# with none, and the SPEF then replaces the estimate on every net that it
# holds (on run dev20's final database the worst setup slack read
# 0.099 ns by the estimate alone and 0.199 ns with the SPEF read after it,
# as with the SPEF alone). In run dev20, without the estimate, the setup
# repair's 0.210 ns fell to 0.011 ns once its nets were routed.
proc ::lorca_signoff_parasitics_apart { stem corners } {
  estimate_parasitics -placement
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
