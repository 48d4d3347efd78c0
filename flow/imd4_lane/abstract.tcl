# ============================================================================
# abstract.tcl  Abstract LEF of the lane as the writer gives it
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# The bus band's routing blockage keeps the lane's own wires off M6 and is
# no shape of the lane, so it is taken out of this session before writing.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $bus_band_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}

set abstract $::env(ABSTRACT_OUT)
file mkdir [file dirname $abstract]
write_abstract_lef $abstract.tmp
file rename -force $abstract.tmp $abstract
puts "abstract: wrote [file tail $abstract]"
