# ----------------------------------------------------------------------------
# layer_rc.tcl    Wire estimates fitted to sign-off's extraction
# ----------------------------------------------------------------------------

# Read in place of the platform's setRC.tcl (LAYER_PARASITICS_FILE). The
# values were fitted by layer_rc_fit.py to sign-off's extraction of
# release 2.0's routed database at the slow corner (run rel20, base
# variant), and are held here at nominal capacitance. Each corner's
# capacitance is scaled by LORCA_CAP_SCALE, as sign-off scales its SPEF,
# while resistance is the same at every corner.
#
# The global-route estimate counts Metal2 pin access that the router does
# not lay (1.6 times the routed Metal2 on rel20) and a third more via
# cuts, so Metal2's capacitance and the via resistance sit below the
# routed wire's own (0.140 fF/um and 20 ohm at nominal).

# ============================================================================
# Values, ohm and fF per um at nominal capacitance
# ============================================================================

# Global-route estimate, per layer. No signal wire is laid on Metal1,
# which takes the extraction rules' resistance and Metal2's capacitance.
set ::lorca_layer_rc {
  Metal1   0.688  0.1296
  Metal2   0.472  0.1296
  Metal3   0.450  0.1337
  Metal4   0.449  0.1314
  Metal5   0.488  0.1246
}
set ::lorca_via_ohms {
  Via1     15.8
  Via2     15.8
  Via3     15.8
  Via4     15.8
  TopVia1  4.0
  TopVia2  2.2
}

# Placement estimate, per um of Steiner length, vias included
set ::lorca_wire_rc {
  signal   1.730  0.1536
  clock    1.670  0.1429
}

# ============================================================================
# Setting
# ============================================================================

# A session with one unnamed corner takes the slow corner's capacitance,
# since every such session of the flow repairs setup at that corner
proc ::lorca_set_wire_estimates { } {
  set scenes [sta::scenes]
  foreach scene $scenes {
    set name [expr {[dict exists $::env(LORCA_CAP_SCALE) $scene] ? $scene : "slow"}]
    set scale [dict get $::env(LORCA_CAP_SCALE) $name]
    set corner [expr {[llength $scenes] > 1 ? [list -corner $scene] : {}}]

    # The timer's units are kohm and pF
    foreach {layer ohms farads} $::lorca_layer_rc {
      set_layer_rc -layer $layer -resistance [expr {$ohms * 1e-3}] \
        -capacitance [expr {$farads * $scale * 1e-3}] {*}$corner
    }
    foreach {via ohms} $::lorca_via_ohms {
      set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}] {*}$corner
    }
    foreach {kind ohms farads} $::lorca_wire_rc {
      set_wire_rc -$kind -resistance [expr {$ohms * 1e-3}] \
        -capacitance [expr {$farads * $scale * 1e-3}] {*}$corner
    }
  }
}
::lorca_set_wire_estimates
