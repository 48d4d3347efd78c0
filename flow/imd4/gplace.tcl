# ============================================================================
# gplace.tcl  Bus repeaters, placement regions, global placement and scan
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Checks before placement
# ----------------------------------------------------------------------------
# Unplaced lanes and open supply pins stop the flow here.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    error "lane [$inst getName] is not placed"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Lane boxes and the strips between them
# ----------------------------------------------------------------------------
set lanes [lane_instances]
set lane_boxes {}
foreach inst $lanes {
  set box [$inst getBBox]
  lappend lane_boxes [list [expr {double([$box xMin]) / $dbu - $lane_halo_x}] \
                           [expr {double([$box yMin]) / $dbu - $lane_halo_y}] \
                           [expr {double([$box xMax]) / $dbu + $lane_halo_x}] \
                           [expr {double([$box yMax]) / $dbu + $lane_halo_y}]]
}
lassign $bus_band_lane_y band_low band_high
set bus_low  [expr {$lane_y + $band_low}]
set bus_high [expr {$lane_y + $band_high}]
set west_x1  [lindex $lane_boxes 0 0]
set east_x0  [lindex $lane_boxes end 2]
set south_y1 [lindex $lane_boxes 0 1]
set north_y0 [lindex $lane_boxes 0 3]

# East ends of the bus exit pins bound the second stage's height
set exit_low  $die_height
set exit_high 0.0
foreach bterm [$block getBTerms] {
  if {[string match txb_out_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set exit_low  [expr {min($exit_low, $y)}]
      set exit_high [expr {max($exit_high, $y)}]
    }
  }
}

# The lanes' configuration registers take the top rows of the north
# channel, the ring node the rows below them in the middle, and the second
# broadcast stage the top rows of the south channel
set region_height [expr {$region_rows * $row_height}]
set north_split [expr {[lindex $north_channel 3] - $region_height}]

# Mean x of each lane's pins on its south edge
set south_pin_x {}
foreach inst $lanes {
  set sum 0.0
  set count 0
  set lane_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] <= [$lane_box yMin] + 1} {
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      incr count
    }
  }
  lappend south_pin_x [expr {$count > 0 ? $sum / $count : ([$lane_box xMin] + [$lane_box xMax]) / 2.0 / $dbu}]
}

proc region_box {name {lane ""}} {
  global lane_boxes west_band east_band west_x1 east_x0 south_y1 north_y0 south_channel north_channel
  global bus_low bus_high exit_low exit_high die_width north_middle_width below_width
  global west_edge_width west_rx_span west_clock_span north_split south_pin_x region_height
  global reset_width
  switch -- $name {
    south_reset {
      return [list [lindex $west_band 0] [lindex $south_channel 1] \
        [expr {[lindex $west_band 0] + $reset_width}] [expr {$south_y1 - $region_height}]]
    }
    west_edge {
      return [list [lindex $west_band 0] [lindex $west_rx_span 0] \
        [expr {[lindex $west_band 0] + $west_edge_width}] [expr {[lindex $west_clock_span 1] + 4.0}]]
    }
    bus_west { return [list [lindex $west_band 0] [expr {$bus_low - 8.0}] $west_x1 [expr {$bus_high + 4.0}]] }
    bus_east { return [list $east_x0 [expr {max([lindex $east_band 1], $exit_low - 1.0)}] [lindex $east_band 2] [expr {$exit_high + 1.0}]] }
    north_middle {
      set middle [expr {$die_width / 2.0}]
      return [list [expr {$middle - $north_middle_width / 2.0}] [expr {$north_split - $region_height}] \
        [expr {$middle + $north_middle_width / 2.0}] $north_split]
    }
    above {
      set box [lindex $lane_boxes $lane]
      return [list [lindex $box 0] $north_split [lindex $box 2] [lindex $north_channel 3]]
    }
    below {
      set centre [lindex $south_pin_x $lane]
      return [list [expr {$centre - $below_width / 2.0}] [expr {$south_y1 - $region_height}] \
        [expr {$centre + $below_width / 2.0}] $south_y1]
    }
    gap {
      # As tall as the bus band, or as the repeaters need at a few to a row
      # in a narrower gap
      set west [lindex $lane_boxes $lane]
      set east [lindex $lane_boxes [expr {$lane + 1}]]
      set master [[ord::get_db] findMaster $::bus_repeater_cell]
      set cell_width [expr {double([$master getWidth]) / $::dbu}]
      set per_row [expr {int(([lindex $east 0] - [lindex $west 2] - 2 * $::site_width * 2) / $cell_width)}]
      set rows [expr {int(ceil(double($::bus_bits) / max(1, $per_row)))}]
      set height [expr {max($bus_high - $bus_low + 4.0, 1.4 * $rows * $::row_height)}]
      set middle [expr {($bus_low + $bus_high) / 2.0}]
      return [list [lindex $west 2] [expr {$middle - $height / 2.0}] [lindex $east 0] [expr {$middle + $height / 2.0}]]
    }
  }
  error "unknown region $name"
}

