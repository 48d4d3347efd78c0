# ============================================================================
# floorplan.tcl  Outline, lane row, channel rows and scan flops
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Every lane stands upright at its planned place, on the row and site grid,
# so that its rails and M9 straps meet the top's.
# Least move of a lane that puts its pins on the top's tracks of the
# named layers, whose lane tracks start where the top's do
proc lane_trim {x} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round($::lane_trim_step * $dbu)}]
  set place [expr {round($x * $dbu)}]
  set shifts {0}
  for {set step_count 1} {$step_count <= $::lane_trim_count} {incr step_count} {
    lappend shifts -$step_count $step_count
  }
  foreach shift $shifts {
    set moved [expr {$place + $shift * $step}]
    set fits 1
    foreach layer $::lane_track_layers {
      set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
      set pitch [lindex [$grid getGridPatternX 0] 2]
      if {$moved % $pitch != 0} {
        set fits 0
      }
    }
    if {$fits} {
      return [expr {double($shift * $step) / $dbu}]
    }
  }
  error "no lane move within $::lane_trim_count steps puts x $x um on the tracks of $::lane_track_layers"
}

set keepouts {}
set lane_report [open $stage_dir/floorplan/lanes.txt w]
set lane_index 0
foreach inst [lane_instances] {
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {abs($width - $lane_width) > 1e-3 || abs($height - $lane_height) > 1e-3} {
    error "lane abstract is [format %.3f $width] x [format %.3f $height] um, planned $lane_width x $lane_height"
  }
  set x [expr {$lane_x0 + $lane_index * $lane_pitch}]
  set trim [lane_trim $x]
  set x [expr {$x + $trim}]
  puts [format "lane %d: x %.3f um, %+.3f um off its planned place" $lane_index $x $trim]
  foreach {value step name} [list [expr {$x - $core_llx}] $site_width x [expr {$lane_y - $core_lly}] $row_height y] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
      error "lane $lane_index $name offset $value um is off the $step um grid"
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation $lane_orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set llx [expr {double([$box xMin]) / $dbu}]
  set lly [expr {double([$box yMin]) / $dbu}]
  set urx [expr {double([$box xMax]) / $dbu}]
  set ury [expr {double([$box yMax]) / $dbu}]
  puts $lane_report [format "%s %s %d %s %.3f %.3f %.3f %.3f" \
    [$inst getName] [$master getName] $lane_index $lane_orient $llx $lly $urx $ury]

  set keepout [list [expr {$llx - $lane_halo_x}] [expr {$lly - $lane_halo_y}] \
                    [expr {$urx + $lane_halo_x}] [expr {$ury + $lane_halo_y}]]
  lappend keepouts $keepout
  create_blockage -region $keepout -inst [$inst getName]
  incr lane_index
}
close $lane_report

# The halo rows above and below the lanes go across the gaps and the east
# band too, whose narrow rows beside the corner would get no supply stacks
lassign [lindex $keepouts 0] row_x0
set row_x1 $core_urx
set lane_top [expr {$lane_y + $lane_height}]
lappend keepouts [list $row_x0 [expr {$lane_y - $lane_halo_y}] $row_x1 $lane_y] \
                 [list $row_x0 $lane_top $row_x1 [expr {$lane_top + $lane_halo_y}]]

# ----------------------------------------------------------------------------
# Rows in the channels, bands and gaps
# ----------------------------------------------------------------------------
set min_row_sites [expr {int(ceil($min_row_width / $site_width))}]
foreach row [$block getRows] {
  set box  [$row getBBox]
  set ylo  [$box yMin]
  set yhi  [$box yMax]
  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 * $dbu < $yhi && $ky1 * $dbu > $ylo} {
      lappend cuts [list [expr {round($kx0 * $dbu)}] [expr {round($kx1 * $dbu)}]]
    }
  }
  if {$cuts eq {}} {
    continue
  }
  set site    [$row getSite]
  set pitch   [$site getWidth]
  set orient  [$row getOrient]
  set name    [$row getName]
  set start   [$box xMin]
  set stop    [$box xMax]
  odb::dbRow_destroy $row
  set from $start
  set index 0
  foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $stop $stop]]] {
    lassign $cut cx0 cx1
    set first [expr {$start + int(ceil(double($from - $start) / $pitch)) * $pitch}]
    set sites [expr {int(floor(double(min($stop, $cx0) - $first) / $pitch))}]
    if {$sites >= $min_row_sites} {
      odb::dbRow_create $block ${name}_$index $site $first $ylo $orient HORIZONTAL $sites $pitch
      incr index
    }
    set from [expr {max($from, $cx1)}]
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $base_flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The top's own cells against its rows, and the lanes' footprint
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set lane_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set lane_area [expr {$lane_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "figure top_cell_area_um2 %.1f" $cell_area]
puts [format "figure top_row_area_um2 %.1f" $row_area]
puts [format "figure top_row_utilization %.4f" [expr {$cell_area / $row_area}]]
puts [format "figure lane_area_um2 %.1f" $lane_area]

write_stage 2_1_floorplan
