# ============================================================================
# bus_nets.tcl  Bus segments held on M6 for the estimates
# ============================================================================

# The nets of the bus repeaters, held against repair since placement, run
# on M6 through the lanes' bus band. The layer does not stay in the
# database, so each stage that times them asks for it again.
set bus_segments {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [llength [$net getITerms]] > 0} {
    foreach iterm [$net getITerms] {
      if {[string match bus_repeater_* [[$iterm getInst] getName]]} {
        lappend bus_segments [$net getName]
        break
      }
    }
  }
}
if {[llength $bus_segments] > 0} {
  set_net_routing -layers M6 [get_nets $bus_segments]
}
puts "bus segments: [llength $bus_segments] nets on M6"
