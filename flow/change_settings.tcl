# ============================================================================
# change_settings.tcl  Settings of the release 1.3 metal-only change
# ============================================================================

# Layers that the changed nets may use. Every other net keeps its wires, and
# the router's top layer stays that of the release so that no net with wire
# above M5 is routed anew.
set change_net_layers       M2-M5
set change_top_layer        $top_signal_layer
set change_route_iterations 64
