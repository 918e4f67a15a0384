# ----------------------------------------------------------------------------
# cut_gate_pin.tcl    A functional clock gate pin cut off its net
# ----------------------------------------------------------------------------

# Environment: CASE_IN (database), CASE_OUT (database written), CASE_PIN
# (CLK or SCE)

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set pin_name $::env(CASE_PIN)

set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm GCLK] != "NULL"
       && ![regexp {(^|\.)u_cg_\w+_g[0-3]\.u_cell$} [$inst getName]] } {
    lappend gates [list [$inst getName] $inst]
  }
}
if { [llength $gates] == 0 } {
  puts "no functional clock gate"
  exit 1
}
set gate [lindex [lsort -index 0 $gates] 0 1]

# The pin hangs on a net without a driver
set iterm [$gate findITerm $pin_name]
set net [odb::dbNet_create $block gate_${pin_name}_cut]
$iterm disconnect
$iterm connect $net
puts "[$gate getName]/$pin_name moved to gate_${pin_name}_cut"
write_db $::env(CASE_OUT)
