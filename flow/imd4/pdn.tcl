# ============================================================================
# pdn.tcl  Top supply grid on the lanes' M9 straps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Supply nets, on the lanes too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M9 straps on the lanes' supply pins
# ----------------------------------------------------------------------------
# The lanes' M9 pins run their whole height at the strap pitch. The top's
# straps take the same width and lie exactly on them, so the two levels
# join on M9 without vias, and the offset comes from the first lane's pins.
set lanes [lane_instances]
set lane_straps [dict create VDD {} VSS {}]
foreach inst $lanes {
  set origin [lindex [$inst getLocation] 0]
  foreach iterm [$inst getITerms] {
    set net_name [[$iterm getMTerm] getName]
    if {![dict exists $lane_straps $net_name]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        # Short pieces of the pin, such as a corner landing, are not straps
        if {[[$box getTechLayer] getName] ne "M9" || [$box dy] < [[$inst getMaster] getHeight] / 2} {
          continue
        }
        set x0 [expr {$origin + [$box xMin]}]
        set x1 [expr {$origin + [$box xMax]}]
        dict lappend lane_straps $net_name [list $x0 $x1 [$inst getName]]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if {[llength [dict get $lane_straps $net_name]] == 0} {
    error "lane abstract has no M9 pin shapes of $net_name"
  }
}
set step     [expr {round($strap_pitch * $dbu)}]
set core_box [$block getCoreArea]
lassign [lindex [lsort -integer -index 0 [dict get $lane_straps VDD]] 0] first_x0 first_x1
set lane_strap_width [expr {double($first_x1 - $first_x0) / $dbu}]
if {abs($lane_strap_width - $strap_width) > 1e-3} {
  error "lane M9 straps are $lane_strap_width um wide, the top's $strap_width um"
}
# The grid generator takes the offset to the centre of the first power
# strap from the die's edge.
set offset_dbu [expr {(($first_x0 + $first_x1) / 2 % $step + $step) % $step}]
set m9_offset  [expr {double($offset_dbu) / $dbu}]
puts [format "power grid: M9 offset %.3f um, from the lane straps" $m9_offset]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Vertical M9 straps drop a narrow via stack to every M2 rail of their net
# in the channels, bands and gaps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $m9_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $supply_cut_pitch -max_columns $stack_columns

pdngen

# Row pieces by the heights of their rail edges
set rail_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rail_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict lappend rail_spans [$box yMax] [list [$box xMin] [$box xMax]]
}

proc over_rail {from to y} {
  if {![dict exists $::rail_spans $y]} {
    return 0
  }
  foreach span [dict get $::rail_spans $y] {
    lassign $span x0 x1
    if {$x0 < $to && $from < $x1} {
      return 1
    }
  }
  return 0
}

# The generator stops its straps about 2 um off the lanes, and puts
# narrower ones into the gaps between them. Every strap place from the
# first lane's west edge to the last one's east edge therefore gets a
# strap of its net over the whole core height. It lies on the lane's pin
# or on the gap's narrow strap and joins the pieces in the channels.
set m9_layer [[ord::get_db_tech] findLayer M9]
set strap_dbu [expr {round($strap_width * $dbu)}]
set bridge_x0 [[lindex $lanes 0] getBBox]
set bridge_x0 [$bridge_x0 xMin]
set bridge_x1 [[[lindex $lanes end] getBBox] xMax]
set bridges 0
foreach net_name {VDD VSS} first [list $offset_dbu [expr {$offset_dbu + $step / 2}]] {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  for {set centre $first} {$centre < [$core_box xMax]} {incr centre $step} {
    set x0 [expr {$centre - $strap_dbu / 2}]
    set x1 [expr {$x0 + $strap_dbu}]
    if {$x0 < $bridge_x0 || $x1 > $bridge_x1} {
      continue
    }
    odb::dbSBox_create $swire $m9_layer $x0 [$core_box yMin] $x1 [$core_box yMax] STRIPE
    incr bridges
  }
}
puts "power grid: $bridges M9 straps over the lanes and gaps"

# The east band has no strap place of its own. The generator puts a
# narrow strap of each net there, which stops short of the channels, and
# a wide power strap piece in each channel, which the narrow ground strap
# would cross. So the channel pieces east of the last lane are taken out
# with their stacks, each narrow strap is drawn on over the whole core
# height, and its stack to a rail is repeated on every rail of its net in
# the channel rows beneath it.
set east_x0  [[[lindex $lanes end] getBBox] xMax]
set lane_y0  [[[lindex $lanes 0] getBBox] yMin]
set lane_y1  [[[lindex $lanes 0] getBBox] yMax]
set row_step [expr {round($row_height * $dbu)}]
set narrow {}
set removed 0
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      lassign [$sbox getViaXY] vx vy
      if {$vx > $east_x0 && ($vy < $lane_y0 || $vy > $lane_y1)} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
      continue
    }
    if {[$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "M9" || [$sbox xMin] < $east_x0} {
      continue
    }
    if {[$sbox dx] < $strap_dbu} {
      lappend narrow [list $net_name [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
    } else {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}

set east_stacks 0
foreach strap $narrow {
  lassign $strap net_name x0 x1 y0 y1
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set stacks [dict create]
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      lassign [$sbox getViaXY] vx vy
      if {$vx >= $x0 && $vx <= $x1} {
        dict lappend stacks $vy $sbox
      }
    }
  }
  if {[dict size $stacks] == 0} {
    error "power grid: east band strap of $net_name at x [expr {double($x0) / $dbu}] has no stack"
  }
  set rail_y [lindex [lsort -integer [dict keys $stacks]] 0]
  set vias [lmap via [dict get $stacks $rail_y] {
    list [expr {[$via getBlockVia] ne "NULL" ? [$via getBlockVia] : [$via getTechVia]}] {*}[$via getViaXY]
  }]
  odb::dbSBox_create $swire $m9_layer $x0 [$core_box yMin] $x1 [$core_box yMax] STRIPE
  set first [expr {$rail_y - (($rail_y - [$core_box yMin]) / (2 * $row_step)) * 2 * $row_step}]
  for {set y $first} {$y <= [$core_box yMax]} {incr y [expr {2 * $row_step}]} {
    if {($y >= $y0 && $y <= $y1) || ![over_rail $x0 $x1 $y]} {
      continue
    }
    foreach via $vias {
      lassign $via master vx vy
      odb::dbSBox_create $swire $master $vx [expr {$vy - $rail_y + $y}] STRIPE
    }
    incr east_stacks
  }
}
puts "power grid: $removed channel shapes east of the lanes taken out, [llength $narrow] east band straps drawn on"
puts "power grid: $east_stacks stacks under the east band straps in the channels"

# Every lane strap must lie under a top strap of its own net
set top_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "M9"} {
        dict lappend top_straps $net_name [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}
set missing 0
dict for {net_name straps} $lane_straps {
  foreach strap $straps {
    lassign $strap x0 x1 lane
    set covered 0
    foreach top [dict get $top_straps $net_name] {
      lassign $top tx0 tx1
      if {$tx0 <= $x0 && $x1 <= $tx1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      puts "power grid: $lane $net_name M9 pin at x [format %.3f [expr {double($x0) / $dbu}]] has no top strap on it"
      incr missing
    }
  }
}
if {$missing > 0} {
  error "power grid: $missing lane M9 pins without a top strap of their net"
}
puts "power grid: [llength [dict get $lane_straps VDD]] VDD and [llength [dict get $lane_straps VSS]] VSS lane pins under top straps"

# ----------------------------------------------------------------------------
# M8 straps in the channels, bands and gaps
# ----------------------------------------------------------------------------
# As in the released grid, each horizontal M8 strap lies over one M2 rail
# of its own net and covers the M8 landing of the stacks where it crosses
# an M9 strap of that net. A piece is kept only where it spans at least one
# such crossing over a rail, which leaves out short pieces in the gaps and
# the east band that would join nothing. The straps stop at the lane halos, because each
# lane has M8 straps of both nets of its own below the top's M9.
set m8_layer [[ord::get_db_tech] findLayer M8]
set m8_half  [expr {round($m8_width * $dbu / 2.0)}]
set m8_step  [expr {round($m8_pitch * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set lane_boxes {}
foreach inst $lanes {
  set box [$inst getBBox]
  lappend lane_boxes [list [expr {[$box xMin] - round($lane_halo_x * $dbu)}] [expr {[$box yMin] - round($lane_halo_y * $dbu)}] \
                           [expr {[$box xMax] + round($lane_halo_x * $dbu)}] [expr {[$box yMax] + round($lane_halo_y * $dbu)}]]
}

proc crosses_strap {from to straps} {
  foreach strap $straps {
    lassign $strap x0 x1
    if {$from <= $x0 && $x1 <= $to} {
      return 1
    }
  }
  return 0
}

set m8_straps 0
foreach {net_name first_edge} [list VSS $m8_ground_row VDD [expr {$m8_ground_row + $m8_power_rows}]] {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set straps [dict get $top_straps $net_name]
  for {set y [expr {[$core_box yMin] + $first_edge * $row_step}]} \
      {$y + $m8_half <= [$core_box yMax]} {incr y $m8_step} {
    set y0 [expr {$y - $m8_half}]
    set y1 [expr {$y + $m8_half}]
    set cuts {}
    foreach box $lane_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y0} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set from [$core_box xMin]
    foreach cut [concat [lsort -integer -index 0 $cuts] [list [list [$core_box xMax] [$core_box xMax]]]] {
      lassign $cut cx0 cx1
      set to [expr {min($cx0, [$core_box xMax])}]
      if {$to > $from && [over_rail $from $to $y] && [crosses_strap $from $to $straps]} {
        odb::dbSBox_create $swire $m8_layer $from $y0 $to $y1 STRIPE
        incr m8_straps
      }
      set from [expr {max($from, $cx1)}]
    }
  }
}
puts "power grid: $m8_straps M8 strap pieces of [format %.3f $m8_width] um"

# Every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 2_3_pdn
