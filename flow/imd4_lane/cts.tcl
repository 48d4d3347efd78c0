# ============================================================================
# cts.tcl  Lane clock trunk, leaf trees and setup repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $stage_dir/floorplan/outline.tcl
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set core_mid_x [expr {$core_llx + $core_width / 2.0}]
set core_mid_y [expr {$core_lly + $core_height / 2.0}]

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
# Trunk
# ----------------------------------------------------------------------------
# The clock pin stands on the north edge just west of the detector pair,
# and the root buffer right below it. The root drives a trunk down to a
# station at the centre of the lane and a gate station beside it. The
# station drives a north and a south tap, each at the middle of its half's
# registers, and the gate station the clock gates, which stand in a block
# east of it, so gated and free registers sit the same number of cells
# below the root. Spare gates take a tap of their own beside each register
# tap, so their leaf trees leave the registers' trees as they are.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box   [$clock_pin getBBox]
set root_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y    [expr {$core_ury - 1.5 * $row_height}]

# A tap whose registers centre in the bus band stands just above it, since
# its net may not take M6 there
lassign $bus_band band_low band_high

proc tree_group {iterm} {
  set inst [$iterm getInst]
  set spare [regexp $::spare_pattern [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]] && !$spare} {
    return gate
  }
  lassign [pin_place $iterm] x y
  set half [expr {$y >= $::core_mid_y ? "north" : "south"}]
  return [expr {$spare ? "$half spare" : $half}]
}

# Spare gates are let go while the trees connect them, and held again after
set spare_gates {}
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend spare_gates $inst
  }
}

set trunk_nets {}
set core_net [[$block findBTerm core_clk] getNet]
set groups {}
foreach iterm [$core_net getITerms] {
  dict lappend groups [tree_group $iterm] $iterm
}

proc hang_on {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

proc centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [pin_place $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

set root    [trunk_buffer clk_core_root $trunk_cell $root_x $root_y $core_net]
set station [trunk_buffer clk_core_station $trunk_cell $core_mid_x $core_mid_y $root]
set core_taps {}
foreach half {north south} {
  if {![dict exists $groups $half]} {
    error "no register of the $half half is on the core clock"
  }
  set pins [dict get $groups $half]
  lassign [centre $pins] tap_x tap_y
  if {$tap_y > $core_lly + $band_low - 1.0 && $tap_y < $core_lly + $band_high + 1.0} {
    set tap_y [expr {$core_lly + $band_high + 1.0}]
  }
  set tap [trunk_buffer clk_core_tap_$half $branch_cell $tap_x $tap_y $station]
  hang_on $pins $tap
  lappend core_taps $tap
  puts "clock tap $half: [llength $pins] sinks from ([format %.1f $tap_x], [format %.1f $tap_y])"
  if {[dict exists $groups "$half spare"]} {
    set tap [trunk_buffer clk_core_spare_$half $branch_cell [expr {$tap_x + 1.0}] $tap_y $station]
    hang_on [dict get $groups "$half spare"] $tap
    lappend core_taps $tap
  }
}

# One buffer for a station's taps and all its gates left 60 ps of slew at
# the gates' clock pins at SS in the released block, so the gate station
# is of the strongest cell. The gates stand four to a column.
if {[dict exists $groups gate]} {
  set gate_feed [trunk_buffer clk_core_gates $hub_cell [expr {$core_mid_x + 1.0}] \
    [expr {$core_mid_y - 2.0 * $gate_pitch_y}] $root]
  set slot 0
  foreach gate_pin [dict get $groups gate] {
    hang_on [list $gate_pin] $gate_feed
    set gate [$gate_pin getInst]
    set gate_x [expr {$core_mid_x + 2.0 + ($slot / 4) * $gate_pitch_x}]
    set gate_y [expr {$core_mid_y + (($slot % 4) - 1.5) * $gate_pitch_y}]
    $gate setLocation [um $gate_x] [um $gate_y]
    lappend core_taps [[$gate findITerm GCLK] getNet]
    incr slot
  }
  puts "gate station: $slot clock gates"
}
set tap_groups [dict create core_clk $core_taps]
set tap_nets $core_taps

# Trunk cells on legal sites
global_connect
detailed_placement

# Hand-built trunk nets get twice the width and spacing, which halves
# their resistance and the slew at their far ends.
create_ndr -name clock_trunk -width [list M6:M7 *2] -spacing [list M6:M7 *2]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# Trees are built below the taps and the gated clocks, with the slow
# corner's edges held under the clock limit. Trunk and tree nets that drive
# no register take M6 and M7 by the clock layer range.
set_wire_rc -clock -layer $clock_wire_layer
set_cts_config -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_span
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] \
  -buf_list $tree_cells -root_buf $branch_cell \
  -max_slew $tree_max_slew -max_skew $tree_max_skew -apply_ndr none

# ----------------------------------------------------------------------------
# Tree buffers out of the bus band
# ----------------------------------------------------------------------------
# Every clock net above the last buffer level must run on M6 and M7, and M6
# is closed over the band. The builder puts buffers at the middle of their
# sinks, so a buffer that stands in the band is moved to the nearer band
# edge, where its input net arrives on M6 or drops on M7. Only the leaf
# nets, which may take any layer, then reach into the band.
set band_y0 [um [expr {$core_lly + $band_low}]]
set band_y1 [um [expr {$core_lly + $band_high}]]
set band_moves 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $band_y0 || [$box yMin] >= $band_y1} {
    continue
  }
  set height [expr {[$box yMax] - [$box yMin]}]
  if {([$box yMin] + [$box yMax]) / 2 > ($band_y0 + $band_y1) / 2} {
    set y $band_y1
  } else {
    set y [expr {$band_y0 - $height}]
  }
  $inst setLocation [$box xMin] $y
  incr band_moves
}
puts "clock buffers: $band_moves moved out of the bus band"
detailed_placement

# ----------------------------------------------------------------------------
# Tap latencies evened out
# ----------------------------------------------------------------------------
# The trees below the taps differ in depth with their sink counts. Each tap
# that is early on the latest tap, as first measured, by more than half a
# pad cell gets one more pad cell after its driver, until every tap is
# within half a pad cell of that aim.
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