set made_boxes {}
proc overlaps_region {box} {
  lassign $box x0 y0 x1 y1
  foreach made $::made_boxes {
    lassign $made mx0 my0 mx1 my1
    if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
      return 1
    }
  }
  return 0
}

proc make_region {name box members} {
  if {[overlaps_region $box]} {
    error "placement region $name overlaps another: $box"
  }
  lappend ::made_boxes $box
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $members] == 0} {
    error "placement region $name has no members"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "placement region %s: %d instances in %.2f %.2f %.2f %.2f" $name [llength $members] {*}$box]
}

# ----------------------------------------------------------------------------
# Bus repeaters
# ----------------------------------------------------------------------------
# Each bit of the transmit bus crosses the lanes on M6 in their bus band,
# with one repeater at the east side of the west band and one in every gap
# at the height of its entry pin. They are put on the net into the second
# stage, east gap first, so the chain runs first stage, west band, gap 0,
# gap 1, gap 2, second stage.
set entry_y [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^txb_in_(data\[[0-9]+\]|valid)$} [$bterm getName] -> bit]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict set entry_y $bit [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set bus_bits 0
foreach inst [$block getInsts] {
  if {[regexp $bus_stage2_pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm D] ne "NULL"} {
    incr bus_bits
  }
}
set gap_count [expr {[llength $lanes] - 1}]
set gap_members [lrepeat $gap_count {}]
set west_repeaters {}
set repeaters 0
set bus_nets {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {![regexp $bus_stage2_pattern $plain] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  if {![regexp {stage2_(data|valid)\D*([0-9]*)} $plain -> field index]} {
    error "bus flop $plain has no bit name"
  }
  set bit [expr {$field eq "valid" ? "valid" : "data\[$index\]"}]
  if {![dict exists $entry_y $bit]} {
    error "bus flop $plain has no entry pin txb_in_$bit"
  }
  set y [dict get $entry_y $bit]
  set net [[$inst findITerm D] getNet]
  for {set gap [expr {$gap_count - 1}]} {$gap >= -1} {incr gap -1} {
    if {$gap >= 0} {
      set box [region_box gap $gap]
      set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
      set name bus_repeater_${gap}_$repeaters
    } else {
      set x [expr {$west_x1 - 1.0}]
      set name bus_repeater_west_$repeaters
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell $bus_repeater_cell -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set inst_buffer [$block findInst [$buffer getName]]
    $inst_buffer setDoNotTouch 1
    lappend bus_nets [[$inst_buffer findITerm Y] getNet]
    if {$gap >= 0} {
      lset gap_members $gap [concat [lindex $gap_members $gap] [list $inst_buffer]]
    } else {
      lappend west_repeaters $inst_buffer
    }
    set net [[$inst_buffer findITerm A] getNet]
    incr repeaters
  }
}

# The nets between the repeaters cross whole lanes, where no buffer can
# stand, so repair leaves them as they are. They are routed on M6 in the
# lanes' bus band, and the estimates take that layer's wire.
foreach net $bus_nets {
  $net setDoNotTouch 1
}
set_net_routing -layers M6 [get_nets [lmap net $bus_nets {$net getName}]]
puts "bus repeaters: $repeaters in the west band and $gap_count gaps, [llength $bus_nets] nets held on M6"

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
# Registers that talk to the edge pins or to one lane are held in the
# channel or band beside them. The placer keeps other cells out of no
# region, so only the cells named are held.
proc matching {patterns} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $plain]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

for {set gap 0} {$gap < $gap_count} {incr gap} {
  make_region bus_gap_$gap [region_box gap $gap] [lindex $gap_members $gap]
}
foreach {name patterns place} $place_regions {
  set members [matching $patterns]
  if {$name eq "bus_entry"} {
    set members [concat $members $west_repeaters]
  }
  make_region $name [region_box $place] $members
}
foreach {name pattern place} $lane_regions {
  set by_lane [dict create]
  foreach inst [matching [list $pattern]] {
    regexp $pattern [string map {\\ {}} [$inst getName]] -> lane
    dict lappend by_lane $lane $inst
  }
  for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
    if {![dict exists $by_lane $lane]} {
      error "placement region ${name}_$lane: pattern $pattern matches nothing of lane $lane"
    }
    make_region ${name}_$lane [region_box $place $lane] [dict get $by_lane $lane]
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The released stitch takes the top's own flops by location, and each
# chain then passes through a lane chain: chains 2k and 2k+1 through lane
# k's chains 0 and 1.
source $base_flow/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_lanes.tcl

# Supply pins of the new latches
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end

write_stage 3_1_gplace
