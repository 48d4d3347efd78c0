# ============================================================================
# pdn.tcl  Supply grid on M8 and M9 with via stacks
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rail positions
# ----------------------------------------------------------------------------
# Rails lie on every row edge and alternate between the nets. An upright
# bottom row puts a ground rail on the core's lower edge, so ground rails
# sit on even row edges and power rails on odd ones.
set bottom_row ""
foreach row [$block getRows] {
  if {$bottom_row eq "" || [[$row getBBox] yMin] < [[$bottom_row getBBox] yMin]} {
    set bottom_row $row
  }
}
if {[$bottom_row getOrient] ne "R0"} {
  error "bottom row [$bottom_row getName] is [$bottom_row getOrient], expected R0"
}
if {$m8_ground_row % 2 != 0 || $m8_power_rows % 2 != 1} {
  error "M8 ground straps need an even row edge and power straps an odd distance from them"
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Vertical M9 straps drop a narrow via stack to every M2 rail of their net,
# two cuts wide so that M3, M5 and M7 lose few tracks under them.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $m9_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $supply_cut_pitch -max_columns $stack_columns

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro. The M9 straps above
# reach them by stacks at every crossing.
define_pdn_grid -name sram -macro -cells [list $macro_master] -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $supply_cut_pitch -max_columns $stack_columns

pdngen

# ----------------------------------------------------------------------------
# M8 straps
# ----------------------------------------------------------------------------
# Each horizontal M8 strap lies exactly over one M2 rail of its own net and
# is narrower than a row pitch. Wherever it crosses an M9 strap of its net it
# covers the M8 landing of the stack down to that rail, so M8, M9 and the
# rail are joined there, while the stacks of the other net on the rails
# beside it stay clear. A wider strap would cover the other net's rails
# along their whole length and leave them unfed. The straps stop at the
# SRAM halos, whose M4 bars of both nets the M9 stacks reach from above.
# The grid generator cannot draw these: it asks for an M2 connection along
# the whole strap and then fails on the channels between the SRAMs.
set dbu      [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set m8_layer [[ord::get_db_tech] findLayer M8]
set m8_half  [expr {round($m8_width * $dbu / 2.0)}]
set m8_step  [expr {round($m8_pitch * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set m8_shortest [expr {round(($strap_pitch + $strap_width) * $dbu)}]
set halo     [expr {round($macro_halo * $dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set m8_straps 0
foreach {net_name first_edge} [list VSS $m8_ground_row VDD [expr {$m8_ground_row + $m8_power_rows}]] {
  set net   [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  for {set y [expr {[$core_box yMin] + $first_edge * $row_step}]} \
      {$y + $m8_half <= [$core_box yMax]} {incr y $m8_step} {
    set y0 [expr {$y - $m8_half}]
    set y1 [expr {$y + $m8_half}]
    set cuts {}
    foreach box $macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y0} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set from [$core_box xMin]
    foreach cut [concat [lsort -integer -index 0 $cuts] [list [list [$core_box xMax] [$core_box xMax]]]] {
      lassign $cut cx0 cx1
      set to [expr {min($cx0, [$core_box xMax])}]
      if {$to - $from >= $m8_shortest} {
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
