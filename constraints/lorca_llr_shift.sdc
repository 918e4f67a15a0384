# ----------------------------------------------------------------------------
# lorca_llr_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# clk_test and the shift group clocks
# ============================================================================

create_clock -name clk_test -period 20.0 [get_ports clk_core]

# Group 0 gates (u_cg_<unit>_g0) pass test clock edges 4k, so their clock
# rises at 0 ns of each 80 ns shift cycle
create_generated_clock -name clk_shift0 -source [get_ports clk_core] -master_clock clk_test \
  -edges {1 2 9} [get_pins *u_cg_*_g0.u_cell/GCLK]
# Group 1 gates pass edges 4k + 1, rising at 20 ns
create_generated_clock -name clk_shift1 -source [get_ports clk_core] -master_clock clk_test \
  -edges {3 4 11} [get_pins *u_cg_*_g1.u_cell/GCLK]
# Group 2 gates pass edges 4k + 2, rising at 40 ns
create_generated_clock -name clk_shift2 -source [get_ports clk_core] -master_clock clk_test \
  -edges {5 6 13} [get_pins *u_cg_*_g2.u_cell/GCLK]
# Group 3 gates pass edges 4k + 3, rising at 60 ns
create_generated_clock -name clk_shift3 -source [get_ports clk_core] -master_clock clk_test \
  -edges {7 8 15} [get_pins *u_cg_*_g3.u_cell/GCLK]

set_clock_uncertainty -setup 0.6  [get_clocks {clk_test clk_shift*}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_test clk_shift*}]

# ============================================================================
# Mode
# ============================================================================

# Shift: every root mux takes the test clock
set_case_analysis 1 [get_ports test_mode]
# Shift: the group gates follow the phase counter
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Tester ports, clk_test at the pins
# ============================================================================

# The tester drives inputs 4 to 6 ns after each test clock edge and strobes
# outputs at the next edge. Scan enters on p0_data[0] to p5_data[0],
# ack_data[0] and ack_data[1] and leaves on link_data[0] to link_data[7].
set_input_delay  -clock clk_test -max 6.0 [get_ports {p*_data* p*_frame ack_* spi_cs_n spi_mosi}]
set_input_delay  -clock clk_test -min 4.0 [get_ports {p*_data* p*_frame ack_* spi_cs_n spi_mosi}]

# clk_fe and spi_sck are not used in test mode and are held by the tester
set_input_delay  -clock clk_test 5.0 [get_ports {clk_fe spi_sck}]

set_output_delay -clock clk_test -max 0.0 [all_outputs]
set_output_delay -clock clk_test -min 0.0 [all_outputs]

# ============================================================================
# Chip reset
# ============================================================================

# rst_n has no clock. The zero delay only marks the port as driven, and the
# bound below replaces every check from it.
set_input_delay -clock clk_test 0.0 [get_ports rst_n]

# rst_n is asynchronous and held high in shift. Through the test bypass it
# reaches every reset pin, bounded to one test clock period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# No removal check: rst_n stays high through the whole shift
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Clock slew
# ============================================================================

# 0.6 ns on clock paths at every corner, pad pins included (plan, section 6)
set_max_transition -clock_path 0.6 [all_clocks]
