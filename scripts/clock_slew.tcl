# ============================================================================
# clock_slew.tcl  Clock transition at every clock tree pin
# ============================================================================
# One session a corner and mode. Writes one line a pin to CHECK_OUT:
# pin kind net clock_port rise_ps fall_ps, then a closing count line.
source [file join [file dirname [info script]] check_session.tcl]
set name "clock slew"
set out_file [check_env $name CHECK_OUT]
check_load $name

# Clock tree pins
set network [clock_network]
set repeaters 0
foreach entry $network {
  if {[lindex $entry 1] in {buffer inverter}} {
    incr repeaters
  }
}

# Clock nets without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed [dict create]
foreach word [split $annotation] {
  dict set listed $word 1
}
set unannotated {}
foreach entry $network {
  set pin [get_full_name [lindex $entry 0]]
  if {[lindex $entry 4] eq "driver" && [dict exists $listed $pin]} {
    lappend unannotated $pin
  }
}

# Slew at each pin
set rows {}
foreach entry $network {
  lassign $entry pin kind net port role
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  lappend rows [format "%s %s %s %s %.2f %.2f" [get_full_name $pin] $kind $net $port $rise $fall]
}

set stream [open $out_file.tmp w]
puts $stream "# def $::env(CHECK_DEF)"
puts $stream "# sdc $::env(CHECK_SDC) role $::env(IMD_CORNER_ROLE)"
puts $stream "# pin kind net clock_port rise_ps fall_ps"
foreach row $rows {
  puts $stream $row
}
puts $stream "# repeaters $repeaters"
puts $stream "# unannotated [llength $unannotated] [lrange $unannotated 0 9]"
puts $stream "# pins [llength $rows]"
close $stream
file rename -force $out_file.tmp $out_file
puts "clock slew session: [llength $rows] pins, $repeaters repeaters, [llength $unannotated] unannotated, written to $out_file"
