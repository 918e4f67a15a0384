# ----------------------------------------------------------------------------
# add_top_wire.tcl    A signal wire on TopMetal1, for the top layer check
# ----------------------------------------------------------------------------

# Environment: CASE_IN (database), CASE_OUT (database written)

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set net [$block findNet core_link_clk]
if { $net == "NULL" } {
  puts "no net core_link_clk"
  exit 1
}
set layer [[ord::get_db_tech] findLayer TopMetal1]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer 2000000 1200000 2010000 1202000 NONE
write_db $::env(CASE_OUT)
