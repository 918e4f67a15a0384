# ----------------------------------------------------------------------------
# eco_common.tcl    Procedures shared by the repairs on routed databases
# ----------------------------------------------------------------------------

# Sourced by hold_eco.tcl (route stage and ECO stage), eco.tcl,
# hold_paths.tcl and timer_correlation.tcl. Every name is global, since
# the flow sources hook scripts inside a procedure.

# ----------------------------------------------------------------------------
# Pins and wires
# ----------------------------------------------------------------------------

# A pin of the flat database by its timer name. Found in the database, since
# a timer pattern reads the brackets of a name such as g_publish_sync[6] as
# a character class; the database keeps some flat names with escaped
# brackets. Returns NULL where no such pin exists.
proc ::eco_find_iterm { name } {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if { $inst == "NULL" } {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# The output pads' outside pins, the bond pads and the ports, which carry
# the board's 10 pF. Sign-off holds them to the pads' own tables, and no
# repair of the flow touches their nets.
proc ::lorca_pad_side_pin { name } {
  return [expr {[string first / $name] < 0 || [string match IO_BOND_* $name]
                || [regexp {^u_pad_[^/]*/pad$} $name]}]
}

# The design-wide slew and load limits of the constraints read so far, as
# {slew cap}; an empty value where none is set
proc ::lorca_design_limits { } {
  set stream [file tempfile written .sdc]
  close $stream
  write_sdc -no_timestamp $written
  set stream [open $written]
  set text [read $stream]
  close $stream
  file delete $written
  set limits {}
  foreach command {set_max_transition set_max_capacitance} {
    if { [regexp -line "^$command\\s+(\\S+)\\s+\\\[current_design\\\]\\s*\$" $text -> value] } {
      lappend limits $value
    } else {
      lappend limits {}
    }
  }
  return $limits
}

# Every instance's place and master, to find later what changed
proc ::eco_snapshot { } {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# The signal nets of every instance that is new, moved or resized since the
# snapshot, with the nets given
proc ::eco_changed_nets { before { nets {} } } {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] &&
         [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# The wires of each net are removed, so that the incremental routing routes
# it again; returns the number of nets
proc ::eco_unroute { nets } {
  set nets [lsort -unique $nets]
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $nets]
}

# Filler cells out before an edit, by master name. Decap cells are of the
# same LEF class, so remove_fillers would take them as well.
proc ::lorca_remove_fill { } {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] in {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  utl::info FLW 997 "$removed filler cells removed."
  return $removed
}

# Detailed routing with the settings in ::all_args (the route stage's, or
# eco.tcl's), then antenna repair and routing again while check_antennas
# finds violations, at most MAX_REPAIR_ANTENNAS_ITER_DRT times
proc ::eco_route_and_repair_antennas { } {
  detailed_route {*}$::all_args
  set rounds 0
  while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$::all_args
    incr rounds
  }
}

# Stops the session when the hold timing of hold_eco.tcl (its endpoints
# under the margin, each with {corner slack} entries) found any endpoint
proc ::lorca_hold_check { label misses } {
  set margin $::env(LORCA_HOLD_MARGIN)
  if { [dict size $misses] == 0 } {
    utl::info FLW 914 "$label: every endpoint holds the margin of $margin ns."
    return
  }
  # Each endpoint with its least slack over the modes and corners
  set listed {}
  dict for {endpoint entries} $misses {
    lassign [lindex [lsort -real -index 1 $entries] 0] corner slack
    lappend listed [format "%s %.4f ns at the %s corner" $endpoint $slack $corner]
  }
  utl::error FLW 913 "$label: [dict size $misses] endpoints under the margin of $margin ns:\
    [join $listed {, }]."
}

# ----------------------------------------------------------------------------
# Parasitics as sign-off reads them
# ----------------------------------------------------------------------------

# Sign-off extracts once with the kit's OpenRCX rules and the via
# resistances of LORCA_CUT_RESISTANCE, and reads the result at each corner
# with the capacitance unit scaled by LORCA_CAP_SCALE (its 'corners,
# parasitics' rule: slow with maximum RC, fast with minimum, about 11% from
# nominal). The flow reads the same, so that its slack is sign-off's.
# Each corner's copy ($stem.CORNER.spef) is read with -corner where the
# session has several, and kept only when asked.
proc ::lorca_signoff_parasitics { stem corners { keep 0 } } {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::env(LORCA_CUT_RESISTANCE) {
    set cut [$tech findLayer $layer]
    if { $cut == "NULL" } {
      utl::error FLW 960 "No cut layer $layer for its resistance."
    }
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  set file [open $stem.spef]
  set text [read $file]
  close $file
  foreach corner $corners {
    if { ![dict exists $::env(LORCA_CAP_SCALE) $corner] } {
      utl::error FLW 961 "No capacitance scale for the corner $corner."
    }
    set scaled [regsub -line {^\*C_UNIT\s+1\s+PF\s*$} $text \
      "*C_UNIT [dict get $::env(LORCA_CAP_SCALE) $corner] PF"]
    if { $scaled == $text && [dict get $::env(LORCA_CAP_SCALE) $corner] != 1 } {
      utl::error FLW 962 "The SPEF from extraction has no '*C_UNIT 1 PF' line to scale."
    }
    set file [open $stem.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    if { [llength $corners] > 1 } {
      read_spef -corner $corner $stem.$corner.spef
    } else {
      read_spef $stem.$corner.spef
    }
    if { !$keep } {
      file delete $stem.$corner.spef
    }
  }
  file delete $stem.spef
}
