# ----------------------------------------------------------------------------
# check_shift_groups.tcl    Shift group sizes and edge separation
# ----------------------------------------------------------------------------

# Usage: CHECK_DB=db.odb CHECK_CORNER=slow|typ|fast [CHECK_SPEF=file]
#        [CHECK_SEPARATION_LIMIT=ns] openroad -exit check_shift_groups.tcl
# A routed database also needs LORCA_CUT_RESISTANCE, LORCA_CAP_SCALE and
# RCX_RULES, which checks.mk takes from the flow's settings.

source [file join [file dirname [info script]] check_common.tcl]

set title "SHIFT GROUPS"
set max_share        30.0
set group_step       20.0
set separation_limit 15.0
if { [info exists ::env(CHECK_SEPARATION_LIMIT)] } {
  set separation_limit $::env(CHECK_SEPARATION_LIMIT)
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

require_env $title {CHECK_DB CHECK_CORNER PDK_ROOT FLOW_HOME}
set corner $::env(CHECK_CORNER)
load_corner $title $corner
load_database $title $::env(CHECK_DB)
require_clock_tree $title
set parasitics [load_parasitics $title]
load_mode $title shift

puts "Database   $::env(CHECK_DB)"
puts "Corner     $corner, parasitics $parasitics, SDC derates applied"

# ----------------------------------------------------------------------------
# Groups by clock gate
# ----------------------------------------------------------------------------

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc group_gate { inst } {
  return [regexp {(^|\.)u_cg_\w+_g[0-3]\.u_cell$} [$inst getName]]
}

# Back from a clock pin through buffers, inverters, delay cells and
# functional gates to the first other cell, counting inversions and the
# functional gates passed
proc trace_clock { iterm } {
  set inversions 0
  set functional {}
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return [list NULL $inversions $functional]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName] -> kind] } {
      if { $kind == "inv" } {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if { [$master findMTerm GCLK] != "NULL" && ![group_gate $inst] } {
      lappend functional $inst
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    return [list $inst $inversions $functional]
  }
  return [list NULL $inversions $functional]
}

set flop_group {}
set falling {}
set ungrouped {}
set functional_gates {}
set gated_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ni $scan_masters } {
    continue
  }

  # Spare flops have their clock tied and stand outside the chains
  if { [string match u_spare_* [$inst getName]] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  lassign [trace_clock [$inst findITerm CLK]] gate inversions functional
  if { $gate == "NULL" || ![regexp {(^|\.)u_cg_\w+_g([0-3])\.u_cell$} [$gate getName] -> _ group] } {
    lappend ungrouped $name
    continue
  }
  dict set flop_group $name $group
  if { $inversions % 2 } {
    dict set falling $name $group
  }
  foreach functional_gate $functional {
    dict set functional_gates [$functional_gate getName] 1
  }
  if { [llength $functional] > 0 } {
    incr gated_flops
  }
}

set total [expr {[dict size $flop_group] + [llength $ungrouped]}]
verdict "Scan flops found" [expr {$total > 0}] "$total"
verdict "Scan flops behind a group gate" [expr {[llength $ungrouped] == 0}] \
  [string trimright "[llength $ungrouped] without [join [lrange $ungrouped 0 2] {, }]"]
puts [format "Functional gates: %d, with %d scan flops behind them" [dict size $functional_gates] $gated_flops]

# scan_en holds every functional gate open in shift, so that its flops take
# every edge of their group clock
set shut {}
foreach name [dict keys $functional_gates] {
  set pin [get_pins -quiet $name/SCE]
  if { $pin == "" || [sta::pin_sim_logic_value $pin] != 1 } {
    lappend shut $name
  }
}
verdict "Functional gates open in shift" [expr {[llength $shut] == 0}] \
  [string trimright "[expr {[dict size $functional_gates] - [llength $shut]}] of [dict size $functional_gates] with SCE at 1 [join [lrange $shut 0 1] {, }]"]
if { $total == 0 } {
  finish $title
}

foreach group {0 1 2 3} {
  set count 0
  dict for {name flop_group_number} $flop_group {
    if { $flop_group_number == $group } {
      incr count
    }
  }
  set share [expr {100.0 * $count / $total}]
  verdict "Group $group size" [expr {$share <= $max_share}] \
    [format "%5d flops, %4.1f%% of %d, limit %.0f%%" $count $share $total $max_share]
}

# ----------------------------------------------------------------------------
# Arrivals of the group clocks
# ----------------------------------------------------------------------------

# The group clocks rise 0, 20, 40 and 60 ns into the shift cycle, so each
# arrival less its group's edge is the insertion from the clk_core pad.
# Falling-edge flops sample 10 ns after their group edge by design and are
# listed apart.
set early {}
set late {}
set mismatched {}
set unread 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if { ![dict exists $flop_group $name] || [dict exists $falling $name] } {
    continue
  }
  set group [dict get $flop_group $name]
  set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if { $clock_names != [list clk_shift$group] } {
    lappend mismatched "$name ($clock_names)"
    continue
  }
  set edge [expr {$group * $group_step}]
  set latest [get_property $pin arrival_max_rise]
  set earliest [get_property $pin arrival_min_rise]
  if { $latest == "" || $earliest == "" || abs($latest) > 1.0e20 || abs($earliest) > 1.0e20 } {
    incr unread
    continue
  }
  dict lappend late $group [list [expr {$latest - $edge}] $name]
  dict lappend early $group [list [expr {$earliest - $edge}] $name]
}

verdict "Flops on their group clock" [expr {[llength $mismatched] == 0}] \
  [string trimright "[llength $mismatched] on another clock [join [lrange $mismatched 0 1] {, }]"]
verdict "Group clock arrivals read" [expr {$unread == 0}] "$unread flops without an arrival"
puts [format "Falling-edge flops, not in the separation: %d" [dict size $falling]]

set spans {}
foreach group {0 1 2 3} {
  if { ![dict exists $late $group] } {
    verdict "Group $group insertion" 0 "no arrivals"
    continue
  }
  set latest [lindex [lsort -real -decreasing -index 0 [dict get $late $group]] 0]
  set earliest [lindex [lsort -real -index 0 [dict get $early $group]] 0]
  dict set spans $group [list [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]
  puts [format "Group %d insertion   %6.3f to %6.3f ns, spread %5.3f ns, latest at %s" $group \
    [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $latest 1]]
}

# ----------------------------------------------------------------------------
# Edge separation
# ----------------------------------------------------------------------------

# Group 3 is followed by group 0 of the next shift cycle
foreach {group next} {0 1  1 2  2 3  3 0} {
  if { ![dict exists $spans $group] || ![dict exists $spans $next] } {
    verdict "Separation, group $group to $next" 0 "not measured"
    continue
  }
  lassign [dict get $spans $group] - latest - latest_name
  lassign [dict get $spans $next] earliest - earliest_name -
  set separation [expr {$group_step + $earliest - $latest}]
  verdict "Separation, group $group to $next" [expr {$separation >= $separation_limit}] \
    [format "%.3f ns, limit %.1f, %s against %s" $separation $separation_limit $latest_name $earliest_name]
}

finish $title
