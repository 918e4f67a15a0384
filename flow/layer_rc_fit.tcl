# ----------------------------------------------------------------------------
# layer_rc_fit.tcl    Estimated wire lengths of a routed database
# ----------------------------------------------------------------------------

# Writes, for LORCA_FIT_ODB, SPEF files whose capacitance is the estimated
# length of each net in mm: the placement estimate (placement.spef), the
# global-route estimate on each layer alone (grt_Metal2.spef and so on)
# and the global route's via cuts in thousands (grt_vias.spef). Read by
# layer_rc_fit.py beside the database's extraction.

source $::env(SCRIPTS_DIR)/load.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LORCA_FIT_ODB)
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_common.sdc
read_sdc $::env(LORCA_CONSTRAINTS)/lorca_llr_func.sdc
set_propagated_clock [all_clocks]

set out $::env(LORCA_FIT_DIR)
file mkdir $out
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cuts {Via1 Via2 Via3 Via4 TopVia1 TopVia2}

# 1e-3 per um gives values in mm. A layer that must not count gets a
# value that vanishes rather than zero, which the estimate refuses.
set unit 1e-3
set none 1e-12

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set_wire_rc -signal -resistance $unit -capacitance $unit
set_wire_rc -clock -resistance $unit -capacitance $unit
estimate_parasitics -placement -spef_file $out/placement.spef

# ----------------------------------------------------------------------------
# Global route, one layer at a time
# ----------------------------------------------------------------------------

foreach cut $cuts {
  set_layer_rc -via $cut -resistance 0
}
foreach counted {Metal1 Metal2 Metal3 Metal4 Metal5} {
  foreach metal $metals {
    set value [expr {$metal == $counted ? $unit : $none}]
    set_layer_rc -layer $metal -resistance $value -capacitance $value
  }
  estimate_parasitics -global_routing -spef_file $out/grt_$counted.spef
}

# Via cuts as 1 kohm each
foreach metal $metals {
  set_layer_rc -layer $metal -resistance $none -capacitance $none
}
foreach cut {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $cut -resistance 1.0
}
estimate_parasitics -global_routing -spef_file $out/grt_vias.spef
utl::info FLW 902 "Estimated lengths written to $out."
