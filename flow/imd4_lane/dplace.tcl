# ============================================================================
# dplace.tcl  Lane electrical repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer or a register, never logic. Clock
# ports feed their trees, and the scan controls are constant in both modes.
set unbuffered_ports [list $scan_enable_port]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend unbuffered_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $unbuffered_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![$master isSequential]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer]
}
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
puts "port buffers: [llength $port_buffers] added"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Slew, capacitance and fanout, then legal sites. Both modes hold the scan
# enable constant, so the timer gives its net no slew and the repair would
# leave its tree as placement built it. Sign-off judges its slew all the
# same. The case analysis is lifted for the repairs and set again for the
# reports.
set scan_controls [list $scan_enable_port]
unset_case_analysis [get_ports $scan_controls]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement -max_displacement $max_displacement

# Legalizing stretches some nets past their limits again, so the repair runs
# once more on the legal placement.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports $scan_controls]

# Setup on the legal placement. Timing-driven placement buffers the NCO's
# band select into a chain of some twenty cells, which legalizing
# stretched to 70 ps short at SS in one build. The repair sees the scan
# enable as constant and left its tree at 103 ps of slew, so the
# electrical repair runs once more behind it with the case analysis
# lifted.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
detailed_placement -max_displacement $max_displacement
unset_case_analysis [get_ports $scan_controls]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement -max_displacement $max_displacement
set_case_analysis 0 [get_ports $scan_controls]

# The scan control trees are held as built. Timing repair sees their nets
# as constant and would take their buffers out again. Routing lengthens
# their wires past the placement's estimate, and no later stage sees
# their slew: sign-off read 137 ps at SS on a gate's scan enable that this
# repair had left under 90 ps. So each tree cell is taken two sizes up as
# it is held. The trees do not switch on the workload.
set tree_sizes {
  BUFx2 BUFx4  BUFx3 BUFx5  BUFx4 BUFx6f  BUFx4f BUFx6f  BUFx5 BUFx8  BUFx6f BUFx10
  BUFx8 BUFx12f  BUFx10 BUFx16f  BUFx12 BUFx16f  BUFx12f BUFx24  BUFx16f BUFx24  BUFx24 BUFx24
  INVxp33 INVx2  INVxp67 INVx2  INVx1 INVx3  INVx2 INVx4  INVx3 INVx5  INVx4 INVx6
  INVx5 INVx8  INVx6 INVx11  INVx8 INVx13  INVx11 INVx13  INVx13 INVx13
}
proc tree_size_up {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
    error "scan control tree cell [$inst getName] has an unknown master $master"
  }
  if {![dict exists $::tree_sizes $size]} {
    error "scan control tree cell [$inst getName] has no larger size than $master"
  }
  set larger [[ord::get_db] findMaster [dict get $::tree_sizes $size]$suffix]
  if {$larger eq "NULL"} {
    error "no master [dict get $::tree_sizes $size]$suffix for [$inst getName]"
  }
  $inst swapMaster $larger
}

set scan_tree_cells 0
set nets [lmap port $scan_controls {$block findNet $port}]
while {[llength $nets] > 0} {
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match INV* $master])} {
        continue
      }
      tree_size_up $inst
      $inst setDoNotTouch 1
      incr scan_tree_cells
      lappend next_nets [[$inst findITerm Y] getNet]
    }
  }
  set nets $next_nets
}
puts "scan control trees: $scan_tree_cells buffers and inverters sized up and held"
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1

write_stage 3_2_dplace
