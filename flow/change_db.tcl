# ============================================================================
# change_db.tcl  Database and netlist of the spliced change layout
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $thread_count

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/${macro_master}.lef
read_def $::env(CHANGE_DEF)

write_db $::env(CHANGE_ODB)
write_verilog $::env(CHANGE_NETLIST)
