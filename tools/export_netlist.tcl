# ============================================================================
# export_netlist.tcl  laypnr netlist of a layout database
# ============================================================================
# Taps have no logic and no Liberty view, so they are left out.

read_db $::env(LAYOUT_DB)
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL] \
    $::env(NETLIST_OUT)
