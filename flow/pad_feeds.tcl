# ----------------------------------------------------------------------------
# pad_feeds.tcl    Core ring feeds from the supply pads
# ----------------------------------------------------------------------------

# The core ring is fed from the five VDD and five VSS pads and from nothing
# else. pdngen can only join the ring to every pad on the supply bus, so the
# feeds are drawn here. VDD is the outer ring. A VDD feed runs on TopMetal2
# into the TopMetal2 pin of its pad. A VSS feed lands on the TopMetal1 VSS
# bus of its pad and crosses the VDD ring on the other top layer, TopMetal1
# on the north and south sides and TopMetal2 on the west and east sides.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::core [$block getCoreArea]
set ::die [$block getDieArea]
set ::via [$tech findVia TopVia2EWNS]

set ::via_pitch 2000
set ::via_margin 1000
set clearance 3000

# TopMetal1 and TopMetal2 wider than 30 um need slits (Slt.c)
set max_width 28000

# A feed via within 0.2 um of the grid's own via array breaks TV2.a and
# TV2.b, so those positions are left out
set ::via_space 200
set ::grid_vias {}
set ::vias_dropped 0

set feeds {
  VDD sg13g2_IOPadVdd {TopMetal2 TopMetal2}
  VSS sg13g2_IOPadVss {TopMetal2 TopMetal1}
}

# Via array over the overlap of two rectangles, given as {x0 y0 x1 y1}
proc add_vias { swire box } {
  lassign $box x0 y0 x1 y1
  for {set x [expr {$x0 + $::via_margin}]} {$x <= $x1 - $::via_margin} {incr x $::via_pitch} {
    for {set y [expr {$y0 + $::via_margin}]} {$y <= $y1 - $::via_margin} {incr y $::via_pitch} {
      set cut [odb::dbSBox_create $swire $::via $x $y STRIPE]
      foreach other $::grid_vias {
        lassign $other gx0 gy0 gx1 gy1
        if { [$cut xMin] < $gx1 + $::via_space && [$cut xMax] > $gx0 - $::via_space
             && [$cut yMin] < $gy1 + $::via_space && [$cut yMax] > $gy0 - $::via_space } {
          odb::dbSBox_destroy $cut
          incr ::vias_dropped
          break
        }
      }
    }
  }
}

proc pad_side { inst } {
  set box [$inst getBBox]
  set distances [list \
    W [expr {[$box xMin] - [$::die xMin]}] E [expr {[$::die xMax] - [$box xMax]}] \
    S [expr {[$box yMin] - [$::die yMin]}] N [expr {[$::die yMax] - [$box yMax]}]]
  set side W
  set best [dict get $distances W]
  foreach {name distance} $distances {
    if { $distance < $best } {
      set side $name
      set best $distance
    }
  }
  return $side
}

# Pin depth range on a layer, measured from the outer pad edge, and its
# extent along the pad
proc pin_span { master pin_name layer_name } {
  set best {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if { [[$geometry getTechLayer] getName] != $layer_name } {
        continue
      }
      if { $best == {} || [$geometry yMax] > [lindex $best 1] } {
        set best [list [$geometry yMin] [$geometry yMax] [$geometry xMin] [$geometry xMax]]
      }
    }
  }
  return $best
}

# Rectangle from a depth range and an along range on a pad side
proc side_rect { inst side depth_lo depth_hi along_lo along_hi } {
  set box [$inst getBBox]
  switch $side {
    W { return [list [expr {[$box xMin] + $depth_lo}] $along_lo [expr {[$box xMin] + $depth_hi}] $along_hi] }
    E { return [list [expr {[$box xMax] - $depth_hi}] $along_lo [expr {[$box xMax] - $depth_lo}] $along_hi] }
    S { return [list $along_lo [expr {[$box yMin] + $depth_lo}] $along_hi [expr {[$box yMin] + $depth_hi}]] }
    N { return [list $along_lo [expr {[$box yMax] - $depth_hi}] $along_hi [expr {[$box yMax] - $depth_lo}]] }
  }
}

proc ring_box { net side layer_name } {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] != "RING" } {
        continue
      }
      if { [[$box getTechLayer] getName] != $layer_name } {
        continue
      }
      switch $side {
        W { set hit [expr {[$box xMax] <= [$::core xMin] && [$box getDY] > [$box getDX]}] }
        E { set hit [expr {[$box xMin] >= [$::core xMax] && [$box getDY] > [$box getDX]}] }
        S { set hit [expr {[$box yMax] <= [$::core yMin] && [$box getDX] > [$box getDY]}] }
        N { set hit [expr {[$box yMin] >= [$::core yMax] && [$box getDX] > [$box getDY]}] }
      }
      if { $hit } {
        return $box
      }
    }
  }
  utl::error FLW 931 "No $layer_name ring segment of [$net getName] on side $side."
}

