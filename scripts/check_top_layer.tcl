# ----------------------------------------------------------------------------
# check_top_layer.tcl    Signal wiring on Metal1 to Metal5 only
# ----------------------------------------------------------------------------

# The requirements route signals on Metal1 to Metal5 and keep TopMetal1 and
# TopMetal2 for the grid. The sign-off routing check also counts a port's
# pin, and every signal port of this chip is a bond pad on TopMetal2, so
# this check stands in for it: no signal net has a wire, via or special
# wire above the top routing layer, and every signal port shape above it
# lies inside a bond pad that the net reaches.
#
# Environment: CHECK_DB (database), CHECK_TOP_LAYER (default Metal5).

source [file join [file dirname [info script]] check_common.tcl]
set title "TOP LAYER"
require_env $title {CHECK_DB}
set top_name Metal5
if { [info exists ::env(CHECK_TOP_LAYER)] && $::env(CHECK_TOP_LAYER) != "" } {
  set top_name $::env(CHECK_TOP_LAYER)
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [$tech findLayer $top_name]
if { $top == "NULL" } {
  give_up $title "no layer $top_name"
}
set top_level [$top getRoutingLevel]
set dbu [$block getDbUnitsPerMicron]

proc above { layer } {
  if { $layer == "NULL" } {
    return 0
  }
  if { [$layer getType] == "CUT" } {
    set layer [$layer getUpperLayer]
  }
  return [expr {[$layer getRoutingLevel] > $::top_level}]
}

proc where { x y } {
  return [format "(%.1f, %.1f) um" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set signal_nets 0
set wire_misses {}
set port_shapes 0
set port_misses {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_nets

  # Routed wires and vias
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set x 0
    set y 0
    set layer NULL
    while { 1 } {
      set opcode [$decoder next]
      if { $opcode == $odb::dbWireDecoder_END_DECODE } {
        break
      }
      if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
        set layer [$decoder getLayer]
      } elseif { $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
        lassign [$decoder getPoint] x y
      } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif { $opcode == $odb::dbWireDecoder_VIA } {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        continue
      }
      if { [above $layer] } {
        lappend wire_misses "[$net getName] on [$layer getName] at [where $x $y]"
        break
      }
    }
  }

  # Special wires
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? [[$box getTechVia] getTopLayer] : [$box getTechLayer]}]
      if { [above $layer] } {
        lappend wire_misses "[$net getName] special wire on [$layer getName] at [where [$box xMin] [$box yMin]]"
        break
      }
    }
  }

  # Port shapes above the top layer lie inside a bond pad on the same net
  set pads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match bondpad* [[$inst getMaster] getName]] } {
      lappend pads [$inst getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { ![above [$box getTechLayer]] } {
          continue
        }
        incr port_shapes
        set inside 0
        foreach pad $pads {
          if { [$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] &&
               [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax] } {
            set inside 1
          }
        }
        if { !$inside } {
          lappend port_misses "[$bterm getName] on [[$box getTechLayer] getName] at [where [$box xMin] [$box yMin]]"
        }
      }
    }
  }
}

foreach miss [lrange $wire_misses 0 9] {
  puts "  wire above $top_name: $miss"
}
foreach miss [lrange $port_misses 0 9] {
  puts "  port shape outside a bond pad: $miss"
}
verdict "Signal nets read" [expr {$signal_nets > 0}] "$signal_nets"
verdict "Signal wiring above $top_name" [expr {[llength $wire_misses] == 0}] \
  "[llength $wire_misses] nets"
verdict "Port shapes above $top_name" [expr {[llength $port_misses] == 0}] \
  "$port_shapes shapes, [llength $port_misses] outside a bond pad of their net"
finish $title
