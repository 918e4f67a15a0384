# ----------------------------------------------------------------------------
# common.tcl    Shared procedures of the view scripts
# ----------------------------------------------------------------------------

set ::views_failures 0

proc views_require { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
      error "$name is not set"
    }
  }
}

proc views_read_libraries { files } {
  if { [llength $files] == 0 } {
    error "no Liberty files given"
  }
  foreach file $files {
    if { ![file readable $file] } {
      error "cannot read $file"
    }
    read_liberty $file
  }
}

# The committed script that wrote a view, for its header
proc views_source { } {
  return "flow/views/[file tail [info script]]"
}

# ----------------------------------------------------------------------------
# Read-back verdicts
# ----------------------------------------------------------------------------

proc views_verdict { name passed figure } {
  puts [format "%-36s %-4s %s" $name [expr {$passed ? "pass" : "FAIL"}] $figure]
  if { !$passed } {
    incr ::views_failures
  }
}

proc views_give_up { title message } {
  puts "$title FAIL: $message"
  exit 1
}

proc views_finish { title } {
  if { $::views_failures > 0 } {
    puts "$title FAIL: $::views_failures items missed"
    exit 1
  }
  puts "$title PASS"
  exit 0
}

# Runs a script in the caller's scope with the timer's messages caught, and
# returns its Tcl error (empty when none) and the warnings it printed
proc views_catch { script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  set warnings {}
  foreach line [split $text \n] {
    if { [regexp {^(Warning|Error)} $line] } {
      lappend warnings $line
    }
  }
  return [list [expr {$failed ? $message : ""}] $warnings]
}
