# ============================================================================
# imd.toml  Sign-off configuration of the imd level
# ============================================================================
include = "signoff/imd.limits.toml"
design = "design.json"

[files]
synth = "build/imd/synth/imd_synth.v"
def   = "build/imd/final/imd_final.def"
gds   = "build/imd/final/imd_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/imd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/imd_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs each write into the old word, so the project's own
# model with a plain write stands for the macro.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after placement"

# Lockup latches stand where a chain passes from one clock tree to another,
# so that the next flop takes the bit a half period later.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches between clock trees"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2", "u_ring.u_core_flag.stage1", "u_ring.u_core_flag.stage2"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released by two core_clk stages; the ring node's core-in-reset flag pair is set by it and released by two ring_clk stages"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_rst_sync.stage1", "u_ring_rst_sync.stage2"]
modes  = ["func"]
reason = "ring reset, asserted asynchronously and released by two ring_clk stages"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
to     = ["u_ring.u_core_flag_sync.stage1"]
reason = "the core-in-reset flag rises asynchronously with core_rst_n, so two more ring_clk stages stand before any ring logic reads it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.ack", "u_ring.req"]
reason = "request and acknowledge levels of the ring access handshake, two stages each"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.acc_write", "u_ring.acc_addr", "u_ring.acc_wdata"]
reason = "the captured access is held stable while the request is high and is copied only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.rdata_hold", "u_regfile.err_hold"]
reason = "the read data and error holds are stable while the acknowledge is high and are sampled only after the synchronized acknowledge rises"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "imd_coef_rom"
text   = ["default: coef = '0;"]
reason = "the sequencer addresses halfband taps 0 to 8 and compensation taps 0 to 23 only"

[[coverage.exclude]]
module = "imd_detector"
text   = ["default: begin"]
reason = "the ring read state uses six of eight codes and no transition leads to the other two"

[[coverage.exclude]]
module = "imd_mac_sequencer"
text   = ["default: begin"]
reason = "the halfband result write always ends its step, so the accept branch is taken whenever a step issues; the same text also names two case defaults that are covered"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Release 1.1 gates each unit's clock to bring the logic power, the power
# check's total less its macros, from 55.7 mW to at most 44 mW. The macros'
# figure rests on the abstract view and is reported apart.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 44.0

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each own check is seen to fail once on a damaged copy of the build. All
# but the reset check need a finished layout, so they run at a release.
# Six times the tap net's parasitics: with the spare taps beside the
# register taps, three times no longer took a pin over the limit
[[fault]]
name    = "clock_net_heavy"
build   = "spef=$(make -s print-CHECK_SPEF) && make -s $spef && python3 tests/faults/damage_spef.py $spef clk_core_tap_lane2_south_out 6"
command = "make check-clock-slew CHECK_JOBS=3 CHECK_THREADS=1"
says    = "pins over 50 ps"
needs   = ["build/imd/final/imd_final.def"]
release = true

[[fault]]
name    = "slvt_heavy"
build   = "python3 tests/faults/damage_def.py build/imd/final/imd_final.def slvt 0.3"
command = "make check-vt"
says    = "vt mix: FAIL, SLVT"
needs   = ["build/imd/final/imd_final.def"]
release = true

[[fault]]
name    = "core_rows_lost"
build   = "python3 tests/faults/damage_def.py build/imd/2_1_floorplan.def rows 0.95"
command = "make check-layout-figures CHECK_JOBS=2 CHECK_THREADS=2"
says    = "starting utilization"
needs   = ["build/imd/2_1_floorplan.def", "build/imd/final/imd_final.def"]
release = true

[[fault]]
name    = "scan_flop_skipped"
build   = "python3 tests/faults/damage_def.py build/imd/final/imd_final.def skip build/imd/scan_chains.txt 5 1001"
command = "make check-scan-shift"
says    = "7 of 8 chains shift"
needs   = ["build/imd/final/imd_final.def", "build/imd/scan_chains.txt"]
release = true

