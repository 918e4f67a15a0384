# ----------------------------------------------------------------------------
# check_netlist.tcl    Read-back of a final netlist by OpenROAD
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set title "NETLIST READ-BACK"
if { [catch { views_require {VIEWS_LEFS VIEWS_NETLIST VIEWS_TOP} } message] } {
  views_give_up $title $message
}
set supplies [expr {[info exists ::env(VIEWS_SUPPLIES)] && $::env(VIEWS_SUPPLIES) == 1}]

foreach file $::env(VIEWS_LEFS) {
  if { [catch { read_lef $file } message] } {
    views_give_up $title "read_lef [file tail $file]: $message"
  }
}
if { ![file readable $::env(VIEWS_NETLIST)] } {
  views_give_up $title "cannot read $::env(VIEWS_NETLIST)"
}
if { [catch { read_verilog $::env(VIEWS_NETLIST) } message] } {
  views_give_up $title "read_verilog: $message"
}
if { [catch { link_design $::env(VIEWS_TOP) } message] } {
  views_give_up $title "link_design $::env(VIEWS_TOP): $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  views_give_up $title "link_design made no block"
}

# Supply pins of every instance, connected or not
set supply_pins 0
set supply_open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      incr supply_pins
      if { [$iterm getNet] == "NULL" } {
        incr supply_open
      }
    }
  }
}

puts "Netlist [file tail $::env(VIEWS_NETLIST)]: [llength [$block getInsts]] instances,\
  [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
views_verdict "Instances linked" [expr {[llength [$block getInsts]] > 0}] [llength [$block getInsts]]
views_verdict "Ports" [expr {[llength [$block getBTerms]] > 0}] [llength [$block getBTerms]]
if { $supplies } {
  views_verdict "Supply pins connected" [expr {$supply_pins > 0 && $supply_open == 0}] \
    "[expr {$supply_pins - $supply_open}] of $supply_pins"
}
views_finish $title
