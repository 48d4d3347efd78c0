# ============================================================================
# netlists.tcl  Final lane netlists for timing, simulation and LVS
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Without fill and taps for timing and simulation, whole with the supply
# connections for LVS. The physical cells have no timing view, so they are
# named by master.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern [concat $fill_cells [list $tap_master]] {
      if {[string match $pattern [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_cells $view_dir/$design_top.v.tmp
file rename -force $view_dir/$design_top.v.tmp $view_dir/$design_top.v
write_verilog -include_pwr_gnd $view_dir/${design_top}_pg.v.tmp
file rename -force $view_dir/${design_top}_pg.v.tmp $view_dir/${design_top}_pg.v
puts "netlists: wrote $design_top.v and ${design_top}_pg.v"
