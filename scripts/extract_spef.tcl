# ============================================================================
# extract_spef.tcl  Parasitics of the final layout for own checks
# ============================================================================
source [file join [file dirname [info script]] check_session.tcl]
set name "extraction"
set lefs  [check_env $name CHECK_LEFS]
set def   [check_env $name CHECK_DEF]
set rules [check_env $name CHECK_RC_RULES]
set spef  [check_env $name CHECK_SPEF]
check_files $name [concat $lefs [list $def $rules]]

foreach lef $lefs {
  read_lef $lef
}
read_def $def

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $spef.tmp
if {![file exists $spef.tmp]} {
  check_fail $name "no parasitics extracted from $def, which may not be routed"
}
file rename -force $spef.tmp $spef
puts "extraction: written $spef"
