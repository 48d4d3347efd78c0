# ============================================================================
# worst_paths.tcl  Worst setup or hold paths of the final layout
# ============================================================================
# Writes the paths to CHECK_OUT, one endpoint each, with every pin of the
# data path and the clock paths expanded. PATH_KIND is max or min, and
# PATH_COUNT the number of endpoints.
source [file join [file dirname [info script]] check_session.tcl]
set name "worst paths"
set out_file [check_env $name CHECK_OUT]
set kind     [check_env $name PATH_KIND]
set count    [check_env $name PATH_COUNT]
check_load $name

# PATH_TO=gate_enables keeps to the enables of the clock gates
set ends {}
if {[info exists ::env(PATH_TO)] && $::env(PATH_TO) eq "gate_enables"} {
  set ends [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]]
}
report_checks -path_delay $kind -group_path_count $count -endpoint_path_count 1 {*}$ends \
  -sort_by_slack -format full_clock_expanded -fields {input_pins} -digits 1 > $out_file
set file [open $out_file]
set text [read $file]
close $file
if {![regexp {slack} $text]} {
  check_fail $name "no path reported in $out_file"
}
puts "$name: wrote $count $kind paths to $out_file"
