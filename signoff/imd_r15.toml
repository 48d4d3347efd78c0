# ============================================================================
# imd_r15.toml  Sign-off of release 1.5, a metal-only change
# ============================================================================
# Same limits as release 1.2. The design reads release 1.4's patched copies
# with release 1.5's patches applied after them, and the equivalence check
# reads that RTL's own netlist from the released synthesis script.
include = "signoff/imd.limits.toml"
name   = "imd-r15"
design = "eco/r15/design.json"

[files]
synth = "build/imd_r15/synth/imd_synth.v"
def   = "build/imd_r15/final/imd_final.def"
gds   = "build/imd_r15/final/imd_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# Only M1 to M5 and V1 to V4 may change. The supply nets' shapes on those
# layers are held by the change stage's own comparison.
[frozen]
start  = "build/imd_r14/final/imd_final.def"
keep   = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.5 is made on release 1.2's base layers and on release 1.4's masks above V4"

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
# Each own check of the change is seen to fail once on a damaged copy.
[[fault]]
name    = "change_base_changed"
build   = "printf '# changed\\n' >> build/imd_r14/final/imd_final.def"
command = "make check-change-base-r15"
says    = "not release 1.4's"
needs   = ["build/imd_r14/final/imd_final.def"]
release = true

[[fault]]
name    = "supply_via_moved"
build   = "python3 tests/faults/damage_def.py build/imd_r15/final/imd_final.def supply_via_moved VDD V2"
command = "make supply-compare-r15"
says    = "supply compare: FAIL"
needs   = ["build/imd_r14/final/imd_final.def", "build/imd_r15/final/imd_final.def"]
release = true

# A wrong connection in the change's RTL, planted as one more patch that
# make applies after the change's own
[[fault]]
name    = "register_compare_input_clear_inverted"
build   = "cp tests/faults/r15_input_cleared_on.patch eco/r15/rtl_zz_fault.patch"
command = "make formal-compare-r15"
says    = "NOT PROVED"

# A used spare off the list, and a listed spare pin left open
[[fault]]
name    = "spare_used_rewired"
build   = "python3 tests/faults/damage_def.py build/imd_r15/final/imd_final.def spare_used_rewired eco/r15/spare_connections.txt"
command = "make check-spares-r15"
says    = "is on spare_r3_c03_low"
needs   = ["build/imd_r15/final/imd_final.def", "build/imd/final/imd_final.def", "build/imd/2_2_pins_taps.def",
           "build/imd/floorplan/spare_sites.tcl", "build/imd/floorplan/outline.tcl", "build/imd/scan_chains.txt"]
release = true

[[fault]]
name    = "spare_listed_open"
build   = "python3 tests/faults/damage_def.py build/imd_r15/final/imd_final.def spare_listed_open eco/r15/spare_connections.txt 3"
command = "make check-spares-r15"
says    = "is on no net"
needs   = ["build/imd_r15/final/imd_final.def", "build/imd/final/imd_final.def", "build/imd/2_2_pins_taps.def",
           "build/imd/floorplan/spare_sites.tcl", "build/imd/floorplan/outline.tcl", "build/imd/scan_chains.txt"]
release = true
