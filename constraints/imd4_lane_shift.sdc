# ============================================================================
# imd4_lane_shift.sdc  Scan shift mode constraints of the lane block
# ============================================================================
# Units are the kit's: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The tester's 100 MHz shift clock reaches the lane through the top's core
# clock tree.
create_clock -name scan_clk -period 10000.0 [get_ports core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds the scan enable high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Every port
# ----------------------------------------------------------------------------
# The top's scan ports have the tester's 4.0 ns, and its chains pass
# through top registers on either side of the lane, so the lane's ports
# take the same budget.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 4000.0 [all_inputs -no_clocks]
set_input_delay  {*}$scan_outside -min 0.0    [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 4000.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0    [all_outputs]

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------
set grade_script constraints/grade.tcl
if {![file exists $grade_script]} {
    set grade_script [file join [file dirname [info script]] grade.tcl]
}
source $grade_script
