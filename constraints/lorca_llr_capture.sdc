# ----------------------------------------------------------------------------
# lorca_llr_capture.sdc    Scan capture mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# clk_test
# ============================================================================

# Through the root muxes and the open group gates, clk_test reaches every
# flop, and all capture on the same edge
create_clock -name clk_test -period 20.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.6  [get_clocks clk_test]
set_clock_uncertainty -hold  0.05 [get_clocks clk_test]

# ============================================================================
# Mode
# ============================================================================

# Capture: every root mux takes the test clock
set_case_analysis 1 [get_ports test_mode]
# Capture: every group gate is open
set_case_analysis 0 [get_ports scan_en]
# Scan data inputs are deselected while scan_en is 0. OpenSTA does not apply
# the Liberty's SCE condition to the SCD setup and hold checks, so those
# checks are cut here; shift mode times them. The cut takes every scan flop
# that the loaded libraries offer (each lib cell with an SCD pin), so a
# resized or swapped scan flop keeps it.
set lorca_scan_flop_cells {}
foreach lorca_scd_pin [get_lib_pins -quiet */*/SCD] {
  lappend lorca_scan_flop_cells [get_property $lorca_scd_pin lib_cell]
}
if { [llength $lorca_scan_flop_cells] == 0 } {
  error "no lib cell with an SCD pin is loaded: the scan data cut would be empty"
}
set_disable_timing -from CLK -to SCD $lorca_scan_flop_cells

# ============================================================================
# Tester ports, clk_test at the pins
# ============================================================================

# The tester drives inputs 4 to 6 ns after each test clock edge and strobes
# outputs at the next edge
set_input_delay  -clock clk_test -max 6.0 [get_ports {p*_data* p*_frame ack_* spi_cs_n spi_mosi}]
set_input_delay  -clock clk_test -min 4.0 [get_ports {p*_data* p*_frame ack_* spi_cs_n spi_mosi}]

# clk_fe and spi_sck are not used in test mode and are held by the tester
set_input_delay  -clock clk_test 5.0 [get_ports {clk_fe spi_sck}]

set_output_delay -clock clk_test -max 0.0 [all_outputs]
set_output_delay -clock clk_test -min 0.0 [all_outputs]

# ============================================================================
# Chip reset
# ============================================================================

# The tester changes rst_n with the test clock stopped, 4 to 6 ns after the
# last edge and at least 14 ns before the next, which is a 4 to 6 ns input
# delay on the 20 ns test clock. Through the test bypass rst_n reaches
# every reset pin, so its removal is timed from the last edge and its
# recovery to the next.
set_input_delay -clock clk_test -min 4.0 [get_ports rst_n]
set_input_delay -clock clk_test -max 6.0 [get_ports rst_n]

# ============================================================================
# Clock slew
# ============================================================================

# 0.6 ns on clock paths at every corner, pad pins included (plan, section 6)
set_max_transition -clock_path 0.6 [all_clocks]
