# ============================================================================
# cts.tcl  Clock trunks, leaf trees and setup repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $stage_dir/floorplan/outline.tcl
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set core_mid [expr {$core_lly + $core_height / 2.0}]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# One buffer of a hand-built trunk, placed and kept as built
proc trunk_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets  ${name}_out
  return $output
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their registers. Each SRAM leaves the clock until the register
# trees stand, and then joins the leaf net of the register of its own clock
# that lies nearest to its clock pin.
set sram_partners {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  set box [$pin getBBox]
  set sx  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set sy  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set partner ""
  set reach   0
  foreach iterm [$net getITerms] {
    set candidate [$iterm getInst]
    if {[[$candidate getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    lassign [pin_place $iterm] cx cy
    set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
    if {$partner eq "" || $distance < $reach} {
      set partner $candidate
      set reach   $distance
    }
  }
  if {$partner eq ""} {
    error "SRAM [$inst getName] shares its clock with no register"
  }
  dict set sram_partners $inst $partner
  $pin disconnect
  puts "SRAM [$inst getName] will follow [$partner getName], [format %.1f $reach] um away"
}

# ----------------------------------------------------------------------------
# Trunk stations
# ----------------------------------------------------------------------------
# The core clock enters at the middle of the west edge and runs on M6 along
# the middle of the die, through a repeater, to a hub at the centre. The
# hub drives an arm buffer at the centre of each lane column, and each arm
# its station and gate station; lane 0's arm also drives those of the west
# band. A station drives a vertical M7 branch to a north and a south tap, at
# three quarters and a quarter of the height, and a gate station the clock
# gates of the registers nearest it, so gated and free registers sit the
# same number of cells below the arm. The bus clock runs its own M6 trunk
# above the south SRAMs, with a tap for each of its two stages. The ring
# clock has a single tap by its pin.
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp $clock_gate_pattern [$inst getName] -> lane]} {
    dict set lanes $lane $inst
  }
}
set lane_count [dict size $lanes]
if {$lane_count == 0} {
  error "no lane clock gate matches $clock_gate_pattern"
}
set lane_width [expr {$core_width / $lane_count}]
set core_hub_x [expr {$core_llx + $core_width / 2.0}]
set tap_y      [dict create north [expr {$core_lly + 0.75 * $core_height}] \
                            south [expr {$core_lly + 0.25 * $core_height}]]

set core_stations [list west [expr {$core_llx + $west_station_x}]]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend core_stations lane$lane [expr {$core_llx + ($lane + 0.5) * $lane_width}]
}

set trunk_nets  {}
set tap_groups  {}

# Sorts the sinks of a port's net into the groups that the callback names,
# as {group {pins}}
proc group_sinks {net chooser} {
  set groups {}
  foreach iterm [$net getITerms] {
    set group [{*}$chooser $iterm]
    if {$group ne ""} {
      dict lappend groups $group $iterm
    }
  }
  return $groups
}

proc hang_on {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------
proc nearest_station {x} {
  set best ""
  foreach {name sx} $::core_stations {
    if {$best eq "" || abs($sx - $x) < $distance} {
      set best $name
      set distance [expr {abs($sx - $x)}]
    }
  }
  return $best
}

# A clock gate joins the station nearest the middle of its registers, and
# a register the tap of its station's half. Spare gates take a tap of
# their own beside it, so their leaf trees leave the registers' trees as
# they are and stand at the same depth below the station.
proc core_group {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && ![regexp $::spare_pattern [$inst getName]]} {
    set sum 0.0
    set count 0
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set sum [expr {$sum + [lindex [pin_place $sink] 0]}]
      incr count
    }
    if {$count == 0} {
      error "clock gate [$inst getName] drives no register"
    }
    return "gate_[nearest_station [expr {$sum / $count}]]"
  }
  lassign [pin_place $iterm] x y
  set group "[nearest_station $x] [expr {$y >= $::core_mid ? "north" : "south"}]"
  if {[regexp $::spare_pattern [$inst getName]]} {
    return "$group spare"
  }
  return $group
}

# Spare gates are let go while the trees connect them, and held again after
set spare_gates {}
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend spare_gates $inst
  }
}

