# ============================================================================
# handoff_block.tcl  Abstract LEF and netlists of the block
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set handoff_dir  $::env(HANDOFF_DIR)
set handoff_work $::env(HANDOFF_WORK)

# The abstract as the writer gives it. Pin uses and the obstructions are
# set afterwards from this file.
write_abstract_lef $handoff_work/imd_top_abstract.lef.tmp
file rename -force $handoff_work/imd_top_abstract.lef.tmp $handoff_work/imd_top_abstract.lef

# Netlists: without fill and taps for timing and simulation, and whole
# with the supply connections for LVS. The physical cells have no timing
# view, so they are named by master.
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
write_verilog -remove_cells $physical_cells $handoff_dir/imd_top.v.tmp
file rename -force $handoff_dir/imd_top.v.tmp $handoff_dir/imd_top.v
write_verilog -include_pwr_gnd $handoff_dir/imd_top_pg.v.tmp
file rename -force $handoff_dir/imd_top_pg.v.tmp $handoff_dir/imd_top_pg.v
puts "handoff: wrote imd_top_abstract.lef, imd_top.v and imd_top_pg.v"
