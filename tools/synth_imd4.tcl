# ============================================================================
# synth_imd4.tcl  gatesyn synthesis of imd4_top, lanes as black boxes
# ============================================================================
# Words (key value): top, netlist, out, sdc, sdc_dir, libs, lefs, rc, rtl,
# resets, threads, boxes.

set arguments [dict create {*}$argv]
foreach key {top netlist out sdc sdc_dir libs lefs rc rtl resets threads boxes} {
    if {![dict exists $arguments $key]} {
        error "synth_imd4.tcl: no value for '$key'"
    }
}
set top_name   [dict get $arguments top]
set out_dir    [dict get $arguments out]
set netlist    [dict get $arguments netlist]
set box_names  [dict get $arguments boxes]
file mkdir $out_dir

set_thread_count [dict get $arguments threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT comes first, so it sets the units and wins every name that two views
# share. The SRAM view and a lane timing view, where one is given, come last.
foreach liberty [dict get $arguments libs] {
    read_liberty $liberty
}
foreach lef [dict get $arguments lefs] {
    read_lef $lef
}
flow_source [dict get $arguments rc]

# Same cell rules as the three-lane block
set_dont_use [list \
    *x1p*_ASAP7* \
    *xp*_ASAP7* \
    SDF* \
    DFFHQx4* \
    DFFLQ* \
    DFF*_ASAP7_75t_SL \
    DHL*_ASAP7_75t_SL \
    DLL*_ASAP7_75t_SL \
    ICG*_ASAP7_75t_SL]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The lane is hardened on its own and placed four times, so its module stays
# an instance here and its body is not built.
foreach box $box_names {
    read_rtl -blackbox $box
}
read_rtl -top $top_name [dict get $arguments rtl]
set_reset_inputs [dict get $arguments resets]

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [dict get $arguments sdc_dir] [dict get $arguments sdc]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set_layout_estimate -figures {aim 0.94}
synthesize -effort medium -stages [file join $out_dir stages]

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------
write_netlist $netlist
report_results            > [file join $out_dir results.txt]
report_cell_usage         > [file join $out_dir cells.txt]
report_estimate           > [file join $out_dir estimate.txt]
report_checks -path_count 20 -group_path_count 20 > [file join $out_dir paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $out_dir design_rules.txt]
write_register_record [file join $out_dir registers.tsv]

# Summary of the top's own cells, the lane instances counted apart
set cell_total     0
set cell_area      0.0
set flops          0
set clock_gates    0
set box_cells      0
set revision_cells 0
array set by_vt {L 0 SL 0 R 0 other 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[lsearch -exact $box_names $master] >= 0} {
        incr box_cells
        continue
    }
    incr cell_total
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        incr by_vt($vt)
    } else {
        incr by_vt(other)
    }
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[string match ICG* $master]} {
        incr clock_gates
    }
    if {[string match {u_regfile.u_revision.g_bit*.u_tie_*} [get_full_name $cell]]} {
        incr revision_cells
    }
}
set estimate_file [open [file join $out_dir estimate.txt]]
set estimate_text [read $estimate_file]
close $estimate_file
set estimate_slack none
regexp {Path from [^\n]*, slack (-?[0-9.]+)} $estimate_text -> estimate_slack

set summary [open [file join $out_dir summary.txt] w]
puts $summary [format "%-20s %d" cells $cell_total]
puts $summary [format "%-20s %.1f" area_um2 $cell_area]
puts $summary [format "%-20s %d" flops $flops]
puts $summary [format "%-20s %d" clock_gates $clock_gates]
puts $summary [format "%-20s %d" revision_cells $revision_cells]
puts $summary [format "%-20s %d" lane_instances $box_cells]
puts $summary [format "%-20s %d" lvt_cells $by_vt(L)]
puts $summary [format "%-20s %d" slvt_cells $by_vt(SL)]
puts $summary [format "%-20s %d" rvt_cells $by_vt(R)]
puts $summary [format "%-20s %d" other_cells $by_vt(other)]
puts $summary [format "%-20s %.1f" slvt_pct \
    [expr {$cell_total ? 100.0 * $by_vt(SL) / $cell_total : 0.0}]]
puts $summary [format "%-20s %s" estimate_slack_ps $estimate_slack]
puts $summary [format "%-20s %s" worst_slack_ps [worst_slack -max]]
puts $summary [format "%-20s %s" total_negative_ps [total_negative_slack -max]]
close $summary
