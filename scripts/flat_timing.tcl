# ============================================================================
# flat_timing.tcl  Worst paths by path group and level
# ============================================================================
# Writes to FLAT_OUT one line a path:
#   path SET GROUP SLACK_PS START_LEVEL END_LEVEL STARTPOINT ENDPOINT
# with the worst path of each group in each set, then the annotation and
# a closing count line. FLAT_CHECK is max (setup) or min (hold).
source [file join [file dirname [info script]] flat_load.tcl]
set name "flat timing"
set out_file [flat_env $name FLAT_OUT]
set check    [flat_env $name FLAT_CHECK]
if {$check ni {max min}} {
  flat_fail $name "FLAT_CHECK is $check, not max or min"
}
set began [clock seconds]
set scope [flat_load $name]
set lanes $::flat_lanes
puts "$name: loaded in [expr {[clock seconds] - $began}] s"

# ----------------------------------------------------------------------------
# Worst path of each group in each set
# ----------------------------------------------------------------------------
# One search gives each endpoint's worst path, which counts for the sets
# of its two ends' levels: top or lane alone, into a lane from elsewhere,
# out of a lane to elsewhere, and all. A lane alone has its ports in place
# of the boundary. A path that is not the worst at its endpoint is not
# seen in its set, but a path worse than it is seen in another, so every
# negative slack shows.
set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1]

proc set_names {scope start_pin end_pin start_level end_level} {
  set names [list all]
  if {$scope eq "lane"} {
    if {[get_property $start_pin is_port]} {
      lappend names into
    }
    if {[get_property $end_pin is_port]} {
      lappend names out
    }
    if {[llength $names] == 1} {
      lappend names lane
    }
    return $names
  }
  if {$start_level eq $end_level} {
    lappend names [expr {$start_level eq "top" ? "top" : "lane[regsub -all {[^0-9]} $start_level {}]"}]
    return $names
  }
  if {$end_level ne "top"} {
    lappend names "into[regsub -all {[^0-9]} $end_level {}]"
  }
  if {$start_level ne "top"} {
    lappend names "out[regsub -all {[^0-9]} $start_level {}]"
  }
  return $names
}

set worst [dict create]
foreach end $ends {
  set clock [get_property $end endpoint_clock]
  set group [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start [get_full_name $start_pin]
  set endpoint [get_full_name $end_pin]
  set slack [get_property $end slack]
  set start_level [flat_level $start $lanes]
  set end_level [flat_level $endpoint $lanes]
  foreach set_name [set_names $scope $start_pin $end_pin $start_level $end_level] {
    set key [list $set_name $group]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $start_level $end_level $start $endpoint]
    }
  }
}

# Sets that every layout has. A boundary set can be empty where each of
# its endpoints has a worse path from elsewhere, as the shared read-back
# registers of the four lanes do.
set expected [expr {$scope eq "lane" ? [list all lane] : [list all top]}]
if {$scope eq "flat"} {
  foreach lane $lanes {
    lappend expected "lane[regsub -all {[^0-9]} $lane {}]"
  }
}

set rows {}
foreach key [lsort [dict keys $worst]] {
  lassign $key set_name group
  lassign [dict get $worst $key] slack start_level end_level start endpoint
  lappend rows [format "path %s %s %.2f %s %s %s %s" $set_name $group $slack $start_level $end_level $start $endpoint]
}
foreach set_name $expected {
  if {[llength [dict filter $worst key [list $set_name *]]] == 0} {
    lappend rows "empty $set_name"
  }
}

puts "$name: paths found after [expr {[clock seconds] - $began}] s"
lassign [flat_unannotated] unannotated partial open
set stream [open $out_file.tmp w]
puts $stream "# scope $scope check $check role $::env(IMD_CORNER_ROLE) sdc $::env(FLAT_SDC)"
puts $stream "# lanes [llength $lanes] registers [llength [all_registers]]"
foreach row $rows {
  puts $stream $row
}
puts $stream "# unannotated $unannotated partial $partial open $open"
puts $stream "# rows [llength $rows]"
close $stream
file rename -force $out_file.tmp $out_file
puts "$name: [llength $rows] rows of $scope $check written to $out_file"
