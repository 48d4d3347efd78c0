# ============================================================================
# picture.tcl  Picture of the placed or routed block
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/${macro_master}.lef
read_def $::env(STAGE_INPUT)

# Cells, macros, pins and signal wires; supply wires are hidden. The viewer leaves out
# cells under about a pixel, so the picture is drawn at three times its
# width and shrunk afterwards.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M9} {
  lappend options -display_option [list $control false]
}

# On the routed block the rails and the densest layers are left out, so
# the wires of M4 to M7 show over the cells.
if {[info exists ::env(PICTURE_ROUTED)]} {
  foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M8} {
    lappend options -display_option [list $control false]
  }
}
# The picture that marks the spares spans the die exactly
if {[info exists ::env(PICTURE_DIE)]} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  lappend options -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}
save_image -width 2400 {*}$options $::env(PICTURE)
