# ----------------------------------------------------------------------------
# extract_apart.tcl    Sign-off extraction of a database copy
# ----------------------------------------------------------------------------

# Run by lorca_signoff_parasitics_apart (eco_extract.tcl); the corners'
# SPEF files are kept for the session that called it
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LORCA_EXTRACT_ODB)
lorca_signoff_parasitics $::env(LORCA_EXTRACT_STEM) $::env(LORCA_EXTRACT_CORNERS) 1
