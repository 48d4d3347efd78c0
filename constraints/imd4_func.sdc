# ============================================================================
# imd4_func.sdc  Functional mode constraints of imd4_top
# ============================================================================
# Units are the kit's: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 909.0   [get_ports core_clk]
create_clock -name bus_clk  -period 1017.25 [get_ports bus_clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 27.0  [get_clocks core_clk]
set_clock_uncertainty -hold  8.0   [get_clocks core_clk]
set_clock_uncertainty -setup 30.5  [get_clocks bus_clk]
set_clock_uncertainty -hold  8.0   [get_clocks bus_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold  8.0   [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interfaces: RX samples and frame timer (west)
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]
set rx_ports  [get_ports {rx_valid[*] rx_i[*] rx_q[*]}]
set frm_ports [get_ports {frm_bin[*] frm_strobe}]
set_input_delay {*}$core_outside -max 409.0 $rx_ports
set_input_delay {*}$core_outside -min 0.0   $rx_ports
set_input_delay {*}$core_outside -max 364.0 $frm_ports
set_input_delay {*}$core_outside -min 0.0   $frm_ports

# ----------------------------------------------------------------------------
# bus_clk interfaces: bus entry (west) and bus exit (east)
# ----------------------------------------------------------------------------
set bus_outside [at_mean_arrival bus_clk]
set bus_in_ports  [get_ports {txb_in_data[*] txb_in_valid}]
set bus_out_ports [get_ports {txb_out_data[*] txb_out_valid}]
set_input_delay  {*}$bus_outside -max 509.0 $bus_in_ports
set_input_delay  {*}$bus_outside -min 0.0   $bus_in_ports
set_output_delay {*}$bus_outside -max 509.0 $bus_out_ports
set_output_delay {*}$bus_outside -min 0.0   $bus_out_ports

# ----------------------------------------------------------------------------
# ring_clk interface: register ring (north)
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]
set ring_in_ports  [get_ports {ring_psel ring_penable ring_pwrite ring_paddr[*] ring_pwdata[*]}]
set ring_out_ports [get_ports {ring_prdata[*] ring_pready ring_pslverr}]
set_input_delay  {*}$ring_outside -max 4000.0 $ring_in_ports
set_input_delay  {*}$ring_outside -min 0.0    $ring_in_ports
set_output_delay {*}$ring_outside -max 4000.0 $ring_out_ports
set_output_delay {*}$ring_outside -min 0.0    $ring_out_ports

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------
# scan_out is held low by scan_mode and has no path. scan_in reaches only
# scan-data pins, whose setup arcs do not depend on scan_en, and carries no
# data while scan_en is 0, so it is bounded like an asynchronous input and
# the tester's budget applies in shift mode alone.
set scan_in_ports [get_ports {scan_in[*]}]
set_max_delay 909.0 -ignore_clock_latency -from $scan_in_ports
set_false_path -hold -from $scan_in_ports

# ----------------------------------------------------------------------------
# Lane scan inputs in functional mode
# ----------------------------------------------------------------------------
# Each lane's scan_in comes from a lockup latch that opens on the low phase,
# so in this mode the lane's scan flops would see a half-cycle path. The
# pins carry no data while scan_en is 0, and the lane's sign-off equivalence
# check, run with scan_en at 0 against an RTL that does not read scan_in,
# proves that they have no effect on the lane in this mode. They take the
# same one-period bound as the scan_in ports and no hold check. Shift mode
# times them in full.
set lane_scan_pins [get_pins {g_lane*u_lane/scan_in[*]}]
set_max_delay 909.0 -ignore_clock_latency -to $lane_scan_pins
set_false_path -hold -to $lane_scan_pins

# The lockup latch ahead of each lane's scan_in still opens on every low
# phase in this mode, but its output reaches that scan_in alone, which the
# same proof shows to have no effect. The paths into the latch take the
# same bound and no hold check. The latches are added by the scan stitch,
# so the synthesized netlist has none.
set lane_lockup_pins [get_pins -quiet {scan_lockup_lane_*/D}]
if {[llength $lane_lockup_pins] > 0} {
  set_max_delay 909.0 -ignore_clock_latency -to $lane_lockup_pins
  set_false_path -hold -to $lane_lockup_pins
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously and released by a synchronizer in
# their own domain. The bound keeps the wire to the synchronizers short,
# and hold does not apply to an asynchronous assertion.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay 909.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings between the ring and the core
# ----------------------------------------------------------------------------
# The request and acknowledge levels pass two-stage synchronizers, and the
# captured access and the read-data hold registers are stable while the
# level that qualifies them is high. The bound is one core period, so data
# settles before the synchronized level is seen, and hold does not apply
# between unrelated clocks.
set_max_delay 909.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same for the acknowledge and the read-data hold toward the ring node.
set_max_delay 909.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Scan chains into the bus stages
# ----------------------------------------------------------------------------
# No functional path reaches the bus stages from another clock. Scan
# chains do, through a lockup latch into a bus flop's scan-data pin, and
# the scan flop's setup arc on that pin does not depend on scan_en. Those
# paths carry no data while scan_en is 0, so they get the same one-period
# bound as the other crossings, and no hold check.
set_max_delay 909.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bus_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bus_clk]

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------
# The grade lies beside this file. Tools read constraints from the
# project's root, and a copy elsewhere finds it next to itself.
set grade_script constraints/grade.tcl
if {![file exists $grade_script]} {
    set grade_script [file join [file dirname [info script]] grade.tcl]
}
source $grade_script
