# ============================================================================
# handoff_readback.tcl  Port timing of the block, flat or from its views
# ============================================================================
# READBACK_SIDE flat reads the routed block with its parasitics; model reads
# the abstract and the timing view as one instance in a small top. Both
# read the same integrator's constraints and write the figures at every
# port: clock to output at the outputs, and the latest and earliest arrival
# that still meet the checks at the inputs.

proc readback_fail {text} {
  puts "handoff readback: FAIL, $text"
  exit 1
}

foreach key {READBACK_SIDE READBACK_LEFS READBACK_LIBS READBACK_SDC READBACK_OUT IMD_CORNER_ROLE} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    readback_fail "$key is not set"
  }
}
set side $::env(READBACK_SIDE)
set files [concat $::env(READBACK_LEFS) $::env(READBACK_LIBS) [list $::env(READBACK_SDC)]]
if {$side eq "flat"} {
  lappend files $::env(READBACK_DEF) $::env(READBACK_SPEF)
} else {
  lappend files $::env(READBACK_TOP)
}
foreach file $files {
  if {![file exists $file]} {
    readback_fail "missing file $file"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
if {$side eq "flat"} {
  read_def $::env(READBACK_DEF)
} else {
  read_verilog $::env(READBACK_TOP)
  link_design imd_readback_top
}

# The abstract and the timing view must name the same signal pins
if {$side eq "model"} {
  set master [[ord::get_db] findMaster imd_top]
  if {$master eq "NULL"} {
    readback_fail "the LEF holds no imd_top"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  # A bus is listed with its bits, which alone are compared
  set lib_names [lmap port [get_lib_pins imd_top/*] {get_property $port name}]
  set lib_pins {}
  foreach name $lib_names {
    if {[lsearch -glob $lib_names "$name\\\[*"] < 0} {
      lappend lib_pins $name
    }
  }
  set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
  set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
  if {[llength $only_lef] || [llength $only_lib]} {
    readback_fail "LEF and Liberty pins differ: LEF only [lrange $only_lef 0 4], Liberty only [lrange $only_lib 0 4]"
  }
  puts "handoff readback: [llength $lef_pins] signal pins alike in the LEF and the Liberty"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
  read_spef $::env(READBACK_SPEF)
}

# ----------------------------------------------------------------------------
# Figures at the ports
# ----------------------------------------------------------------------------
# Each line: kind, port, clock, value in ps. For an input the value is the
# arrival at the port plus the slack (max) or less it (min).
proc path_ends {direction port delay} {
  return [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

set figures [open $::env(READBACK_OUT).tmp w]
foreach clock [all_clocks] {
  puts $figures "clock [get_name $clock] [get_property $clock period]"
}
set count 0
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_sources || $name in {VDD VSS}} {
    continue
  }
  set direction [get_property $port direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      foreach end [path_ends -from $port $delay] {
        set first [lindex [get_property $end points] 0]
        set arrival [get_property $first arrival]
        set slack [get_property $end slack]
        if {$delay eq "max"} {
          set value [expr {$arrival + $slack}]
        } else {
          set value [expr {$arrival - $slack}]
        }
        puts $figures [format "in_%s %s %s %.2f" $delay $name [clock_name [get_property $end endpoint_clock]] $value]
        incr count
      }
    } else {
      foreach end [path_ends -to $port $delay] {
        set last [lindex [get_property $end points] end]
        puts $figures [format "out_%s %s %s %.2f" $delay $name [clock_name [get_property $end startpoint_clock]] \
                         [get_property $last arrival]]
        incr count
      }
    }
  }
}
close $figures
file rename -force $::env(READBACK_OUT).tmp $::env(READBACK_OUT)
puts "handoff readback: $side, $::env(IMD_CORNER_ROLE) corner, $count figures"
