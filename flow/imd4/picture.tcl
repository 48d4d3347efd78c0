# ============================================================================
# picture.tcl  Picture of the placed or routed top
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(STAGE_INPUT)

# Cells, lanes, pins and signal wires, supply wires hidden
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}
if {[info exists ::env(PICTURE_ROUTED)]} {
  foreach control {Layers/M1 Layers/M2 Layers/M3} {
    lappend options -display_option [list $control false]
  }
}
save_image -width 3000 {*}$options $::env(PICTURE)
