# ============================================================================
# imd4_lane_func.sdc  Functional mode constraints of the lane block
# ============================================================================
# Units are the kit's: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 909.0 [get_ports core_clk]
set_clock_uncertainty -setup 27.0 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable low. The timing views are written
# from a copy of this file without this line, so that they keep the arcs
# of both modes.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port but the scan ports meets a register of the top in one of its
# two channels. A budget is the part of the period spent outside the lane,
# from the mean clock arrival at the lane's registers:
#
#   top register clock to output, SS with derate     95
#   skew and derate between top and lane clocks      30
#   top register setup, SS with derate               30
#   north channel wire, repeated, to the register
#     file near the middle (146 um at most)          150
#   south channel wire from the broadcast, frame
#     and reset stages below the lane (75 um at most) 75
#
#   north input   95 + 150 + 30         = 275, taken as 280
#   north output  150 + 30 + 30         = 210
#   south input   95 + 75 + 30          = 200
#   south output  75 + 30 + 30          = 135
#
# The lane keeps the rest of the period less the 27 ps of uncertainty:
# 602 ps behind a north input, 672 ps ahead of a north output, 682 ps
# behind a south input and 747 ps ahead of a south output.
set north_input  280.0
set north_output 210.0
set south_input  200.0
set south_output 135.0

set core_outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# core_clk interfaces: configuration and read-back (north)
# ----------------------------------------------------------------------------
set north_in_ports  [get_ports {freq[*] shift[*] lane_en rd_req rd_entry[*]}]
set north_out_ports [get_ports {rd_ack rd_data[*] ev_saturate ev_queue_overflow discard_count[*]}]
set_input_delay  {*}$core_outside -max $north_input  $north_in_ports
set_input_delay  {*}$core_outside -min 0.0           $north_in_ports
set_output_delay {*}$core_outside -max $north_output $north_out_ports
set_output_delay {*}$core_outside -min 0.0           $north_out_ports

# ----------------------------------------------------------------------------
# core_clk interfaces: broadcast sample, frame and reset (south)
# ----------------------------------------------------------------------------
# The lane's reset is synchronous. The top's core reset synchronizer and
# its copy below the lane drive it like any other register.
set south_in_ports [get_ports {smp_valid smp_band[*] smp_i[*] smp_q[*] frame_start bin_strobe bin[*] rst_n}]
set_input_delay {*}$core_outside -max $south_input $south_in_ports
set_input_delay {*}$core_outside -min 0.0          $south_in_ports

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------
# scan_out is the last flop of its chain and meets a top register's scan
# input or a lockup latch in the south channel, whose setup arc does not
# depend on scan_en, so it takes the south output budget.
set scan_out_ports [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max $south_output $scan_out_ports
set_output_delay {*}$core_outside -min 0.0           $scan_out_ports

# scan_in reaches only scan-data pins, whose setup arcs do not depend on
# scan_en, and carries no data while scan_en is 0. It is bounded by one
# period like an asynchronous input, with no hold check, and the shift
# budget applies in shift mode alone.
set scan_in_ports [get_ports {scan_in[*]}]
set_max_delay 909.0 -ignore_clock_latency -from $scan_in_ports
set_false_path -hold -from $scan_in_ports

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------
set grade_script constraints/grade.tcl
if {![file exists $grade_script]} {
    set grade_script [file join [file dirname [info script]] grade.tcl]
}
source $grade_script
