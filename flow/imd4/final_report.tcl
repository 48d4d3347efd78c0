# ============================================================================
# final_report.tcl  Timing, clock and drop figures of the routed top
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set report_mode func
if {[info exists ::env(REPORT_MODE)]} {
  set report_mode $::env(REPORT_MODE)
}
puts "report: mode $report_mode, corner $corner_role, lane view [file tail $lane_lib]"

# ----------------------------------------------------------------------------
# Timing at this corner
# ----------------------------------------------------------------------------
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Both modes hold the scan enable and the scan mode constant, which leaves
# their nets without a slew until the case analysis is lifted.
set scan_controls [list $scan_enable_port $scan_mode_port]
unset_case_analysis [get_ports $scan_controls]
puts "scan control trees"
report_check_types -max_slew -violators
set_case_analysis [dict get {func 0 shift 1} $report_mode] [get_ports $scan_controls]

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Paths across the lane boundary, into and out of the lanes
set lane_pins [get_pins -of_objects [get_cells [lmap inst [lane_instances] {$inst getName}]]]
report_checks -path_delay max -to $lane_pins -group_path_count 5 -format end
report_checks -path_delay max -through $lane_pins -group_path_count 5 -format end
report_checks -path_delay min -to $lane_pins -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Slew at every pin of the clock trees
# ----------------------------------------------------------------------------
set worst_slew 0.0
set worst_pin  ""
set pin_count  0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable text {report_slews -digits 2 [get_pins $name]}
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      if {$value > $worst_slew} {
        set worst_slew $value
        set worst_pin  $name
      }
    }
    incr pin_count
  }
}
puts "figure clock_pins $pin_count"
puts "figure clock_slew_max_ps $worst_slew at $worst_pin"
set cell_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match TAPCELL* $master] && ![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
puts "figure top_cells_without_fill_and_taps $cell_count"

# ----------------------------------------------------------------------------
# Static IR drop estimate
# ----------------------------------------------------------------------------
# Cell power comes from the timer's default activity, and each lane is
# counted at its planned power, drawn through its M9 pins. The grid is fed
# along its M9 straps, which are the top's supply pins.
if {$report_mode eq "func"} {
  foreach inst [lane_instances] {
    set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
  }
  report_power
  file mkdir $stage_dir/ir
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $stage_dir/ir/${corner_role}_$net.csv
  }
}
