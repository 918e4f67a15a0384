# ----------------------------------------------------------------------------
# clock_shapes.tcl    Clock net wires for the metal fill keep-out
# ----------------------------------------------------------------------------

# Usage: CLOCK_DB=6_final.odb CLOCK_SHAPES=clock_shapes.txt
#        openroad -exit -no_init clock_shapes.tcl

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Every clock net from its pad to the register and SRAM pins. The bond pad
# nets connect by abutment and have no wire.
set stream [open $::env(CLOCK_SHAPES) w]
puts $stream "# layer x0 y0 x1 y1 in database units"
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set nets 0
set count 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  incr nets
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { ![$shape isVia] } {
        puts $stream "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr count
        continue
      }

      # Via pads, placed about the via's origin
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
          continue
        }
        puts $stream "[$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}]\
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
        incr count
      }
    }
  }
}
close $stream
puts "Clock nets $nets, $count wire and via shapes in $::env(CLOCK_SHAPES)"
