# ============================================================================
# gplace.tcl  Lane global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Checks before placement
# ----------------------------------------------------------------------------
# Unplaced or illegal macros and open supply pins stop the flow here.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is not placed"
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
# Bus band
# ----------------------------------------------------------------------------
# A routing blockage keeps the lane's signal and clock wires off M6 over the
# band. It stands only now, because the grid's via stacks cross the band
# and the grid generator would not build them through it.
source $stage_dir/floorplan/outline.tcl
lassign $bus_band band_low band_high
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $bus_band_layer] \
  [expr {round($core_llx * $dbu)}] [expr {round(($core_lly + $band_low) * $dbu)}] \
  [expr {round(($core_llx + $core_width) * $dbu)}] [expr {round(($core_lly + $band_high) * $dbu)}]
puts "bus band: $bus_band_layer kept free from $band_low to $band_high um"

# ----------------------------------------------------------------------------
# Edge rows
# ----------------------------------------------------------------------------
# The rails on the lane's lower and upper edges get no via stack, since
# the grid generator leaves the stacks out under the edge pins. Sign-off
# read 7.4 % of drop on the lower ground rail, so the two edge rows hold
# no cell that draws current, only taps and fill.
# The blockages cover the free spans between the fixed taps and end caps.
set row_step [expr {round($row_height * $dbu)}]
set edge_y0  [expr {round($core_lly * $dbu)}]
set edge_y1  [expr {round(($core_lly + $core_height) * $dbu)}]
set core_x0  [expr {round($core_llx * $dbu)}]
set core_x1  [expr {round(($core_llx + $core_width) * $dbu)}]
set edge_blockages 0
foreach {y0 y1} [list $edge_y0 [expr {$edge_y0 + $row_step}] [expr {$edge_y1 - $row_step}] $edge_y1] {
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set from $core_x0
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $core_x1 $core_x1]]] {
    lassign $span x0 x1
    if {$x0 > $from} {
      odb::dbBlockage_create $block $from $y0 $x0 $y1
      incr edge_blockages
    }
    set from [expr {max($from, $x1)}]
  }
}
puts "edge rows: $edge_blockages placement blockages"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Scan chains on the placed flops
source $::env(FLOW_DIR)/scan_stitch.tcl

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