proc overlaps { box rect } {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Longest part of an interval left free by other-net shapes on one layer
proc free_span { lo hi blocked } {
  set free [list [list $lo $hi]]
  foreach cut $blocked {
    lassign $cut cut_lo cut_hi
    set next {}
    foreach span $free {
      lassign $span span_lo span_hi
      if { $cut_hi <= $span_lo || $cut_lo >= $span_hi } {
        lappend next $span
        continue
      }
      if { $cut_lo > $span_lo } {
        lappend next [list $span_lo $cut_lo]
      }
      if { $cut_hi < $span_hi } {
        lappend next [list $cut_hi $span_hi]
      }
    }
    set free $next
  }
  set best {}
  foreach span $free {
    if { $best == {} || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0] } {
      set best $span
    }
  }
  return $best
}

foreach {net_name master_name layers} $feeds {
  set net [$block findNet $net_name]
  set ::grid_vias {}
  foreach grid [$net getSWires] {
    foreach box [$grid getWires] {
      if { [$box isVia] && ([$box xMax] < [$::core xMin] || [$box xMin] > [$::core xMax]
                            || [$box yMax] < [$::core yMin] || [$box yMin] > [$::core yMax]) } {
        lappend ::grid_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] != $master_name } {
      continue
    }
    set side [pad_side $inst]
    set vertical_side [expr {$side == "W" || $side == "E"}]
    set layer_name [lindex $layers [expr {$vertical_side ? 0 : 1}]]
    set layer [$tech findLayer $layer_name]

    # Landing on the pad: the pin on the strap layer, or else the TopMetal1 bus
    set pin [pin_span $master [string tolower $net_name] $layer_name]
    set via_at_pad 0
    if { $pin == {} || [lindex $pin 1] < [$master getHeight] - 40000 } {
      set pin [pin_span $master [string tolower $net_name] TopMetal1]
      set via_at_pad 1
    }
    lassign $pin depth_lo depth_hi pin_lo pin_hi

    # Ring segment of this net on this side; the ring layer follows the side
    set ring [ring_box $net $side [expr {$vertical_side ? "TopMetal1" : "TopMetal2"}]]

    # Strap from the pin to the far edge of the ring segment
    set box [$inst getBBox]
    switch $side {
      W { set far [expr {[$ring xMax] - [$box xMin]}] }
      E { set far [expr {[$box xMax] - [$ring xMin]}] }
      S { set far [expr {[$ring yMax] - [$box yMin]}] }
      N { set far [expr {[$box yMax] - [$ring yMin]}] }
    }

    # Along range: inside the pin, clear of other-net shapes on this layer
    set origin [expr {$vertical_side ? [$box yMin] : [$box xMin]}]
    set along_lo [expr {$origin + $pin_lo + $clearance}]
    set along_hi [expr {$origin + $pin_hi - $clearance}]
    set corridor [side_rect $inst $side $depth_lo $far $along_lo $along_hi]
    set blocked {}
    foreach other [$block getNets] {
      if { $other == $net || ![$other isSpecial] } {
        continue
      }
      foreach other_swire [$other getSWires] {
        foreach other_box [$other_swire getWires] {
          if { [$other_box isVia] || [$other_box getTechLayer] != $layer } {
            continue
          }
          if { ![overlaps $other_box $corridor] } {
            continue
          }
          if { $vertical_side } {
            lappend blocked [list [expr {[$other_box yMin] - $clearance}] [expr {[$other_box yMax] + $clearance}]]
          } else {
            lappend blocked [list [expr {[$other_box xMin] - $clearance}] [expr {[$other_box xMax] + $clearance}]]
          }
        }
      }
    }
    set span [free_span $along_lo $along_hi $blocked]
    if { $span == {} } {
      utl::error FLW 934 "No free track for the $net_name feed from [$inst getName]."
    }
    lassign $span along_lo along_hi
    set centre [expr {($along_lo + $along_hi) / 2}]
    set half [expr {min($along_hi - $along_lo, $max_width) / 2}]
    set along_lo [expr {$centre - $half}]
    set along_hi [expr {$centre + $half}]

    set strap [side_rect $inst $side $depth_lo $far $along_lo $along_hi]
    odb::dbSBox_create $swire $layer {*}$strap STRIPE

    # Vias where the strap meets a ring or bus on the other top layer
    if { $layer_name != [[$ring getTechLayer] getName] } {
      switch $side {
        W - E { add_vias $swire [list [$ring xMin] $along_lo [$ring xMax] $along_hi] }
        S - N { add_vias $swire [list $along_lo [$ring yMin] $along_hi [$ring yMax]] }
      }
    }
    if { $via_at_pad } {
      add_vias $swire [side_rect $inst $side $depth_lo $depth_hi $along_lo $along_hi]
    }

    incr count
    utl::info FLW 932 [format "%s feed from %-14s side %s on %s, %.1f um wide" \
      $net_name [$inst getName] $side $layer_name [expr {($along_hi - $along_lo) / 1000.0}]]
  }
  if { $count == 0 } {
    utl::error FLW 933 "No $master_name pad feeds the $net_name ring."
  }
}
utl::info FLW 935 "$::vias_dropped feed vias left out beside the grid's own vias."
