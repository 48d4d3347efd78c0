# ============================================================================
# change.tcl  Spare reconnection and routing of the metal-only change
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/change_settings.tcl
set block [ord::get_db_block]
read_guides $::env(BASE_GUIDES)

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
set rows {}
set handle [open $::env(CHANGE_CONNECTIONS)]
foreach line [split [read $handle] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} {
    lappend rows $line
  }
}
close $handle

set routed {}
set handle [open $::env(CHANGE_NETS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend routed [lindex $line 0]
  }
}
close $handle

# The incremental router follows every connection made after its start.
global_route -start_incremental

foreach row $rows {
  lassign $row inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "change: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "change: no pin $inst_name/$pin_name"
  }
  # A net of "-" leaves the pin open
  set net ""
  if {$net_name ne "-"} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
  }
  # Spares are kept from every repair, so the hold is lifted for the move
  # and set again after it.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL" && $old_net ne ""} {
    set net_kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $net_kept
  }
  if {$net ne ""} {
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
  }
  $inst setDoNotTouch $kept
}
puts "change: [llength $rows] pins moved"

# Every net that gained or lost a pin is routed again from scratch. No other
# net loses its wires. A net left with no pin is removed.
set kept_nets {}
foreach net_name $routed {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    error "change: no net $net_name after the connections"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts "change: net $net_name has no pin left and is removed"
    odb::dbNet_destroy $net
  } else {
    lappend kept_nets $net_name
  }
}
set routed $kept_nets
puts "change: [llength $routed] nets to route"

# ----------------------------------------------------------------------------
# Routing on M1 to M5
# ----------------------------------------------------------------------------
# The changed nets keep to M2 to M5, with pin access on M1. Without timing
# the router cures antennas by metal alone and adds no cell.
set routed_nets {}
foreach net_name $routed {
  lappend routed_nets [get_nets $net_name]
}
set_net_routing -layers $change_net_layers $routed_nets
global_route -end_incremental
detailed_route -output_drc $::env(CHANGE_DIR)/change_drc.rpt -top_routing_layer $change_top_layer \
  -droute_end_iter $change_route_iterations -first_nets $routed -no_timing -bridge_antennas -verbose 1

write_def $::env(CHANGE_DIR)/session.def