set core_net    [[$block findBTerm core_clk] getNet]
set core_groups [group_sinks $core_net core_group]
set root [trunk_buffer clk_core_root $trunk_cell [expr {$core_llx + 1.0}] $core_mid $core_net]
set feed [trunk_buffer clk_core_feed $trunk_cell [expr {($core_llx + $core_hub_x) / 2.0}] $core_mid $root]
# The hub is a pair of the strongest buffers, one for each half of the die.
# Each drives about 90 um of trunk to an outer arm, and the trunk hops over
# the grid's via stacks on M7, which adds resistance. One buffer for both
# halves left the slew at the far arm at the clock limit.
set hubs {}
foreach side {west east} {
  dict set hubs $side [trunk_buffer clk_core_hub_$side $hub_cell $core_hub_x $core_mid $feed]
}
set arms {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set arm_x [expr {$core_llx + ($lane + 0.5) * $lane_width}]
  set side [expr {$arm_x <= $core_hub_x ? "west" : "east"}]
  dict set arms lane$lane [trunk_buffer clk_core_arm_lane$lane $trunk_cell $arm_x $core_mid [dict get $hubs $side]]
}
dict set arms west [dict get $arms lane0]
set core_taps {}
foreach {name x} $core_stations {
  set station [trunk_buffer clk_core_station_$name $trunk_cell $x $core_mid [dict get $arms $name]]
  foreach half {north south} {
    if {[dict exists $core_groups "$name $half"]} {
      set tap [trunk_buffer clk_core_tap_${name}_$half $branch_cell $x [dict get $tap_y $half] $station]
      hang_on [dict get $core_groups "$name $half"] $tap
      lappend core_taps $tap
    }
    if {[dict exists $core_groups "$name $half spare"]} {
      set tap [trunk_buffer clk_core_spare_${name}_$half $branch_cell [expr {$x + 1.0}] [dict get $tap_y $half] $station]
      hang_on [dict get $core_groups "$name $half spare"] $tap
      lappend core_taps $tap
    }
  }
  # The station's gates hang on a gate station of their own, which the arm
  # drives beside the station, so gated and free registers stay the same
  # number of cells below the arm. One buffer for the taps and 19 gates
  # left 60 ps of slew at the gates' clock pins at SS, and a trunk buffer
  # for 19 gates alone 48 ps, so the gate station is of the hub's cell. The
  # gates stand in a block east of it, four to a column.
  if {[dict exists $core_groups gate_$name]} {
    set gate_feed [trunk_buffer clk_core_gates_$name $hub_cell [expr {$x + 1.0}] \
      [expr {$core_mid - 2.0 * $gate_pitch_y}] [dict get $arms $name]]
    set slot 0
    foreach gate_pin [dict get $core_groups gate_$name] {
      hang_on [list $gate_pin] $gate_feed
      set gate [$gate_pin getInst]
      set gate_x [expr {$x + 2.0 + ($slot / 4) * $gate_pitch_x}]
      set gate_y [expr {$core_mid + (($slot % 4) - 1.5) * $gate_pitch_y}]
      $gate setLocation [um $gate_x] [um $gate_y]
      lappend core_taps [[$gate findITerm GCLK] getNet]
      incr slot
    }
    puts "station $name: $slot clock gates"
  }
}
dict set tap_groups core_clk $core_taps
puts "clock trunk core_clk: [llength $core_taps] taps and gated nets below [expr {[llength $core_stations] / 2}] stations"

# ----------------------------------------------------------------------------
# Bus clock trunk
# ----------------------------------------------------------------------------
# The trunk needs repeaters at the lane column edges, where no SRAM stands.
proc bus_group {iterm} {
  lassign [pin_place $iterm] x y
  return [expr {$x < $::core_hub_x ? "west" : "east"}]
}
set bus_net    [[$block findBTerm bus_clk] getNet]
set bus_groups [group_sinks $bus_net bus_group]
set feed [trunk_buffer clk_bus_root $trunk_cell [expr {$core_llx + 1.0}] $bus_trunk_y $bus_net]
set bus_west [trunk_buffer clk_bus_tap_west $branch_cell [expr {$core_llx + 2.0}] $bus_trunk_y $feed]
for {set lane 1} {$lane < $lane_count} {incr lane} {
  set feed [trunk_buffer clk_bus_trunk_$lane $trunk_cell [expr {$core_llx + $lane * $lane_width}] \
    $bus_trunk_y $feed]
}
set bus_east [trunk_buffer clk_bus_tap_east $branch_cell [expr {$core_urx - 2.0}] $bus_trunk_y $feed]
hang_on [dict get $bus_groups west] $bus_west
hang_on [dict get $bus_groups east] $bus_east
dict set tap_groups bus_clk [list $bus_west $bus_east]

