# ============================================================================
# spares.tcl  Spare clusters of the top in its channels and bands
# ============================================================================

# Clusters follow the released recipe: adjacent rows of cells fixed on the
# free sites nearest their planned point, logic inputs on the cluster's
# tie-low, outputs open, and the two spare flops on the cluster's own clock
# gate, whose enable and test enable are both the scan enable. Strips under
# five microns wide take the narrow layout.
set db        [ord::get_db]
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step  [expr {round($row_height * $dbu)}]

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------
# Die boxes of the free rows between the lanes' halos, numbered south to
# north and west to east
set lane_boxes {}
foreach inst [lane_instances] {
  set box [$inst getBBox]
  lappend lane_boxes [list [expr {double([$box xMin]) / $dbu - $lane_halo_x}] \
                           [expr {double([$box yMin]) / $dbu - $lane_halo_y}] \
                           [expr {double([$box xMax]) / $dbu + $lane_halo_x}] \
                           [expr {double([$box yMax]) / $dbu + $lane_halo_y}]]
}
set first_lane [lindex $lane_boxes 0]
set last_lane  [lindex $lane_boxes end]
set strips [list \
  [list 0 horizontal [lindex $first_lane 0] [lindex $south_channel 1] [lindex $last_lane 2] [lindex $first_lane 1]] \
  [list 1 vertical   [lindex $west_band 0] [lindex $west_band 1] [lindex $first_lane 0] [lindex $west_band 3]]]
set strip_index 2
for {set lane 0} {$lane < [llength $lane_boxes] - 1} {incr lane} {
  set west [lindex $lane_boxes $lane]
  set east [lindex $lane_boxes [expr {$lane + 1}]]
  lappend strips [list $strip_index vertical [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
  incr strip_index
}
lappend strips [list $strip_index vertical [lindex $last_lane 2] [lindex $east_band 1] [lindex $east_band 2] [lindex $east_band 3]]
incr strip_index
lappend strips [list $strip_index horizontal [lindex $first_lane 0] [lindex $first_lane 3] [lindex $last_lane 2] [lindex $north_channel 3]]

# Clusters evenly along the middle of each strip, close enough that no
# point of the strip lies beyond the reach less the allowance
set spare_clusters {}
foreach strip $strips {
  lassign $strip index direction x0 y0 x1 y1
  if {$direction eq "horizontal"} {
    set length [expr {$x1 - $x0}]
    set across [expr {$y1 - $y0}]
  } else {
    set length [expr {$y1 - $y0}]
    set across [expr {$x1 - $x0}]
  }
  set pitch [expr {2.0 * ($spare_reach - $spare_allowance - $across / 2.0)}]
  set count [expr {int(ceil($length / $pitch))}]
  set layout [expr {$across < 5.0 ? $spare_layout_narrow : $spare_layout}]
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {($k + 0.5) * $length / $count}]
    if {$direction eq "horizontal"} {
      set point [list [expr {$x0 + $along}] [expr {($y0 + $y1) / 2.0}]]
    } else {
      set point [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $along}]]
    }
    lappend spare_clusters [format "spare_r%d_c%02d" $index $k] {*}$point $layout
  }
  puts [format "spare strip %d: %d clusters at a pitch of %.1f um over %.1f um" \
    $index $count [expr {$length / $count}] $length]
}

# ----------------------------------------------------------------------------
# Masters and free sites
# ----------------------------------------------------------------------------
set spare_masters [dict create]
foreach {function master count} $spare_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spare master $master is not in the libraries"
  }
  dict set spare_masters $function $cell
}

set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc span_free {x0 x1 y} {
  if {![dict exists $::row_pieces $y]} {
    return ""
  }
  set orient ""
  foreach piece [dict get $::row_pieces $y] {
    lassign $piece px0 px1 row_orient
    if {$px0 <= $x0 && $x1 <= $px1} {
      set orient $row_orient
    }
  }
  if {$orient eq ""} {
    return ""
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      lassign $span tx0 tx1
      if {$tx0 < $x1 && $x0 < $tx1} {
        return ""
      }
    }
  }
  return $orient
}

proc layout_width {cells} {
  set width 0
  foreach cell $cells {
    set function [lindex [split $cell _] 0]
    incr width [[dict get $::spare_masters $function] getWidth]
  }
  return $width
}

set scan_enable [$block findNet $scan_enable_port]
set core_clock  [[$block findBTerm core_clk] getNet]
if {$scan_enable eq "NULL" || $core_clock eq "NULL"} {
  error "no net on $scan_enable_port or core_clk"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set placed 0
set site_report [open $stage_dir/floorplan/spare_sites.txt w]
foreach {cluster x y layout} $spare_clusters {
  set widths [lmap cells $layout {layout_width $cells}]
  set levels [llength $layout]
  set widest [tcl::mathfunc::max {*}$widths]
  set aim_x  [expr {round(($x * $dbu - $widest / 2.0) / $site_step) * $site_step}]
  set aim_y  [expr {int($y * $dbu / $row_step) * $row_step - ($levels / 2) * $row_step}]

  # Nearest free place: along the row first, then a row up or down
  set found ""
  foreach row_shift {0 1 -1 2 -2 3 -3 4 -4} {
    set base [expr {$aim_y + $row_shift * $row_step}]
    for {set shift 0} {$shift * $site_width <= $spare_shift && $found eq ""} {incr shift} {
      foreach x0 [list [expr {$aim_x - $shift * $site_step}] [expr {$aim_x + $shift * $site_step}]] {
        set orients {}
        set level 0
        foreach width $widths {
          lappend orients [span_free $x0 [expr {$x0 + $width}] [expr {$base + $level * $row_step}]]
          incr level
        }
        if {"" ni $orients && $found eq ""} {
          set found [list $x0 $base $orients]
        }
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    error "spare cluster $cluster finds no free sites near ($x, $y)"
  }
  lassign $found x0 base orients
  puts $site_report [format "%s %.3f %.3f %d" $cluster [expr {double($x0) / $dbu}] [expr {double($base) / $dbu}] $levels]

  set cluster_insts {}
  set level 0
  foreach cells $layout orient $orients {
    set row_y [expr {$base + $level * $row_step}]
    set cell_x $x0
    foreach cell $cells {
      set function [lindex [split $cell _] 0]
      set master   [dict get $spare_masters $function]
      set inst     [odb::dbInst_create $block $master ${cluster}_$cell]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
      dict set cluster_insts $cell $inst
      set cell_x [expr {$cell_x + [$master getWidth]}]
      incr placed
    }
    incr level
  }

  # Ties, clock gate and flops
  set low   [odb::dbNet_create $block ${cluster}_low]
  set clock [odb::dbNet_create $block ${cluster}_clock]
  $clock setSigType CLOCK
  [[dict get $cluster_insts tielo_0] findITerm L] connect $low
  set gate [dict get $cluster_insts icg_0]
  [$gate findITerm CLK]  connect $core_clock
  # The sign-off timer takes a gate whose enable is a constant low for a
  # closed gate, so the enable is the scan enable rather than a tie.
  [$gate findITerm ENA]  connect $scan_enable
  [$gate findITerm SE]   connect $scan_enable
  [$gate findITerm GCLK] connect $clock
  dict for {cell inst} $cluster_insts {
    set function [lindex [split $cell _] 0]
    if {$function eq "sdf"} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm D]   connect $low
      [$inst findITerm SE]  connect $scan_enable
    } elseif {$function ni {icg tielo tiehi}} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
}
close $site_report
puts "spares: [expr {[llength $spare_clusters] / 4}] clusters, $placed cells"
