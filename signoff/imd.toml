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
