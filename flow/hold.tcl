# ============================================================================
# hold.tcl  Hold repair in both modes at the fast and slow corners
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slow corner views
# ----------------------------------------------------------------------------
# The stage loads the fast corner first and adds the slow views here, so
# that every mode is repaired at both corners in one pass.
foreach flavor $vt_flavors {
  set vt [dict get $vt_names $flavor]
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set corner_libraries {fast {} slow {}}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match *_FF_* $name]} {
    dict lappend corner_libraries fast $name
  } elseif {[string match *_SS_* $name]} {
    dict lappend corner_libraries slow $name
  }
}
dict lappend corner_libraries fast $macro_master
dict lappend corner_libraries slow $macro_master

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The grade's late derate follows the corner role of the session. Both modes
# take the slow role, so repair keeps functional setup at its end-of-life
# value. The early derates, which hold sees, are the same at every corner.
#
# The SRAM view is typical only and its inputs are held to a wider margin
# than the flops, so a fast macro does not eat the hold slack there.
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        lappend macro_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

set ::env(IMD_CORNER_ROLE) slow
set mode_sdc [dict create func $::env(SDC_FILES) shift $::env(SHIFT_SDC_FILES)]
dict for {mode files} $mode_sdc {
  foreach sdc $files {
    read_sdc -mode $mode $sdc
  }
  set_propagated_clock [all_clocks]
  set_path_margin -hold [expr {$macro_hold_margin - $hold_margin}] -to [get_pins $macro_inputs]
}
foreach mode {func shift} {
  foreach corner {fast slow} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
  }
}
set scenes {func_fast func_slow shift_fast shift_slow}

proc report_scenes {scenes} {
  foreach scene $scenes {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_scenes $scenes
report_worst_slack -min
report_tns -min
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

# Later stages time the functional mode alone, and their setup repair
# would take out the buffers that only shift hold needs. The new cells are
# held as inserted.
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr hold_cells
  }
}
puts "hold cells: $hold_cells held"
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_scenes $scenes
report_worst_slack -max
report_worst_slack -min
report_tns -min
foreach scene $scenes {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
report_checks -path_delay min -fields {slew cap fanout} -digits 1

write_stage 4_2_hold
