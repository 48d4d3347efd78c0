# ============================================================================
# view_timer.tcl  Router timer settings for the timing views
# ============================================================================

# A net on two inputs of one gate is timed arc by arc, as the sign-off
# timer does. Timed as switching together, it gives a delay below every
# arc of the cell, and the views' hold checks come out tighter than flat
# timing of the block.
set_joint_inputs 0
