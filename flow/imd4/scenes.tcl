# ============================================================================
# scenes.tcl  Both modes of the top at the fast and slow corners
# ============================================================================
# Sourced after load.tcl has read the fast views. Each mode is read once for
# each corner, because the grade's derates follow the corner role.

# ----------------------------------------------------------------------------
# Slow corner views
# ----------------------------------------------------------------------------
foreach flavor $vt_flavors {
  set vt [dict get $vt_names $flavor]
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty [dict get $lane_libs slow]

# Each corner's kit libraries, the SRAM view and the lane view of the corner
set corner_libraries {fast {} slow {}}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match *_FF_* $name] || $name eq "${lane_master}_fast"} {
    dict lappend corner_libraries fast $name
  } elseif {[string match *_SS_* $name] || $name eq "${lane_master}_slow"} {
    dict lappend corner_libraries slow $name
  }
}
foreach corner {fast slow} {
  if {"${lane_master}_$corner" ni [dict get $corner_libraries $corner]} {
    error "the lane's $corner view is not loaded"
  }
  dict lappend corner_libraries $corner fakeram_256x64
}

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------
# A caller may set scene_mode_commands to constrain every mode further.
set mode_sdc [dict create func $::env(SDC_FILES) shift $::env(SHIFT_SDC_FILES)]
set scenes {}
dict for {mode files} $mode_sdc {
  foreach corner {fast slow} {
    set scene ${mode}_$corner
    set ::env(IMD_CORNER_ROLE) $corner
    foreach sdc $files {
      read_sdc -mode $scene $sdc
    }
    set_propagated_clock [all_clocks]
    if {[info exists scene_mode_commands]} {
      eval $scene_mode_commands
    }
    lappend scenes $scene
  }
}
foreach scene $scenes {
  define_scene $scene -mode $scene -liberty [dict get $corner_libraries [lindex [split $scene _] 1]]
}
set ::env(IMD_CORNER_ROLE) fast

proc report_scenes {scenes} {
  foreach scene $scenes {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
}
