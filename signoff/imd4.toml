# ============================================================================
# imd4.toml  Sign-off configuration of the four-lane top, imd4
# ============================================================================
include = "signoff/imd4.limits.toml"
design = "designs/imd4.json"

[files]
synth = "build/imd4/synth/imd4_synth.v"
def   = "build/imd4/final/imd4_final.def"
gds   = "build/imd4/final/imd4_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/imd4_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/imd4_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs each write into the old word, so the project's own
# model with a plain write stands for the macro.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The lane is hardened once and placed four times. Its RTL stays among the
# design's files, and its views are those of its own layout, one timing
# view a corner.
[[macro]]
name = "imd4_lane"
lef  = "build/imd4_lane/views/imd4_lane.lef"
gds  = "build/imd4_lane/views/imd4_lane.gds"
lib  = { slow = "build/imd4_lane/views/imd4_lane_slow.lib", typical = "build/imd4_lane/views/imd4_lane_typical.lib", fast = "build/imd4_lane/views/imd4_lane_fast.lib" }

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
to     = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2", "u_ring.u_core_flag.stage1", "u_ring.u_core_flag.stage2",
          "g_lane[0].u_rst_sync.stage1", "g_lane[0].u_rst_sync.stage2", "g_lane[1].u_rst_sync.stage1", "g_lane[1].u_rst_sync.stage2",
          "g_lane[2].u_rst_sync.stage1", "g_lane[2].u_rst_sync.stage2", "g_lane[3].u_rst_sync.stage1", "g_lane[3].u_rst_sync.stage2"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released by two core_clk stages, for each lane by two stages of its own below it; the ring node's core-in-reset flag pair is set by it and released by two ring_clk stages"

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

# Each lane's reset pin is driven by its own synchronizer below the lane,
# which the reset entry above holds. The lane is a hardened block, so the
# check ends at its pin and sees the raw reset's asynchronous assertion
# through that synchronizer.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["g_lane[*].u_lane.rst_n"]
modes  = ["func"]
reason = "a lane's rst_n is the output of its own two-stage core reset synchronizer, released on core_clk; the raw reset reaches the pin only through that synchronizer's asynchronous assertion"

# The stitch passes a chain from a bus stage flop into a lane through a
# lockup latch on the core clock.
[[crossing]]
scheme = "other"
from   = ["u_bus.stage1_data"]
to     = ["scan_lockup_lane_0", "scan_lockup_lane_2", "scan_lockup_lane_3"]
modes  = ["func"]
reason = "scan path: the lockup latch ahead of a lane's scan_in carries data only in shift mode, where every clock port takes scan_clk; in functional mode its output reaches only the lane's scan_in, which the lane's equivalence check with scan_en held at 0 shows to have no effect"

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
# The logic power of the whole block, both levels with the SRAMs apart, is
# at most release 1.1's 44 mW scaled by four lanes to three.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 58.6
