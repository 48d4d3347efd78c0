# ============================================================================
# hold.tcl  Hold repair at the fast corner
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# The SRAM view is typical only and its inputs are held to a wider margin
# than the flops, so a fast macro does not eat the hold slack there.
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
set_path_margin -hold [expr {$macro_hold_margin - $hold_margin}] -to [get_pins $macro_inputs]

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1

write_stage 4_2_hold
