# ----------------------------------------------------------------------------
# pdn.tcl    Core ring, top-metal grid and SRAM grids
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

# pdngen would join the ring to every pad on the supply bus, so the ring is
# fed by pad_feeds.tcl from the supply pads alone. VDD must be the outer ring.
# The north and south segments are TopMetal2 lines 10 um wide that run
# side by side along the whole core edge, so they stand 5 um apart: the
# kit's TopMetal2 rule TM2.bR asks 5.0 um beside a line wider than 5 um
# over a parallel run of more than 50 um. TopMetal1 has no such rule, and
# its segments keep the same spacing so that the ring stays square. The
# ring then spans 27 um from the core edge, and its outer edge lies 3.4 um
# (west and east) and 4.5 um (north and south) inside the pads.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths {10.0 10.0} -spacings {5.0 5.0} -core_offsets {2.0 2.0} \
  -starts_with GROUND

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The stock grid never reaches the SRAM supply pins, which run upright on
# Metal4. Metal5 straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -grid_over_boundary \
  -cells {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
