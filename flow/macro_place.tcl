# ----------------------------------------------------------------------------
# macro_place.tcl    SRAM placement from the data flow
# ----------------------------------------------------------------------------

# Every SRAM has its pins on Metal2 along the bottom edge in R0, so R0 turns
# the pin edge south and MX turns it north. Rotated orientations are never
# used. Macro corners snap to the site and row grid, so the cut rows beside
# each macro keep whole sites.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

set site_width 0.48
set row_height 3.78

# Routing channel between macros, and the wider channel that a pin edge faces.
# The pin channel holds the read data flops beyond the 40 um halos.
set channel 60.0
set pin_channel 160.0
set link_column 100.0

proc snap { value origin step } {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Rows snap upward, so that no channel ends up narrower than planned
proc snap_up { value origin step } {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc pad_centre { pattern axis } {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      set box [$inst getBBox]
      if { $axis == "x" } {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      } else {
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 920 "No pads match $pattern."
  }
  return [ord::dbu_to_microns [expr {round($sum / $count)}]]
}

proc find_macro { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 921 "No macro matches $pattern."
}

proc put_macro { inst x y orient } {
  set x [snap $x $::core_llx $::site_width]
  set y [snap_up $y $::core_lly $::row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 922 [format "%-36s %-4s %9.2f %9.2f" [$inst getName] $orient $x $y]
  return $y
}

# ----------------------------------------------------------------------------
# North band, port buffers 3 to 5
# ----------------------------------------------------------------------------

# A row along the north edge, each buffer under its own pads, pin edge south
# toward the framer
set north_y [expr {$core_ury - [[[find_macro u_core.u_port3.u_sram.u_macro] getMaster] getHeight] / 1000.0}]
set north_y [expr {$core_lly + floor(($north_y - $core_lly) / $row_height) * $row_height}]
set next_x $core_llx
set north_row {}
foreach port {3 4 5} {
  set inst [find_macro u_core.u_port$port.u_sram.u_macro]
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set x [expr {[pad_centre u_pad_p${port}_* x] - $width / 2}]
  set x [expr {max($x, $next_x)}]
  lappend north_row $inst $x $width
  set next_x [expr {$x + $width + $channel}]
}

# The last buffer ends a halo and a flop band short of the east edge. The
# port 5 XOFF pad stands over the core's north-east corner, and its flop
# must sit under it rather than below the buffer and its halo.
set flop_band 40.0
set north_end [expr {$core_urx - [lindex $::env(MACRO_PLACE_HALO) 0] - $flop_band}]
set east_limit $north_end
set placed {}
foreach {width x inst} [lreverse $north_row] {
  set x [expr {min($x, $east_limit - $width)}]
  set placed [linsert $placed 0 $inst $x]
  set east_limit [expr {$x - $channel}]
}
foreach {inst x} $placed {
  put_macro $inst $x $north_y R0
}

# ----------------------------------------------------------------------------
# West band, port buffers 0 to 2
# ----------------------------------------------------------------------------

# Stacked on the west edge, pin edge south. Each pin channel is centred on
# its pads, so capture and XOFF flops sit at the pads and the write logic
# along the pin edge. The top buffer stays a pin channel below the north row.
set west_top [expr {$north_y - $pin_channel}]
set floor_y $core_lly
foreach port {0 1 2} {
  set inst [find_macro u_core.u_port$port.u_sram.u_macro]
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  set y [expr {[pad_centre u_pad_p${port}_* y] + $pin_channel / 2}]
  set y [expr {min($y, $west_top - $height)}]
  set y [expr {max($y, $floor_y)}]
  set y [put_macro $inst $core_llx $y R0]
  set floor_y [expr {$y + $height + $pin_channel}]
}

# ----------------------------------------------------------------------------
# East band, replay buffer
# ----------------------------------------------------------------------------

# Two pairs facing each other across a logic channel, one above the other,
# centred on the east edge. A column toward the pads is left for the link
# output registers.
set replay {}
foreach bank {0 1 2 3} {
  lappend replay [find_macro u_core.u_replay.u_sram$bank.u_macro]
}
set height [expr {[[[lindex $replay 0] getMaster] getHeight] / 1000.0}]
set width [expr {[[[lindex $replay 0] getMaster] getWidth] / 1000.0}]
set stack [expr {4 * $height + 2 * $pin_channel + $channel}]
set east_x [expr {$core_urx - $link_column - $width}]
set y [expr {($core_lly + $core_ury - $stack) / 2}]
foreach {lower upper} $replay {
  set y [put_macro $lower $east_x $y MX]
  set y [expr {$y + $height + $pin_channel}]
  set y [put_macro $upper $east_x $y R0]
  set y [expr {$y + $height + $channel}]
}