# ----------------------------------------------------------------------------
# Ring clock root
# ----------------------------------------------------------------------------
set ring_net  [[$block findBTerm ring_clk] getNet]
set ring_port [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_x    [expr {([$ring_port xMin] + [$ring_port xMax]) / 2.0 / $dbu}]
set ring_pins [$ring_net getITerms]
set ring_tap  [trunk_buffer clk_ring_root $trunk_cell $ring_x [expr {$core_ury - 2.0}] $ring_net]
hang_on $ring_pins $ring_tap
dict set tap_groups ring_clk [list $ring_tap]

set tap_nets [concat {*}[dict values $tap_groups]]

# Trunk cells on legal sites
global_connect
detailed_placement

# Hand-built trunk nets run up to 90 um, so they get twice the width and
# spacing, which halves their resistance and the slew at their far ends.
create_ndr -name clock_trunk -width [list M6:M7 *2] -spacing [list M6:M7 *2]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# Trees are built below the taps and the gated lane clocks, with the slow
# corner's edges held under the clock limit. Trunk and tree nets that drive
# no register take M6 and M7 by the clock layer range.
set_wire_rc -clock -layer $clock_wire_layer
set_cts_config -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_span
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] \
  -buf_list $tree_cells -root_buf $branch_cell \
  -max_slew $tree_max_slew -max_skew $tree_max_skew -apply_ndr none

# ----------------------------------------------------------------------------
# Tap latencies evened out
# ----------------------------------------------------------------------------
# The trees below the taps differ in depth with their sink counts, and the
# bus taps lie at the two ends of their trunk. Each tap that is early on
# the latest tap of its clock, as first measured, by more than half a pad
# cell gets one more pad cell after its driver, until every tap is within
# half a pad cell of that aim.
proc leaf_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [[$inst getMaster] findMTerm A] ne "NULL" && [$output getNet] ne "NULL"} {
      return [leaf_pin [$output getNet]]
    }
    return "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  error "clock net [$net getName] reaches no sink"
}

proc pin_latency {pin} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

set pad_count 0
dict for {clock nets} $tap_groups {
  if {[llength $nets] < 2} {
    continue
  }
  for {set round 0} {$round < $pad_rounds} {incr round} {
    estimate_parasitics -placement
    set latencies {}
    foreach net $nets {
      lappend latencies [pin_latency [leaf_pin $net]]
    }
    if {$round == 0} {
      set latest [tcl::mathfunc::max {*}$latencies]
    }
    set padded 0
    foreach net $nets latency $latencies {
      if {$latest - $latency > $pad_step / 2.0} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [pin_place $iterm] px py
          }
        }
        insert_buffer -net [$net getName] -buffer_cell $pad_cell -location [list $px $py] \
          -buffer_name clk_pad -net_name clk_pad
        incr padded
        incr pad_count
      }
    }
    puts "clock $clock round $round: taps [lmap value $latencies {format %.0f $value}] ps, $padded padded"
    if {$padded == 0} {
      break
    }
  }
}
puts "clock taps: $pad_count pad cells"
detailed_placement

# SRAMs get a leaf buffer of their own beside their clock pin, fed from the
# net that feeds their partner's leaf buffer, so they sit at the depth of
# the registers next to them without loading the registers' leaf. The
# clock pin takes 25 fF, forty flops' worth, hence the strong buffer.
set sram_index 0
dict for {inst partner} $sram_partners {
  set leaf   [[$partner findITerm CLK] getNet]
  set feed   ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$feed eq "" || $feed eq "NULL"} {
    error "leaf net [$leaf getName] of SRAM [$inst getName] has no buffer driver"
  }
  set box [[$inst findITerm clk] getBBox]
  set output [trunk_buffer clk_sram_$sram_index $sram_clock_cell \
    [expr {[$box xMin] / double($dbu) - 2.0}] [expr {[$box yMin] / double($dbu)}] $feed]
  [$inst findITerm clk] connect $output
  puts "SRAM [$inst getName] clock from [$feed getName] beside [$partner getName]"
  incr sram_index
}
detailed_placement

# Trunk, pad and tree cells are held as built from here on
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]] || [string match clkbuf_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach gate $spare_gates {
  $gate setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end
report_clock_skew
report_clock_latency
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

write_stage 4_1_cts