[[fault]]
name    = "scan_out_ungated"
build   = "python3 tests/faults/damage_def.py build/imd/final/imd_final.def rewire 'g_scan[3].u_scan_out.u_and' A 'g_scan[3].u_scan_out.u_and' B"
command = "make check-scan-shift"
says    = "7 of 8 outputs held low by scan_mode"
needs   = ["build/imd/final/imd_final.def", "build/imd/scan_chains.txt"]
release = true

# A clock gate whose test enable is lost stops its registers in shift, as a
# survivor of the mutant check does at one NCO phase gate
[[fault]]
name    = "gate_test_enable_lost"
build   = "python3 tests/faults/damage_def.py build/imd/final/imd_final.def rewire 'g_lane[1].u_lane.u_nco.u_cg_phase.u_icg' SE 'g_lane[1].u_lane.u_nco.u_cg_phase.u_icg' ENA"
command = "make check-scan-shift"
says    = "scan shift: FAIL"
needs   = ["build/imd/final/imd_final.def", "build/imd/scan_chains.txt"]
release = true

[[fault]]
patch   = "tests/faults/ring_request_without_reset.patch"
command = "make check-xprop"
says    = "reset xcheck: FAIL"

# A gate that opens in more cycles than its registers load changes no
# register value, which only its duty on the workload shows
[[fault]]
patch   = "tests/faults/gate_phase_widened.patch"
command = "make gate-duty"
says    = "nco phases: g_lane[0].u_lane.u_nco.u_cg_phase open in"

[[fault]]
name    = "mac_ram_turned"
build   = "python3 tests/faults/damage_def.py build/imd/3_2_dplace.def orient 'g_lane[1].u_lane.u_mac_ram.u_macro' S"
command = "make check-floorplan-built"
says    = "orientation S is not R0 or MX"
needs   = ["build/imd/3_2_dplace.def", "build/imd/2_1_floorplan.def", "build/imd/scan_chains.txt"]
release = true

[[fault]]
name    = "clock_trunk_on_m4"
build   = "python3 tests/faults/damage_def.py build/imd/final/imd_final.def layer clk_core_feed_out M6 M4"
command = "make check-clock-layers"
says    = "trunk net clk_core_feed_out has"
needs   = ["build/imd/final/imd_final.def"]
release = true

[[fault]]
name    = "bus_output_inverted"
build   = "LAYOUT_DB=build/imd/3_2_dplace.odb FAULT_PORT='txb_out_data[50]' $(make -s print-PNR) tests/faults/invert_output.tcl"
command = "make equiv-proof"
says    = "equivalence: FAILED, exit 1"
needs   = ["build/imd/3_2_dplace.odb", "build/imd/synth/stages/*"]
release = true

# A cluster lost after insertion takes its spares out of the count and
# leaves a hole in the reach of every function
[[fault]]
name    = "spare_cluster_removed"
build   = "python3 tests/faults/damage_def.py build/imd/final/imd_final.def spare_cluster_removed spare_r2_c07"
command = "make check-spares"
says    = "mix: spare_r2_c07 holds 0 of 21 spares"
needs   = ["build/imd/final/imd_final.def", "build/imd/2_2_pins_taps.def", "build/imd/floorplan/spare_sites.tcl",
           "build/imd/floorplan/outline.tcl", "build/imd/scan_chains.txt"]
release = true

# A repair that sizes a spare up and drives a signal net with it takes a
# spare that later metal-only changes count on
[[fault]]
name    = "spare_resized_connected"
build   = "python3 tests/faults/damage_def.py build/imd/final/imd_final.def spare_resized_connected spare_r2_c07_nand2_1"
command = "make check-spares"
says    = "resized: spare_r2_c07_nand2_1 is NAND2x2_ASAP7_75t_L"
needs   = ["build/imd/final/imd_final.def", "build/imd/2_2_pins_taps.def", "build/imd/floorplan/spare_sites.tcl",
           "build/imd/floorplan/outline.tcl", "build/imd/scan_chains.txt"]
release = true
