# ============================================================================
# spares.tcl  Spare clusters placed and tied on their sites
# ============================================================================

# Each cluster is three adjacent rows of cells, fixed on the free sites
# nearest its planned point. Logic inputs take the cluster's tie-low cell
# and logic outputs stay open. The two spare flops hang on the cluster's
# own clock gate, whose enable and test enable are both the scan enable,
# so they shift in their chains and take no functional edge. The gate
# takes the core clock here and moves to a spare tap's leaf tree once the
# clock tree stands. Every spare is held against repair from here on.
source $stage_dir/floorplan/spare_sites.tcl
set db        [ord::get_db]
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step  [expr {round($row_height * $dbu)}]

# Masters by function
set spare_masters [dict create]
foreach {function master count} $spare_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spare master $master is not in the libraries"
  }
  dict set spare_masters $function $cell
}

# Row pieces and their occupied spans, by row bottom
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
  if {$orient eq "" } {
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

# The nets every cluster uses
set scan_enable [$block findNet $scan_enable_port]
set core_clock  [[$block findBTerm core_clk] getNet]
if {$scan_enable eq "NULL" || $core_clock eq "NULL"} {
  error "no net on $scan_enable_port or core_clk"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set placed 0
foreach {cluster x y} $spare_clusters {
  set widths [lmap cells $spare_layout {layout_width $cells}]
  set widest [tcl::mathfunc::max {*}$widths]
  set aim_x  [expr {round(($x * $dbu - $widest / 2.0) / $site_step) * $site_step}]
  set aim_y  [expr {int($y * $dbu / $row_step) * $row_step}]

  # Nearest free place: along the row first, then a row up or down
  set found ""
  foreach row_shift {0 1 -1 2 -2 3 -3 4 -4} {
    set base [expr {$aim_y + ($row_shift - 1) * $row_step}]
    for {set shift 0} {$shift * $site_width <= $spare_shift && $found eq ""} {incr shift} {
      foreach x0 [list [expr {$aim_x - $shift * $site_step}] [expr {$aim_x + $shift * $site_step}]] {
        set orients {}
        foreach width $widths level {0 1 2} {
          lappend orients [span_free $x0 [expr {$x0 + $width}] [expr {$base + $level * $row_step}]]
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

  # Cells, row by row from the west
  set cluster_insts {}
  foreach cells $spare_layout level {0 1 2} orient $orients {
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
  }

  # Ties, clock gate and flops
  set low   [odb::dbNet_create $block ${cluster}_low]
  set clock [odb::dbNet_create $block ${cluster}_clock]
  $clock setSigType CLOCK
  [[dict get $cluster_insts tielo_0] findITerm L] connect $low
  set gate [dict get $cluster_insts icg_0]
  [$gate findITerm CLK]  connect $core_clock
  # The sign-off timer takes a gate whose enable is a constant low for a
  # closed gate whatever its test enable, so with a tie the spare flops
  # lose their shift clock there and the chain ends go untimed. On the
  # scan enable, the gate is closed in functional mode all the same.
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
puts "spares: [expr {[llength $spare_clusters] / 3}] clusters, $placed cells"
