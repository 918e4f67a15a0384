// ----------------------------------------------------------------------------
// lint.vlt    Verilator waivers for the chip lint
// ----------------------------------------------------------------------------

`verilator_config

// The SRAM simulation models come from the PDK and are not project code
lint_off -file "*/sg13g2_sram/verilog/*"

// The replay and port buffer SRAMs are written on port A and read on port B
// only, so the wrappers leave A_DOUT open
lint_off -rule PINCONNECTEMPTY -file "*/lorca_sram_2p_256x*.sv" -match "*A_DOUT*"

// Assertions stop checking while their unit is in reset. disable iff reads
// the asynchronous reset on the clock, which no synthesized logic does.
lint_off -rule SYNCASYNCNET -file "*" -match "*disable iff*"

