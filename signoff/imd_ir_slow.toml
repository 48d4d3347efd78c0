# ============================================================================
# imd_ir_slow.toml  Power and static drop at the slow corner
# ============================================================================
# Sign-off judges power and drop at TT on the workload. This adds the slow
# corner's figures for the integration notes, from the same layout and
# workload.
include = "signoff/imd.toml"

[power]
corner = "SS"
