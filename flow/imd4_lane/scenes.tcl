# ============================================================================
# scenes.tcl  Both modes at the fast and slow corners, as released
# ============================================================================

source $::env(FLOW_COMMON)/scenes.tcl
