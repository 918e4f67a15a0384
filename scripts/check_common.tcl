# ----------------------------------------------------------------------------
# check_common.tcl    Shared setup for the timing and power checks
# ----------------------------------------------------------------------------

set ::check_failures 0
set ::check_root [file normalize [file join [file dirname [info script]] ..]]
set ::constraints_dir $::check_root/constraints
if { [info exists ::env(CHECK_CONSTRAINTS)] && $::env(CHECK_CONSTRAINTS) != "" } {
  set ::constraints_dir [file normalize $::env(CHECK_CONSTRAINTS)]
}

proc verdict { name passed figure } {
  puts [format "%-40s %-4s %s" $name [expr {$passed ? "pass" : "FAIL"}] $figure]
  if { !$passed } {
    incr ::check_failures
  }
}

# Ends the run. A check that could not be made counts as a failure.
proc finish { title } {
  if { $::check_failures > 0 } {
    puts "$title FAIL: $::check_failures items missed or not measured"
    exit 1
  }
  puts "$title PASS"
  exit 0
}

proc give_up { title message } {
  puts "$title FAIL: $message"
  exit 1
}

proc require_env { title names } {
  foreach name $names {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      give_up $title "$name is not set"
    }
  }
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Cell, pad and SRAM views of each corner, as the sign-off configuration
# names them
set ::corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set ::sram_names {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# One corner per session, because several corners in one session mix the
# latencies of generated clocks
proc load_corner { title corner } {
  if { ![dict exists $::corner_views $corner] } {
    give_up $title "unknown corner $corner"
  }
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set ::check_corner $corner
  lassign [dict get $::corner_views $corner] cells pads srams
  set files [list $kit/sg13g2_stdcell/lib/$cells.lib $kit/sg13g2_io/lib/$pads.lib]
  foreach name $::sram_names {
    lappend files $kit/sg13g2_sram/lib/${name}_$srams.lib
  }
  foreach file $files {
    if { ![file readable $file] } {
      give_up $title "cannot read $file"
    }
    read_liberty $file
  }
}

proc load_database { title path } {
  if { ![file readable $path] } {
    give_up $title "cannot read $path"
  }
  if { [catch { read_db $path } message] } {
    give_up $title $message
  }
  if { [ord::get_db_block] == "NULL" } {
    give_up $title "$path holds no block"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Clock tree synthesis names its buffers clkbuf_*. Without them every clock
# arrival is an ideal net's and means nothing.
proc require_clock_tree { title } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf_* [$inst getName]] } {
      return
    }
  }
  give_up $title "the database has no clock tree"
}

proc routed_nets { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] != "NULL" } {
      incr count
    }
  }
  return $count
}

# A given SPEF is read as it stands. A routed database is extracted as
# sign-off extracts it (lorca_signoff_parasitics in the flow's
# eco_common.tcl) and read with the capacitance scale of the session's
# corner. Each session extracts afresh, so no copy can outlive a change of
# the database, the rules or the scales. Anything earlier is estimated from
# placement with the platform's wire RC, at no corner scale.
proc load_parasitics { title } {
  if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
    if { ![file readable $::env(CHECK_SPEF)] } {
      give_up $title "cannot read $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    return "SPEF [file tail $::env(CHECK_SPEF)] as given"
  }
  if { [routed_nets] > 0 } {
    require_env $title {LORCA_CUT_RESISTANCE LORCA_CAP_SCALE RCX_RULES}
    if { ![file readable $::env(RCX_RULES)] } {
      give_up $title "cannot read $::env(RCX_RULES)"
    }
    if { ![dict exists $::env(LORCA_CAP_SCALE) $::check_corner] } {
      give_up $title "LORCA_CAP_SCALE has no scale for $::check_corner"
    }
    set directory $::check_root/build/checks/parasitics
    if { [info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) != "" } {
      set directory [file normalize $::env(CHECK_PARASITICS)]
    }
    file mkdir $directory
    set stem $directory/[file rootname [file tail $::env(CHECK_DB)]]_[pid]
    source $::check_root/flow/eco_common.tcl
    if { [catch { lorca_signoff_parasitics $stem [list $::check_corner] } message] } {
      give_up $title "sign-off extraction: $message"
    }
    return "sign-off extraction, capacitance x[dict get $::env(LORCA_CAP_SCALE) $::check_corner]"
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  return "estimated from placement"
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

set ::mode_files {
  func    {lorca_llr_common.sdc lorca_llr_func.sdc}
  shift   {lorca_llr_common.sdc lorca_llr_shift.sdc}
  capture {lorca_llr_common.sdc lorca_llr_capture.sdc}
}

proc load_mode { title mode } {
  if { ![dict exists $::mode_files $mode] } {
    give_up $title "unknown mode $mode"
  }
  foreach name [dict get $::mode_files $mode] {
    set file $::constraints_dir/$name
    if { ![file readable $file] } {
      give_up $title "cannot read $file"
    }
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
}
