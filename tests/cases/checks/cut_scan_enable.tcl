# ----------------------------------------------------------------------------
# cut_scan_enable.tcl    Scan flops cut off the scan_en tree
# ----------------------------------------------------------------------------

# Environment: CASE_IN (database), CASE_OUT (database written),
# CASE_COUNT (flops cut, default 100)

set count 100
if { [info exists ::env(CASE_COUNT)] } {
  set count $::env(CASE_COUNT)
}

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCE] != "NULL" && [$master findMTerm SCD] != "NULL" } {
    lappend pins [list [$inst getName] [$inst findITerm SCE]]
  }
}
set pins [lrange [lsort -index 0 $pins] 0 [expr {$count - 1}]]
if { [llength $pins] < $count } {
  puts "only [llength $pins] scan flops"
  exit 1
}

# The cut pins hang on a net without a driver
set net [odb::dbNet_create $block scan_en_cut]
foreach pin $pins {
  set iterm [lindex $pin 1]
  $iterm disconnect
  $iterm connect $net
}
puts "[llength $pins] SCE pins moved to scan_en_cut"
write_db $::env(CASE_OUT)
