# ----------------------------------------------------------------------------
# cut_supply_pin.tcl    One cell's VDD pin taken off its net
# ----------------------------------------------------------------------------

# Environment: CASE_IN (database), CASE_OUT (database written)

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set inst [$block findInst u_core.u_cg_spi_g3.u_cell]
if { $inst == "NULL" } {
  puts "no cell u_core.u_cg_spi_g3.u_cell"
  exit 1
}
$inst setDoNotTouch 0
[$inst findITerm VDD] disconnect
write_db $::env(CASE_OUT)
