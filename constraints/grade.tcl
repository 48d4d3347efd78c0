# ============================================================================
# grade.tcl  Long-life grade: derates and transition limits
# ============================================================================
# The grade adds derates and tightens limits on top of the installed
# libraries, so the kit's views and decks apply unchanged.

# Corner role
# The sign-off command names the corner in SIGNOFF_ROLE; the flow sets
# IMD_CORNER_ROLE. Without either the slow corner is assumed.
set grade_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set grade_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(IMD_CORNER_ROLE)]} {
    set grade_role $::env(IMD_CORNER_ROLE)
}

# On-chip variation, every corner
set grade_ocv_early 0.95
set grade_ocv_late  1.05

# End of life at the slow corner
# Data and launch-clock cells take +6% on top of the 5% OCV. Capture clocks
# keep the plain early derate, so they get no relief from ageing.
set grade_eol 1.06
if {$grade_role eq "slow"} {
    set grade_cell_late [expr {$grade_ocv_late * $grade_eol}]
} else {
    set grade_cell_late $grade_ocv_late
}

set_timing_derate -early -cell_delay $grade_ocv_early
set_timing_derate -late  -cell_delay $grade_cell_late
set_timing_derate -early -net_delay  $grade_ocv_early
set_timing_derate -late  -net_delay  $grade_ocv_late

# Typical-only SRAM view
# The macro has a typical Liberty view only, so it carries a 10% derate in
# place of the 5% OCV. Its late delays at the slow corner and its early
# delays at the fast corner are scaled further by the widest ratio of the
# kit's own flops between corners, as derived in the datasheet's timing
# budget, and its setup requirements by the slow corner's ratio. The other
# side of each corner keeps the typical delay, which is pessimistic there.
set grade_sram_slow_late  1.65
set grade_sram_fast_early 0.64
set grade_macro_early 0.90
set grade_macro_late  1.10
set grade_macro_check 1.0
if {$grade_role eq "slow"} {
    set grade_macro_late  [expr {$grade_macro_late * $grade_sram_slow_late * $grade_eol}]
    set grade_macro_check $grade_sram_slow_late
} elseif {$grade_role eq "fast"} {
    set grade_macro_early [expr {$grade_macro_early * $grade_sram_fast_early}]
}
set grade_macros [get_lib_cells -quiet */fakeram_256x64]
if {[llength $grade_macros] == 0} {
    error "grade.tcl: no Liberty view of fakeram_256x64 is loaded"
}
set_timing_derate -early -cell_delay $grade_macro_early $grade_macros
set_timing_derate -late  -cell_delay $grade_macro_late  $grade_macros
set_timing_derate -late  -cell_check $grade_macro_check $grade_macros

# Transition limits, in ps
set_max_transition 90 [current_design]
set_max_transition 50 -clock_path [all_clocks]
