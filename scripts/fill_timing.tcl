# ----------------------------------------------------------------------------
# fill_timing.tcl    Setup and hold with the metal fill
# ----------------------------------------------------------------------------

# Usage: FILL_DB=6_final.odb FILL_SHAPES=6_final_fill.txt FILL_OUT=folder
#        SLOW_LIBS=.. TYP_LIBS=.. FAST_LIBS=.. LORCA_CUT_RESISTANCE=..
#        LORCA_CAP_SCALE=.. RCX_RULES=.. [FILL_CONSTRAINTS=folder]
#        [FILL_MODES=..] [FILL_THREADS=4] openroad -exit fill_timing.tcl
#
# The extraction reads the database, and the fill is laid in the GDS, so
# sign-off times the chip without it. Here the database is extracted twice,
# once as sign-off does and once with every fill shape of FILL_SHAPES drawn
# as VSS metal. A grounded shape draws at least the charge of a floating
# one, so the second extraction bounds the load that the fill adds. Each
# mode and corner is then timed with the plain parasitics for early paths
# and the filled ones for late paths: setup sees the fill on launch clocks
# and data, hold on capture clocks, and neither sees it where it would add
# slack.

set script [file normalize [info script]]
set root [file normalize [file join [file dirname $script] ..]]

proc fail { message } {
  puts $message
  puts "FILL TIMING FAIL"
  exit 1
}

proc text_of { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

foreach name {FILL_DB FILL_OUT LORCA_CUT_RESISTANCE LORCA_CAP_SCALE RCX_RULES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
set out $::env(FILL_OUT)
set role [expr {[info exists ::env(FILL_ROLE)] ? $::env(FILL_ROLE) : "all"}]

# ----------------------------------------------------------------------------
# Extraction, plain and with the fill as VSS metal
# ----------------------------------------------------------------------------

if { $role == "plain" || $role == "filled" } {
  read_db $::env(FILL_DB)
  set tech [ord::get_db_tech]
  if { $role == "filled" } {
    set vss [[ord::get_db_block] findNet VSS]
    set swire [odb::dbSWire_create $vss ROUTED]
    set stream [open $::env(FILL_SHAPES)]
    set count 0
    set layers {}
    while { [gets $stream line] >= 0 } {
      if { [llength $line] != 5 || [string match #* $line] } {
        continue
      }
      lassign $line name x0 y0 x1 y1
      if { ![dict exists $layers $name] } {
        set layer [$tech findLayer $name]
        if { $layer == "NULL" } {
          fail "No layer $name for the fill."
        }
        dict set layers $name $layer
      }
      odb::dbSBox_create $swire [dict get $layers $name] $x0 $y0 $x1 $y1 STRIPE
      incr count
    }
    close $stream
    puts "FILL SHAPES $count"
  }
  # Extracted as lorca_signoff_parasitics (flow/eco_common.tcl) does it;
  # each corner scales the capacitance in its own session
  dict for {layer ohms} $::env(LORCA_CUT_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$role.spef
  exit 0
}

# ----------------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------------

proc worst { check } {
  set paths [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1]
  if { [llength $paths] == 0 } {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

if { $role == "time" } {
  set mode $::env(FILL_MODE)
  set corner $::env(FILL_CORNER)
  foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FILL_DB)
  set constraints $root/constraints
  if { [info exists ::env(FILL_CONSTRAINTS)] && $::env(FILL_CONSTRAINTS) != "" } {
    set constraints $::env(FILL_CONSTRAINTS)
  }
  read_sdc $constraints/lorca_llr_common.sdc
  read_sdc $constraints/lorca_llr_$mode.sdc
  set_propagated_clock [all_clocks]

  # Capacitance scaled to the corner as sign-off scales it
  set scale [dict get $::env(LORCA_CAP_SCALE) $corner]
  foreach step {plain filled} {
    set stream [open $out/$step.spef]
    set text [read $stream]
    close $stream
    if { ![regsub -line {^\*C_UNIT\s+1\s+PF\s*$} $text "*C_UNIT $scale PF" text] } {
      fail "The SPEF from extraction has no '*C_UNIT 1 PF' line to scale."
    }
    set stream [open $out/$step.${mode}_$corner.spef w]
    puts -nonewline $stream $text
    close $stream
  }

  read_spef -min $out/plain.${mode}_$corner.spef
  read_spef -max $out/plain.${mode}_$corner.spef
  set plain [list [worst max] [worst min]]
  read_spef -max $out/filled.${mode}_$corner.spef
  set filled [list [worst max] [worst min]]
  file delete $out/plain.${mode}_$corner.spef $out/filled.${mode}_$corner.spef

  foreach kind {setup hold} before $plain after $filled {
    if { $before == {} || $after == {} } {
      fail "No $kind path in $mode at $corner."
    }
    puts [format "FILL RESULT %-7s %-4s %-5s %8.4f %8.4f %s" $mode $corner $kind \
      [lindex $before 0] [lindex $after 0] [lindex $after 1]]
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Every mode and corner
# ----------------------------------------------------------------------------

if { ![info exists ::env(FILL_SHAPES)] || ![file readable $::env(FILL_SHAPES)] } {
  fail "FILL_SHAPES is not set or not readable."
}
file mkdir $out
set threads [expr {[info exists ::env(FILL_THREADS)] ? $::env(FILL_THREADS) : 4}]
set openroad [list openroad -exit -no_init -no_splash -threads $threads]

foreach step {plain filled} {
  set ::env(FILL_ROLE) $step
  if { [catch { exec {*}$openroad $script > $out/extract_$step.log 2>@1 }] } {
    fail "The $step extraction failed, see $out/extract_$step.log"
  }
}

set shapes 0
regexp {FILL SHAPES (\d+)} [text_of $out/extract_filled.log] -> shapes

set modes [expr {[info exists ::env(FILL_MODES)] ? $::env(FILL_MODES) : "func shift capture"}]
set results {}
foreach corner [dict keys $::env(LORCA_CAP_SCALE)] {
  set variable [string toupper $corner]_LIBS
  if { ![info exists ::env($variable)] } {
    fail "$variable is not set."
  }
  foreach mode $modes {
    set ::env(FILL_ROLE) time
    set ::env(FILL_MODE) $mode
    set ::env(FILL_CORNER) $corner
    set ::env(FILL_LIBS) $::env($variable)
    set log $out/time_${mode}_$corner.log
    catch { exec {*}$openroad $script > $log 2>@1 }
    set found [regexp -all -inline -line {^FILL RESULT .*$} [text_of $log]]
    if { [llength $found] != 2 } {
      fail "No result for $mode at $corner, see $log"
    }
    lappend results {*}$found
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Fill shapes drawn as VSS metal: $shapes"
puts [format "%-7s %-6s %-5s %12s %12s %9s  %s" Mode Corner Check "Without fill" "With fill" Change "Worst endpoint with fill"]
set negative 0
foreach line $results {
  regexp {^FILL RESULT (\S+) +(\S+) +(\S+) +(\S+) +(\S+) (.*)$} $line -> mode corner kind before after endpoint
  puts [format "%-7s %-6s %-5s %12.4f %12.4f %9.4f  %s" $mode $corner $kind $before $after \
    [expr {$after - $before}] $endpoint]
  if { $after < 0 } {
    incr negative
  }
}
if { $negative > 0 } {
  puts "$negative checks with negative slack once the fill is counted"
  puts "FILL TIMING FAIL"
  exit 1
}
puts "FILL TIMING PASS"
