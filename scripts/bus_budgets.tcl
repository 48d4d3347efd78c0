# ============================================================================
# bus_budgets.tcl  Transmit bus port timing, one corner
# ============================================================================
# Writes to CHECK_OUT the mean arrival of BUS_CLOCK at its registers and,
# for every port of BUS_IN_PORTS and BUS_OUT_PORTS, the latest and earliest
# arrival that the checks allow (inputs) or the arrival (outputs), in ps
# from the clock edge at the clock port.
source [file join [file dirname [info script]] check_session.tcl]
set name "bus budgets"
set out_file  [check_env $name CHECK_OUT]
set clock     [check_env $name BUS_CLOCK]
set report_file [file rootname $out_file]_paths.txt
check_load $name
# The clocks are asynchronous, so every search warns that they have no common period
suppress_message STA 1010
set in_ports  [get_ports [check_env $name BUS_IN_PORTS]]
set out_ports [get_ports [check_env $name BUS_OUT_PORTS]]

# ----------------------------------------------------------------------------
# Mean clock arrival at the stages
# ----------------------------------------------------------------------------
set mean [mean_clock_arrival $clock]
if {$mean <= 0.0} {
  check_fail $name "no propagated arrival of $clock at its registers"
}
set period [get_property [get_clocks $clock] period]

# ----------------------------------------------------------------------------
# Worst path of every port
# ----------------------------------------------------------------------------
# One search a side and check, with one path to each endpoint. An input's
# figure is its arrival plus the setup slack or less the hold slack, so it
# does not depend on the budget in the constraints.
proc end_clock {path_end side} {
  set found [get_property $path_end ${side}_clock]
  if {$found eq "" || $found eq "NULL"} {
    return none
  }
  return [get_name $found]
}

proc port_figures {direction ports delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set count [expr {4 * [llength $ports]}]
  set figures [dict create]
  foreach path_end [find_timing_paths $side $ports -path_delay $delay -group_path_count $count -endpoint_path_count 1] {
    if {$direction eq "in"} {
      set port [get_full_name [get_property $path_end startpoint]]
      set far_end [get_full_name [get_property $path_end endpoint]]
      set arrival [get_property [lindex [get_property $path_end points] 0] arrival]
      set slack [get_property $path_end slack]
      set value [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
      set clock [end_clock $path_end endpoint]
      set tighter [expr {$delay eq "max" ? "<" : ">"}]
    } else {
      set port [get_full_name [get_property $path_end endpoint]]
      set far_end [get_full_name [get_property $path_end startpoint]]
      set value [get_property [lindex [get_property $path_end points] end] arrival]
      set clock [end_clock $path_end startpoint]
      set tighter [expr {$delay eq "max" ? ">" : "<"}]
    }
    if {![dict exists $figures $port] || [expr $value $tighter [lindex [dict get $figures $port] 1]]} {
      dict set figures $port [list $clock $value $far_end]
    }
  }
  return $figures
}

set lines [list [format "clock %s period_ps %.3f mean_ps %.3f" $clock $period $mean]]
set worst [dict create]
foreach delay {max min} {
  foreach direction {in out} {
    set ports [expr {$direction eq "in" ? $in_ports : $out_ports}]
    set figures [port_figures $direction $ports $delay]
    set kind ${direction}_$delay
    set tighter [expr {($direction eq "in") == ($delay eq "max") ? "<" : ">"}]
    foreach port $ports {
      set port_name [get_full_name $port]
      if {![dict exists $figures $port_name]} {
        check_fail $name "no $delay path [expr {$direction eq "in" ? "from" : "to"}] $port_name"
      }
      lassign [dict get $figures $port_name] port_clock value far_end
      lappend lines [format "%s %s %s %.3f %s" $kind $port_name $port_clock $value $far_end]
      if {![dict exists $worst $kind] || [expr $value $tighter [lindex [dict get $worst $kind] 1]]} {
        dict set worst $kind [list $port_name $value]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Worst path of each kind, in full
# ----------------------------------------------------------------------------
set reports [open $report_file.tmp w]
puts $reports "# mean arrival of $clock at its registers [format %.3f $mean] ps, role $::env(IMD_CORNER_ROLE)"
dict for {kind entry} $worst {
  lassign [split $kind _] direction delay
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  puts $reports "\n# worst $kind: [lindex $entry 0] at [format %.3f [lindex $entry 1]] ps"
  with_output_to_variable text [list report_checks $side [get_ports [lindex $entry 0]] -path_delay $delay \
    -format full_clock_expanded -fields {input_pins slew cap} -digits 2]
  puts $reports $text
}
close $reports
file rename -force $report_file.tmp $report_file

set stream [open $out_file.tmp w]
puts $stream "# def $::env(CHECK_DEF)"
puts $stream "# sdc $::env(CHECK_SDC) role $::env(IMD_CORNER_ROLE)"
foreach line $lines {
  puts $stream $line
}
puts $stream "# lines [llength $lines]"
close $stream
file rename -force $out_file.tmp $out_file
puts "$name session: [llength $lines] lines written to $out_file"
