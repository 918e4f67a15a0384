# ----------------------------------------------------------------------------
# lorca_llr_func.sdc    Functional mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# clk_core, clk_link and the forwarded clock
# ============================================================================

create_clock -name clk_core -period 7.142 [get_ports clk_core]

# Divide by two, defined on the root mux output rather than on the divider
# flop, because the tree builder cannot start a clock at a flop output
create_generated_clock -name clk_link -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_core.u_clock_reset.u_mux_link.u_cell/X]

# link_clk comes from a flop on falling clk_core edges that samples the
# inverted divider, so it rises at the fourth clk_core edge after a clk_link
# rise (10.71 ns) and falls at the sixth
create_generated_clock -name clk_link_fwd -source [get_ports clk_core] -edges {4 6 8} \
  [get_ports link_clk]

set_clock_uncertainty -setup 0.2  [get_clocks {clk_core clk_link clk_link_fwd}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_link clk_link_fwd}]

# ============================================================================
# clk_fe
# ============================================================================

create_clock -name clk_fe -period 25.0 [get_ports clk_fe]

set_clock_uncertainty -setup 0.75 [get_clocks clk_fe]
set_clock_uncertainty -hold  0.05 [get_clocks clk_fe]

# ============================================================================
# clk_spi
# ============================================================================

create_clock -name clk_spi -period 100.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.75 [get_clocks clk_spi]
set_clock_uncertainty -hold  0.05 [get_clocks clk_spi]

# ============================================================================
# Mode
# ============================================================================

# Function: the root muxes take the functional clocks and every group gate
# is open
set_case_analysis 0 [get_ports test_mode]
# Function: no shift phases
set_case_analysis 0 [get_ports scan_en]
# Function: cut the test clock input of each root mux as well. check_setup
# counts clocks through arcs that case analysis has disabled, and would see
# clk_core at every clk_fe, clk_spi and clk_link flop.
set_disable_timing -from A1 -to X [get_cells u_core.u_clock_reset.u_mux_*.u_cell]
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
# Front-end ports, clk_fe at the pins
# ============================================================================

set_input_delay  -clock clk_fe -max 16.25 [get_ports {p*_data* p*_frame}]
set_input_delay  -clock clk_fe -min 2.0   [get_ports {p*_data* p*_frame}]

set_output_delay -clock clk_fe -max 16.25 [get_ports p*_xoff]
set_output_delay -clock clk_fe -min 0.0   [get_ports p*_xoff]

# ============================================================================
# Ack input, clk_fe at the pins
# ============================================================================

set_input_delay  -clock clk_fe -max 11.0 [get_ports ack_*]
set_input_delay  -clock clk_fe -min 0.0  [get_ports ack_*]

# ============================================================================
# Link output, against the forwarded clock at link_clk
# ============================================================================

set_output_delay -clock clk_link_fwd -max 6.4  [get_ports {link_data* link_frame}]
set_output_delay -clock clk_link_fwd -min -1.0 [get_ports {link_data* link_frame}]

# link_clk carries clk_link_fwd, against which the link data are checked.
# The zero delay only marks the port as constrained; the port is a clock
# source, so no data path ends there.
set_output_delay -clock clk_core 0.0 [get_ports link_clk]

# ============================================================================
# SPI, clk_spi at the pins
# ============================================================================

set_input_delay  -clock clk_spi -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock clk_spi -min 0.0  [get_ports {spi_mosi spi_cs_n}]

# MISO leaves on the falling edge, so 10 ns remain for the pads and the tree
set_output_delay -clock clk_spi -max 40.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0  [get_ports spi_miso]

# ============================================================================
# Chip reset
# ============================================================================

# rst_n has no clock. The zero delay only marks the port as driven, and the
# bound below replaces every check from it.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]

# rst_n is asynchronous. It reaches the reset synchronizers, released on
# their own clocks, and the configuration registers, released while spi_sck
# is idle. Bounded to one clk_core period.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
# No removal check: every release is synchronized or made with spi_sck idle
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Asynchronous crossings
# ============================================================================

# clk_core, clk_fe and clk_spi are unrelated. Every crossing ends in a
# synchronizer or in a word held until a synchronized flag, and keeps a
# bound of one period of the faster clock so that Gray pointer bits stay
# within one sample of each other.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks {clk_core clk_link}] -to [get_clocks clk_fe]
# Same bound, front end to core
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks {clk_core clk_link}]
# Same bound, core to configuration
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks {clk_core clk_link}] -to [get_clocks clk_spi]
# Same bound, configuration to core
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks {clk_core clk_link}]
# One clk_fe period, front end to configuration
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_spi]
# One clk_fe period, configuration to front end
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_fe]

# Hold across unrelated clocks has no meaning, and the synchronizers take
# any arrival
set_false_path -hold -from [get_clocks {clk_core clk_link}] -to [get_clocks {clk_fe clk_spi}]
# Hold, front end to core and configuration
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks {clk_core clk_link clk_spi}]
# Hold, configuration to core and front end
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks {clk_core clk_link clk_fe}]

# ============================================================================
# Clock slew
# ============================================================================

# 0.6 ns on clock paths at every corner, pad pins included (plan, section 6)
set_max_transition -clock_path 0.6 [all_clocks]
