# ============================================================================
# write_netlist.tcl  Verilog netlist of a layout for simulation
# ============================================================================
source [file join [file dirname [info script]] check_session.tcl]
set name "netlist"
set lefs [check_env $name CHECK_LEFS]
set def  [check_env $name CHECK_DEF]
set out_file [check_env $name CHECK_OUT]
check_files $name [concat $lefs [list $def]]

foreach lef $lefs {
  read_lef $lef
}
read_def $def
write_verilog $out_file.tmp
file rename -force $out_file.tmp $out_file
puts "netlist: written $out_file"
