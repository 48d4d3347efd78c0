# ============================================================================
# hold.tcl  Hold repair in both modes at the fast and slow corners
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------
# The SRAM view is typical only and its inputs are held to a wider margin
# than the flops, so a fast macro does not eat the hold slack there. The
# scan inputs get a margin of their own: sign-off counts their budget from
# another register's clock near the mean arrival, and read their hold up
# to 15 ps below the flow, 3 ps under zero, at a chain head.
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        lappend macro_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set scene_mode_commands {
  set_path_margin -hold [expr {$macro_hold_margin - $hold_margin}] -to [get_pins $macro_inputs]
  set_path_margin -hold $scan_in_hold_margin -from [get_ports ${scan_in_port}*]
}
source $::env(FLOW_DIR)/scenes.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_scenes $scenes
report_worst_slack -min
report_tns -min
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

# Later stages time the functional mode alone, and their setup repair
# would take out the buffers that only shift hold needs. The new cells are
# held as inserted.
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr hold_cells
  }
}
puts "hold cells: $hold_cells held"
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_scenes $scenes
report_worst_slack -max
report_worst_slack -min
report_tns -min
foreach scene $scenes {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
report_checks -path_delay min -fields {slew cap fanout} -digits 1

write_stage 4_2_hold
