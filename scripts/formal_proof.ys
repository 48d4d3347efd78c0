# ============================================================================
# formal_proof.ys  Enable views proved equal register by register
# ============================================================================
# Runs in the comparison folder, where enable_view.py left both views.

read_json reference_view.json
read_json candidate_view.json

# Reset synchronizer clears, alike in both views
async2sync

# Pairing by port and register name
equiv_make gold gate equiv
hierarchy -top equiv

# Logic that both views share is merged first, so that only the registers
# whose clocks moved are left to the solver.
opt_merge
opt_clean

# Each point is proved from equal registers one cycle back. One step holds
# whatever order the three clocks tick in, so no deeper step is taken.
# Conditions that a view assumes hold in that step too. A view without
# them proves as before.
equiv_simple -set-assumes
tee -q -o proof_status.txt equiv_status
