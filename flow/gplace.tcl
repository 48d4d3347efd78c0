# ============================================================================
# gplace.tcl  Timing-driven global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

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
# Placement guides
# ----------------------------------------------------------------------------
# Registers that talk to the west or east pins on one side and to the whole
# die on the other would settle midway. Fences hold the RX and frame input
# registers and the core reset synchronizer in a strip along the west edge,
# and the two bus stages beside their pins. The placer keeps every other
# cell out of a fence, so only registers fed straight from pins are fenced.
# The sequencer and the lanes find their places unaided.
source $stage_dir/floorplan/outline.tcl
set dbu      [$block getDbUnitsPerMicron]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set bus_top  [expr {$core_lly + $bus_pin_share * $core_height + 1.0}]
set guides [list \
  west      $guide_west      [list $core_llx $bus_top [expr {$core_llx + $west_band_width}] $core_ury] \
  bus_entry $guide_bus_entry [list $core_llx $core_lly [expr {$core_llx + $bus_band_width}] $bus_top] \
  bus_exit  $guide_bus_exit  [list [expr {$core_urx - $bus_band_width}] $core_lly $core_urx $bus_top]]
foreach {name patterns box} $guides {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $plain]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "placement guide $name matches no instance"
  }
  puts "placement guide $name: $members instances in $box"
}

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

write_stage 3_1_gplace
