# ============================================================================
# cts.tcl  Clock trunks of the top, lane clocks and leaf trees
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/bus_nets.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
  lappend ::trunk_nets ${name}_out
  return $output
}

proc hang_on {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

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

set trunk_nets {}
set tap_groups {}

# ----------------------------------------------------------------------------
# Lane latency
# ----------------------------------------------------------------------------
# The lane's view gives the insertion from its clock pin to its registers
# as its clock tree path arcs. The top balances to the mean of the late and
# early rising figures at the smallest input transition of the slow view.
proc view_latency {path} {
  set text [read [set handle [open $path r]]]
  close $handle
  set figures {}
  foreach kind {max_clock_tree_path min_clock_tree_path} {
    set at [string first "timing_type : $kind" $text]
    if {$at < 0 || ![regexp -start $at {cell_rise[^\{]*\{\s*values\("([-0-9.]+)} $text -> value]} {
      error "lane view $path has no $kind arc"
    }
    lappend figures $value
  }
  return [expr {([lindex $figures 0] + [lindex $figures 1]) / 2.0}]
}
set lane_clock_latency [view_latency [dict get $lane_libs slow]]
puts [format "lane clock latency: %.1f ps from the slow view" $lane_clock_latency]

# ----------------------------------------------------------------------------
# Lanes and their clock pins
# ----------------------------------------------------------------------------
set lanes [lane_instances]
set lane_boxes {}
set lane_pins {}
foreach inst $lanes {
  set box [$inst getBBox]
  lappend lane_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                           [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set pin [$inst findITerm core_clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "lane [$inst getName] has no clock on core_clk"
  }
  lappend lane_pins $pin
}
set north_y0 [expr {[lindex $lane_boxes 0 3] + $lane_halo_y}]
set south_y1 [expr {[lindex $lane_boxes 0 1] - $lane_halo_y}]
set south_mid [expr {([lindex $south_channel 1] + $south_y1) / 2.0}]
set north_mid [expr {($north_y0 + [lindex $north_channel 3]) / 2.0}]
set west_x [expr {([lindex $west_band 0] + [lindex $lane_boxes 0 0] - $lane_halo_x) / 2.0}]

# Gap centres; the gap west of lane 0 is the west band
set drops [list $west_x]
for {set lane 1} {$lane < [llength $lanes]} {incr lane} {
  lappend drops [expr {([lindex $lane_boxes [expr {$lane - 1}] 2] + [lindex $lane_boxes $lane 0]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------
# The core clock enters on the west edge beside the north channel and runs
# east along the channel on M6. A hub drives each lane's clock pin through
# a buffer of its own, and a station above each lane, which drives
# a north tap for the top's registers in the channel above the lane and a
# drop down the gap west of the lane on M7 to a south tap for the
# broadcast, frame and scan registers below it. The west station serves
# the west band, with a tap in each half. Clock gates of the top hang on a
# gate station beside their station, so gated and free registers stay the
# same number of cells below the trunk. A lane's registers lie about a lane
# latency behind its clock pin, so the top's taps are padded later than the
# lane pins by that much once the leaf trees stand.
set stations [list west $west_x]
for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
  set box [[lindex $lane_pins $lane] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend stations lane$lane $pin_x
}

proc nearest_station {x} {
  set best ""
  foreach {name sx} $::stations {
    if {$best eq "" || abs($sx - $x) < $distance} {
      set best $name
      set distance [expr {abs($sx - $x)}]
    }
  }
  return $best
}

proc core_group {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  lassign [pin_place $iterm] x y
  set station [nearest_station $x]
  set half [expr {$y >= ([lindex $::west_band 1] + [lindex $::west_band 3]) / 2.0 ? "north" : "south"}]
  if {[string match ICG* $master] && ![regexp $::spare_pattern [$inst getName]]} {
    return "gate_$station"
  }
  if {[regexp $::spare_pattern [$inst getName]]} {
    return "$station $half spare"
  }
  return "$station $half"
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
set port_box    [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_y      [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
# The root feeds the west station and a repeater in the first gap, which
# drives the west hub beside it and a second repeater in the middle of the
# channel on the way to the east hub in the third gap. Each hub drives the
# stations, lane pins and gate stations of its two lanes, about 38 um to
# either side, so that no trunk net spans more than about 80 um.
set root [trunk_buffer clk_core_root $hub_cell [expr {$core_llx + 1.0}] $port_y $core_net]
set hub_x [expr {$die_width / 2.0}]
set feed_west [trunk_buffer clk_core_feed_west $trunk_cell [expr {[lindex $drops 1] - 1.5}] $core_trunk_y $root]
set feed_east [trunk_buffer clk_core_feed_east $trunk_cell $hub_x $core_trunk_y $feed_west]
set hubs [dict create \
  west [trunk_buffer clk_core_hub_west $hub_cell [lindex $drops 1] $core_trunk_y $feed_west] \
  east [trunk_buffer clk_core_hub_east $hub_cell [lindex $drops end] $core_trunk_y $feed_east]]

set core_taps {}
set lane_taps {}
foreach {name x} $stations {
  if {$name eq "west"} {
    set source $root
    set gate_source $root
  } else {
    set side [expr {$x < $hub_x ? "west" : "east"}]
    set source [dict get $hubs $side]
    set gate_source $source
  }
  set station [trunk_buffer clk_core_station_$name $trunk_cell $x $core_trunk_y $source]
  if {$name eq "west"} {
    set tap_places [list north [list $x [expr {[lindex $west_band 3] - 40.0}]] \
                         south [list $x [expr {[lindex $west_band 1] + 40.0}]]]
  } else {
    set lane [string range $name 4 end]
    set tap_places [list north [list $x $north_mid] south [list [expr {($x + [lindex $drops $lane]) / 2.0}] $south_mid]]

    # Lane clock pin, one cell below the hub, so that the lane's registers
    # and the top's stand as early as the lane's own tree allows
    set pin [lindex $lane_pins $lane]
    set lane_tap [trunk_buffer clk_core_lane_$lane $lane_clock_cell $x [expr {$north_y0 + 0.5}] $source]
    hang_on [list $pin] $lane_tap
    lappend lane_taps $lane_tap
  }
  foreach half {north south} {
    foreach kind {{} spare} {
      set key [string trim "$name $half $kind"]
      if {![dict exists $core_groups $key]} {
        continue
      }
      lassign [dict get $tap_places $half] tx ty
      set input $station
      if {$half eq "south" && $name ne "west"} {
        set lane [string range $name 4 end]
        set drop_name clk_core_drop_${lane}[expr {$kind eq "spare" ? "_spare" : ""}]
        set input [trunk_buffer $drop_name $trunk_cell [lindex $drops $lane] \
          [expr {($south_mid + $core_trunk_y) / 2.0}] $station]
      }
      set tap_name clk_core_tap_${name}_$half[expr {$kind eq "spare" ? "_spare" : ""}]
      set tap [trunk_buffer $tap_name $branch_cell [expr {$tx + ($kind eq "spare" ? 1.0 : 0.0)}] $ty $input]
      hang_on [dict get $core_groups $key] $tap
      lappend core_taps $tap
    }
  }
  if {[dict exists $core_groups gate_$name]} {
    set gate_feed [trunk_buffer clk_core_gates_$name $trunk_cell [expr {$x + 1.0}] [expr {$core_trunk_y - 2.0}] $gate_source]
    foreach gate_pin [dict get $core_groups gate_$name] {
      hang_on [list $gate_pin] $gate_feed
      lappend core_taps [[[$gate_pin getInst] findITerm GCLK] getNet]
    }
    puts "station $name: [llength [dict get $core_groups gate_$name]] clock gates"
  }
}
dict set tap_groups core_clk $core_taps
puts "clock trunk core_clk: [llength $core_taps] register taps and gated nets, [llength $lane_taps] lane pins"

# ----------------------------------------------------------------------------
# Bus clock trunk
# ----------------------------------------------------------------------------
# The bus clock runs on M6 through the lanes' bus band beside the bus
# itself, with a repeater in every gap, to a tap for each stage.
proc bus_group {iterm} {
  lassign [pin_place $iterm] x y
  return [expr {$x < $::die_width / 2.0 ? "west" : "east"}]
}
set bus_net    [[$block findBTerm bus_clk] getNet]
set bus_groups [group_sinks $bus_net bus_group]
set bus_y      [expr {$lane_y + $bus_trunk_lane_y}]
set east_x     [expr {([lindex $lane_boxes end 2] + $lane_halo_x + [lindex $east_band 2]) / 2.0}]
set feed [trunk_buffer clk_bus_root $trunk_cell [expr {$core_llx + 1.0}] $bus_y $bus_net]
set bus_west [trunk_buffer clk_bus_tap_west $branch_cell $west_x $bus_y $feed]
for {set lane 1} {$lane < [llength $lanes]} {incr lane} {
  set feed [trunk_buffer clk_bus_trunk_$lane $trunk_cell [lindex $drops $lane] $bus_y $feed]
}
set bus_east [trunk_buffer clk_bus_tap_east $branch_cell $east_x $bus_y $feed]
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
set ring_tap  [trunk_buffer clk_ring_root $trunk_cell $ring_x [expr {[lindex $north_channel 3] - 2.0}] $ring_net]
hang_on $ring_pins $ring_tap
dict set tap_groups ring_clk [list $ring_tap]

set tap_nets [concat {*}[dict values $tap_groups]]

# Trunk cells on legal sites
global_connect
detailed_placement

# Hand-built trunk nets run up to 150 um, so they get twice the spacing,
# which takes most of the coupling off their far ends. The rule keeps the
# default width because M6 and M7 allow no width between 0.032 and
# 0.16 um, and the router wrote a doubled width back as a tapered default
# wire without the spacing.
create_ndr -name clock_trunk -spacing [list M6:M7 *2]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
set_cts_config -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_span
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] \
  -buf_list $tree_cells -root_buf $branch_cell \
  -max_slew $tree_max_slew -max_skew $tree_max_skew -apply_ndr none

# ----------------------------------------------------------------------------
# Tap latencies
# ----------------------------------------------------------------------------
# Each register tap is padded to the latest lane pin plus the lane's own
# latency, or to the latest register tap where that is later, and each lane
# pin to its aim less the lane latency. A tap within half a pad cell of
# its aim is left as it is.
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

proc pad_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_place $iterm] px py
    }
  }
  insert_buffer -net [$net getName] -buffer_cell $::pad_cell -location [list $px $py] \
    -buffer_name clk_pad -net_name clk_pad
}

# The ring registers share scan_clk with the core's in shift mode, where
# their paths into the register file see the core tree's lateness as hold
# (100 ps short without this). The ring tap is therefore padded to the
# core aim. The clocks are asynchronous in functional mode.
set pad_count 0
set core_aim ""
set_propagated_clock [all_clocks]
dict for {clock nets} $tap_groups {
  set lane_nets [expr {$clock eq "core_clk" ? $lane_taps : {}}]
  if {$clock ne "ring_clk" && [llength $nets] + [llength $lane_nets] < 2} {
    continue
  }
  for {set round 0} {$round < $pad_rounds} {incr round} {
    estimate_parasitics -placement
    set latencies [lmap net $nets {pin_latency [leaf_pin $net]}]
    set lane_latencies [lmap net $lane_nets {pin_latency [leaf_pin $net]}]
    if {$round == 0} {
      set aim [tcl::mathfunc::max {*}$latencies]
      if {[llength $lane_latencies] > 0} {
        set aim [expr {max($aim, [tcl::mathfunc::max {*}$lane_latencies] + $lane_clock_latency)}]
      }
      if {$clock eq "core_clk"} {
        set core_aim $aim
      } elseif {$clock eq "ring_clk" && $core_aim ne ""} {
        set aim $core_aim
      }
    }
    set padded 0
    foreach net $nets latency $latencies {
      if {$aim - $latency > $pad_step / 2.0} {
        pad_net $net
        incr padded
      }
    }
    foreach net $lane_nets latency $lane_latencies {
      if {$aim - $lane_clock_latency - $latency > $pad_step / 2.0} {
        pad_net $net
        incr padded
      }
    }
    incr pad_count $padded
    puts "clock $clock round $round: aim [format %.0f $aim] ps, taps [lmap value $latencies {format %.0f $value}],\
      lane pins [lmap value $lane_latencies {format %.0f $value}], $padded padded"
    if {$padded == 0} {
      break
    }
  }
}
puts "clock taps: $pad_count pad cells"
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
foreach net $lane_taps {
  set pin [leaf_pin $net]
  puts "lane clock pin $pin: [format %.1f [pin_latency $pin]] ps"
}
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

write_stage 4_1_cts
