# ============================================================================
# dplace.tcl  Electrical repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# Slew, capacitance and fanout, then legal sites
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement -max_displacement $max_displacement

# Legalizing stretches some nets past their limits again, so the repair runs
# once more on the legal placement.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
