# ============================================================================
# load.tcl  Libraries, lane views, design and constraints of the top
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set stage_dir    $::env(STAGE_DIR)
set base_flow    $::env(BASE_FLOW_DIR)
if {[info exists ::env(STAGE_THREADS)]} {
  set thread_count $::env(STAGE_THREADS)
}
set_thread_count $thread_count

# Technology, cells and the lane abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $::env(LANE_LEF)

# Corner views: slow unless the stage asks for another corner, whose role
# the grade reads too. The lane's timing view of the same corner is read
# alone, since a view holds one corner's arcs.
set corner_role slow
if {[info exists ::env(IMD_CORNER_ROLE)]} {
  set corner_role $::env(IMD_CORNER_ROLE)
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner_role]
set vt_names {L LVT R RVT SL SLVT}
foreach flavor $vt_flavors {
  set vt [dict get $vt_names $flavor]
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}

# The grade scales the SRAM's view, which it expects loaded, though the
# SRAMs stand inside the lanes
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
# The floorplan stages need only the abstract, and every later stage the
# view of its corner.
set lane_libs [dict create slow $::env(LANE_LIB_SLOW) fast $::env(LANE_LIB_FAST)]
if {![dict exists $lane_libs $corner_role]} {
  error "no lane timing view for the $corner_role corner"
}
set lane_lib [dict get $lane_libs $corner_role]
if {$lane_lib ne "" && [file exists $lane_lib]} {
  read_liberty $lane_lib
} elseif {[info exists ::env(LANE_VIEW_OPTIONAL)]} {
  puts "lane timing view: none at the $corner_role corner, the lanes are timed as black boxes"
} else {
  error "lane timing view of the $corner_role corner is missing: '$lane_lib'"
}

# Design, from the netlist or the previous stage
if {[info exists ::env(STAGE_INPUT)] && [file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(NETLIST)
  link_design $design_top
}

# Constraints, which source the grade. Behind the tree the port budgets
# count from the mean clock arrival, and the clocks are propagated.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops grid analysis
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
if {[llength [[ord::get_db_block] getRows]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Lane instances, west to east
proc lane_instances {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} {
      continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    if {![regexp $::lane_pattern $plain -> lane]} {
      error "lane instance $plain does not match $::lane_pattern"
    }
    dict set lanes $lane $inst
  }
  if {[dict size $lanes] != $::lane_count} {
    error "found [dict size $lanes] lane instances, expected $::lane_count"
  }
  return [lmap lane [lsort -integer [dict keys $lanes]] {dict get $lanes $lane}]
}

# Die box of a setting, in database units
proc die_box {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $box {expr {round($value * $dbu)}}]
}

# Stage output
proc write_stage {name} {
  write_db  $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}
