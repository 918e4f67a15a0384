# ----------------------------------------------------------------------------
# write_lef.tcl    Abstract of the chip with its bond pads as pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
views_require {VIEWS_DB VIEWS_LEF}

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns { value } {
  return [format "%.3f" [expr {double($value) / $::dbu}]]
}

proc lef_rectangle { box } {
  return "RECT [microns [lindex $box 0]] [microns [lindex $box 1]] [microns [lindex $box 2]] [microns [lindex $box 3]] ;"
}

# Rectangles that cover the die outside the given boxes, from vertical
# slabs whose equal free spans are merged along x
proc free_rectangles { die boxes } {
  lassign $die left bottom right top
  set edges [list $left $right]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set open {}
  set rectangles {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set spans {}
    foreach box [lsort -integer -index 1 $boxes] {
      if { [lindex $box 0] <= $x0 && [lindex $box 2] >= $x1 } {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set free {}
    set y $bottom
    foreach span $spans {
      if { [lindex $span 0] > $y } {
        lappend free [list $y [lindex $span 0]]
      }
      set y [expr {max($y, [lindex $span 1])}]
    }
    if { $y < $top } {
      lappend free [list $y $top]
    }
    set next {}
    foreach span $free {
      if { [dict exists $open $span] } {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $x0
      }
    }
    dict for {span start} $open {
      if { ![dict exists $next $span] } {
        lappend rectangles [list $start [lindex $span 0] $x0 [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rectangles [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return $rectangles
}

# ----------------------------------------------------------------------------
# Bond pads and port shapes
# ----------------------------------------------------------------------------

set pads {}
foreach inst [$block getInsts] {
  if { [string match bondpad* [[$inst getMaster] getName]] } {
    lappend pads $inst
  }
}
if { [llength $pads] == 0 } {
  error "no bond pad instance in $::env(VIEWS_DB)"
}

# Every port shape must lie on a bond pad of its own net, and every bond
# pad must carry exactly one port shape
set used {}
set pins {}
set pad_shapes {}
set bterms {}
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}
foreach name [lsort [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  set ports {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set found ""
      foreach pad $pads {
        set bbox [$pad getBBox]
        if { [$box xMin] >= [$bbox xMin] && [$box xMax] <= [$bbox xMax] &&
             [$box yMin] >= [$bbox yMin] && [$box yMax] <= [$bbox yMax] } {
          foreach iterm [$pad getITerms] {
            if { [$iterm getNet] == [$bterm getNet] } {
              set found [$pad getName]
            }
          }
        }
      }
      if { $found == "" } {
        error "port [$bterm getName] has a shape at [microns [lindex $shape 0]] [microns [lindex $shape 1]] on no bond pad of its net"
      }
      if { [dict exists $used $found] } {
        error "bond pad $found carries the ports [dict get $used $found] and [$bterm getName]"
      }
      dict set used $found [$bterm getName]
      set layer [[$box getTechLayer] getName]
      dict lappend pad_shapes $layer $shape
      lappend ports [list $layer $shape]
    }
  }
  if { [llength $ports] == 0 } {
    error "port [$bterm getName] has no shape"
  }
  lappend pins [list $bterm $ports]
}
if { [dict size $used] != [llength $pads] } {
  error "[dict size $used] of [llength $pads] bond pads carry a port"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every routing layer is blocked over the whole die, except the bond pads
# on their own layer, so that a pin shape is never covered by an
# obstruction of its layer
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set lef [open $::env(VIEWS_LEF) w]
puts $lef "# [$block getName] abstract, written by [views_source] from [file tail $::env(VIEWS_DB)]"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  ORIGIN [microns [expr {-[$die xMin]}]] [microns [expr {-[$die yMin]}]] ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
foreach pin $pins {
  lassign $pin bterm ports
  set use [$bterm getSigType]
  if { $use ni {SIGNAL ANALOG POWER GROUND CLOCK} } {
    set use SIGNAL
  }
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  foreach port $ports {
    lassign $port layer shape
    puts $lef "    PORT"
    puts $lef "      LAYER $layer ;"
    puts $lef "        [lef_rectangle $shape]"
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
}
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  set name [$layer getName]
  puts $lef "    LAYER $name ;"
  if { [dict exists $pad_shapes $name] } {
    set rectangles [free_rectangles $outline [dict get $pad_shapes $name]]
  } else {
    set rectangles [list $outline]
  }
  foreach box $rectangles {
    puts $lef "      [lef_rectangle $box]"
  }
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "Wrote $::env(VIEWS_LEF): [llength $pins] pins on [llength $pads] bond pads"
