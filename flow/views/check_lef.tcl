# ----------------------------------------------------------------------------
# check_lef.tcl    Read-back of the chip abstract by OpenROAD
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set title "LEF READ-BACK"
if { [catch { views_require {VIEWS_LEFS VIEWS_LEF VIEWS_TOP VIEWS_PADS} } message] } {
  views_give_up $title $message
}

# Kit views first, the chip's last
foreach file [concat $::env(VIEWS_LEFS) [list $::env(VIEWS_LEF)]] {
  if { ![file readable $file] } {
    views_give_up $title "cannot read $file"
  }
  if { [catch { read_lef $file } message] } {
    views_give_up $title "read_lef [file tail $file]: $message"
  }
}

set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $::env(VIEWS_TOP)]
  if { $found != "NULL" } {
    set master $found
  }
}
if { $master == "NULL" } {
  views_give_up $title "no macro $::env(VIEWS_TOP) after reading [file tail $::env(VIEWS_LEF)]"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

proc area { box } {
  return [expr {double([lindex $box 2] - [lindex $box 0]) * double([lindex $box 3] - [lindex $box 1])}]
}

proc overlap { a b } {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set shapes {}
set layers {}
set bare {}
set outside 0
foreach mterm [$master getMTerms] {
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend shapes $layer $shape
      dict incr layers $layer
      incr count
      if { [$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height } {
        incr outside
      }
    }
  }
  if { $count == 0 } {
    lappend bare [$mterm getName]
  }
}
set pad_count 0
dict for {layer count} $layers {
  incr pad_count $count
}

# Bond pads are on the top metal
set top_layer ""
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    set top_layer [$layer getName]
  }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
    continue
  }
  dict lappend blocked [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every routing layer is covered exactly once, by obstructions or by pins
set die_area [expr {double($width) * double($height)}]
set uncovered {}
set covered_pins 0
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  set name [$layer getName]
  set obstructions [expr {[dict exists $blocked $name] ? [dict get $blocked $name] : {}}]
  set pins [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
  set total 0.0
  foreach box [concat $obstructions $pins] {
    set total [expr {$total + [area $box]}]
  }
  foreach pin $pins {
    foreach box $obstructions {
      if { [overlap $pin $box] } {
        incr covered_pins
      }
    }
  }
  if { abs($total - $die_area) > 1.0 } {
    lappend uncovered "$name [format %.1f [expr {100.0 * $total / $die_area}]]%"
  }
}

puts "Macro $::env(VIEWS_TOP): [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, class [$master getType]"
views_verdict "Macro class" [expr {[$master getType] == "BLOCK"}] [$master getType]
views_verdict "Bond pad pins" [expr {$pad_count == $::env(VIEWS_PADS)}] "$pad_count of $::env(VIEWS_PADS)"
views_verdict "Pin shapes on $top_layer" [expr {[dict keys $layers] == [list $top_layer]}] \
  [expr {[dict size $layers] ? [join [dict keys $layers] {, }] : "none"}]
views_verdict "Pins with a shape" [expr {[llength $bare] == 0}] \
  [string trim "[expr {[llength [$master getMTerms]] - [llength $bare]}] of [llength [$master getMTerms]] [join [lrange $bare 0 4]]"]
views_verdict "Pin shapes inside the outline" [expr {$outside == 0}] "$outside outside"
views_verdict "Pin shapes free of obstructions" [expr {$covered_pins == 0}] "$covered_pins overlaps"
views_verdict "Routing layers covered" [expr {[llength $uncovered] == 0}] \
  [expr {[llength $uncovered] ? [join $uncovered {, }] : "every layer"}]
views_finish $title
