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
# strap from the die's edge. Lanes moved onto the M7 tracks sit off the
# strap pitch by up to two trim steps, so the top takes the phase of the
# lane that lies nearest to all others.
set phases {}
foreach inst $lanes {
  set lowest ""
  foreach strap [dict get $lane_straps VDD] {
    lassign $strap x0 x1 name
    if {$name eq [$inst getName] && ($lowest eq "" || $x0 < [lindex $lowest 0])} {
      set lowest [list $x0 $x1]
    }
  }
  lassign $lowest x0 x1
  lappend phases [expr {(($x0 + $x1) / 2 % $step + $step) % $step}]
}
proc phase_distance {a b step} {
  set difference [expr {abs($a - $b) % $step}]
  return [expr {min($difference, $step - $difference)}]
}
set offset_dbu ""
foreach candidate $phases {
  set worst 0
  foreach phase $phases {
    set worst [expr {max($worst, [phase_distance $candidate $phase $step])}]
  }
  if {$offset_dbu eq "" || $worst < $offset_worst} {
    set offset_dbu $candidate
    set offset_worst $worst
  }
}
set m9_offset [expr {double($offset_dbu) / $dbu}]
puts [format "power grid: M9 offset %.3f um, lane straps up to %.3f um off it" $m9_offset [expr {double($offset_worst) / $dbu}]]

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

# The east band has no strap place of its own. The generator puts a
# narrow strap of each net there, which stops short of the channels, and
# a wide power strap piece in each channel, which the narrow ground strap
# would cross. So the channel pieces east of the last lane are taken out
# with their stacks, each narrow strap is drawn on over the whole core
# height, and its stack to a rail is repeated on every rail of its net in
# the channel rows beneath it.
set m9_layer [[ord::get_db_tech] findLayer M9]
set strap_dbu [expr {round($strap_width * $dbu)}]
set east_x0  [[[lindex $lanes end] getBBox] xMax]
set lane_y0  [[[lindex $lanes 0] getBBox] yMin]
set lane_y1  [[[lindex $lanes 0] getBBox] yMax]
set row_step [expr {round($row_height * $dbu)}]
set narrow {}
set removed 0
set kept 0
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
    } elseif {[$sbox yMin] <= $lane_y0 && [$sbox yMax] >= $lane_y1} {
      # A band of 5.4 um has room for a whole strap beside the lanes. It
      # loses its channel stacks with the pieces and gets them back below.
      lappend narrow [list $net_name [$sbox xMin] [$sbox xMax] $lane_y0 $lane_y1]
      incr kept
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
puts "power grid: $removed channel shapes east of the lanes taken out, [llength $narrow] east band straps drawn on, $kept kept whole"

# The generator stops its straps about 2 um off the lanes, in the channels
# above and below them and in the gaps, where it puts narrower straps. In
# the halo strips between, every lane pin gets a strap of its net from
# strip to strip, and the channel pieces and gap straps are drawn on into
# the strips, where each meets a shape of its own net.
set halo_dbu    [expr {round($lane_halo_y * $dbu)}]
set lane_y0     [[[lindex $lanes 0] getBBox] yMin]
set lane_y1     [[[lindex $lanes 0] getBBox] yMax]
set join_reach  [expr {$halo_dbu - round(0.36 * $dbu)}]
set stop_gap    [expr {round(0.5 * $dbu)}]
set low_join    [expr {$lane_y0 - $join_reach}]
set low_stop    [expr {$lane_y0 - $stop_gap}]
set high_join   [expr {$lane_y1 + $join_reach}]
set high_stop   [expr {$lane_y1 + $stop_gap}]
set west_x0     [expr {[[[lindex $lanes 0] getBBox] xMin] - round($lane_halo_x * $dbu)}]

set bridges 0
dict for {net_name straps} $lane_straps {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach strap $straps {
    lassign $strap x0 x1
    odb::dbSBox_create $swire $m9_layer $x0 $low_join $x1 $high_join STRIPE
    incr bridges
  }
}
set joins 0
set inner {}
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set pieces {}
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "M9"} {
      continue
    }
    if {[$sbox xMin] < $west_x0 || [$sbox xMax] > $east_x0} {
      continue
    }
    lappend pieces [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
  }
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set spans {}
    if {$y1 >= $low_join - $halo_dbu && $y1 < $low_stop} {
      lappend spans [list $y1 $low_stop]
    }
    if {$y0 > $high_stop && $y0 <= $high_join + $halo_dbu} {
      lappend spans [list $high_stop $y0]
    }
    if {$y0 > $low_join && $y0 <= $lane_y0 + $halo_dbu && $y1 > $lane_y0 + $halo_dbu} {
      lappend spans [list $low_join $y0]
      lappend inner [list $net_name $x0 $x1 $low_join $low_stop]
    }
    if {$y1 < $high_join && $y1 >= $lane_y1 - $halo_dbu && $y0 < $lane_y1 - $halo_dbu} {
      lappend spans [list $y1 $high_join]
      lappend inner [list $net_name $x0 $x1 $high_stop $high_join]
    }
    foreach span $spans {
      lassign $span from to
      odb::dbSBox_create $swire $m9_layer $x0 $from $x1 $to STRIPE
      incr joins
    }
  }
}

# A gap strap whose x meets no channel piece of its net gets a short
# crosspiece in the strip to the nearest one
set crosspieces 0
foreach end $inner {
  lassign $end net_name x0 x1 from to
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set nearest ""
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "M9"} {
      continue
    }
    if {[$sbox yMax] <= $from || [$sbox yMin] >= $to || ([$sbox xMin] == $x0 && [$sbox xMax] == $x1)} {
      continue
    }
    if {[$sbox xMin] < $x1 && $x0 < [$sbox xMax]} {
      set nearest ""
      break
    }
    set distance [expr {[$sbox xMin] >= $x1 ? [$sbox xMin] - $x1 : $x0 - [$sbox xMax]}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$sbox xMin] [$sbox xMax]]
    }
  }
  if {$nearest ne ""} {
    lassign $nearest - nx0 nx1
    odb::dbSBox_create $swire $m9_layer [expr {min($x0, $nx0)}] $from [expr {max($x1, $nx1)}] $to STRIPE
    incr crosspieces
  }
}
puts "power grid: $crosspieces crosspieces from gap straps to channel pieces"
puts "power grid: $bridges M9 straps over the lanes, $joins pieces drawn on into the halo strips"

# No shape of one supply net may touch one of the other on M9
set m9_boxes [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach sbox [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "M9"} {
      dict lappend m9_boxes $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set spacing [expr {round(0.04 * $dbu)}]
set touching 0
foreach a [dict get $m9_boxes VDD] {
  lassign $a ax0 ay0 ax1 ay1
  foreach b [dict get $m9_boxes VSS] {
    lassign $b bx0 by0 bx1 by1
    if {$ax0 < $bx1 + $spacing && $bx0 < $ax1 + $spacing && $ay0 < $by1 + $spacing && $by0 < $ay1 + $spacing} {
      puts "power grid: VDD $a and VSS $b are closer than the M9 spacing"
      incr touching
    }
  }
}
if {$touching > 0} {
  error "power grid: $touching pairs of VDD and VSS shapes on M9 too close"
}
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
