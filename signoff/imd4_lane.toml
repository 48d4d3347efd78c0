# ============================================================================
# imd4_lane.toml  Sign-off configuration of the imd4_lane level
# ============================================================================
include = "signoff/imd4_lane.limits.toml"
design = "designs/imd4_lane.json"

[files]
synth = "build/imd4_lane/synth/imd4_lane_synth.v"
def   = "build/imd4_lane/final/imd4_lane_final.def"
gds   = "build/imd4_lane/final/imd4_lane_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/imd4_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/imd4_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived in the functional constraints from the top's north and south
# channels. The first entry that matches a port binds.
[[timing.port]]
name = ["freq*", "shift*", "lane_en", "rd_req", "rd_entry*"]
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = ["rd_ack", "rd_data*", "ev_*", "discard_count*"]
modes = ["func"]
output_ns = [0.0, 0.210]

[[timing.port]]
name = ["smp_*", "frame_start", "bin_strobe", "bin*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.135]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties the scan outputs low and reads no scan input; scan flops replace plain flops after the floorplan and the two chains are stitched after placement"

# Lockup latches stand where a chain passes from one clock net to another,
# so that the next flop takes the bit a half period later.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches between the lane's clock gates and its free clock"
