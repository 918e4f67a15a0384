# ----------------------------------------------------------------------------
# make_bad_database.tcl    Damaged copy of a stitched database
# ----------------------------------------------------------------------------

read_db $::env(CASE_IN)
set block [ord::get_db_block]

switch $::env(CASE_KIND) {
  macro_r180 {
    # One SRAM turned to R180 in place
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation $x $y
        set turned [$inst getBBox]
        $inst setLocation [expr {2 * $x - [$turned xMin]}] [expr {2 * $y - [$turned yMin]}]
        $inst setPlacementStatus FIRM
        puts "turned [$inst getName] to R180 in place"
        break
      }
    }
  }
  copy_moved {
    # One link select copy taken to the middle of the core
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
      if { [regexp {^u_core\.u_link_tx\.send_high_group\\\[} [$inst getName]] } {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
        puts "moved [$inst getName] to the middle of the core"
        break
      }
    }
  }
  chain_broken {
    # One scan flop taken out of its chain
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] == "sg13g2_sdfrbpq_1" && [[$inst findITerm SCD] getNet] != "NULL" } {
        [$inst findITerm SCD] disconnect
        puts "cut the scan input of [$inst getName]"
        break
      }
    }
  }
}

write_db $::env(CASE_OUT)
