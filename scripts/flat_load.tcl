# ============================================================================
# flat_load.tcl  Netlists and parasitics of both derivative levels
# ============================================================================
# Sourced by the flat timing and clock scripts, in the static timer alone
# or in the layout tool. FLAT_SCOPE picks what is loaded: flat (the top
# with every lane netlist linked in), top (the top with the lanes' timing
# views) or lane (one lane alone).

proc flat_fail {name text} {
  puts "$name: FAIL, $text"
  exit 1
}

proc flat_env {name key} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    flat_fail $name "$key is not set"
  }
  return $::env($key)
}

proc flat_files {name files} {
  foreach file $files {
    if {![file exists $file]} {
      flat_fail $name "missing file $file"
    }
  }
}

# Lane instances of the linked top, by their module's name. Copies after
# the first are linked under uniquified module names.
proc flat_lanes {module} {
  set lanes {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[string first / $name] < 0 && [string match "${module}*" [get_property $cell ref_name]]} {
      lappend lanes $name
    }
  }
  return [lsort -dictionary $lanes]
}

# Level of an instance or pin path: a lane's name or top
proc flat_level {path lanes} {
  foreach lane $lanes {
    if {[string equal -length [expr {[string length $lane] + 1}] "$lane/" $path]} {
      return $lane
    }
  }
  return top
}

# ----------------------------------------------------------------------------
# Views, netlists, constraints and parasitics
# ----------------------------------------------------------------------------
proc flat_load {name} {
  set scope [flat_env $name FLAT_SCOPE]
  set lefs  [flat_env $name FLAT_LEFS]
  set libs  [flat_env $name FLAT_LIBS]
  set sdc   [flat_env $name FLAT_SDC]
  flat_env $name IMD_CORNER_ROLE
  set module [flat_env $name FLAT_LANE_MODULE]
  switch -- $scope {
    flat {
      set netlists [list [flat_env $name FLAT_LANE_NETLIST] [flat_env $name FLAT_TOP_NETLIST]]
      set top [flat_env $name FLAT_TOP_MODULE]
    }
    top {
      set netlists [list [flat_env $name FLAT_TOP_NETLIST]]
      set top [flat_env $name FLAT_TOP_MODULE]
    }
    lane {
      set netlists [list [flat_env $name FLAT_LANE_NETLIST]]
      set top $module
    }
    default {
      flat_fail $name "unknown FLAT_SCOPE $scope"
    }
  }
  # A top without wires yet can be read with FLAT_TOP_SPEF=none for a dry
  # run. Its nets then count as unannotated, which fails every check.
  set spefs {}
  if {$scope ne "lane"} {
    lappend spefs [flat_env $name FLAT_TOP_SPEF]
  }
  if {$scope ne "top"} {
    lappend spefs [flat_env $name FLAT_LANE_SPEF]
  }
  flat_files $name [concat $lefs $libs [list $sdc] $netlists [lsearch -all -inline -not -exact $spefs none]]

  # The layout tool needs the LEF views and keeps the hierarchy only when
  # told. The timer alone reads no LEF and always keeps it.
  set layout_tool [expr {[info commands read_lef] ne ""}]
  if {$layout_tool} {
    foreach lef $lefs {
      read_lef $lef
    }
  }
  foreach lib $libs {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {$scope eq "flat" && $layout_tool} {
    link_design -hier $top
  } else {
    link_design $top
  }

  # Port budgets follow the built tree
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set ::flat_lanes {}
  if {$scope ne "lane"} {
    set ::flat_lanes [flat_lanes $module]
    set count [flat_env $name FLAT_LANE_COUNT]
    if {[llength $::flat_lanes] != $count} {
      flat_fail $name "[llength $::flat_lanes] instances of $module in $top, expected $count"
    }
  }
  if {[lindex $spefs 0] ne "none"} {
    read_spef [lindex $spefs 0]
  }
  if {$scope eq "flat"} {
    foreach lane $::flat_lanes {
      read_spef -path $lane [lindex $spefs 1]
    }
  }
  return $scope
}

# Drivers without parasitics and with part of them, as the timer lists
# them. A driver whose net reaches no other pin, such as the unused carry
# output of an adder, is counted apart, since no timing depends on it.
# Beyond a few thousand the drivers are counted without that look, as
# only a layout without wires has so many.
proc flat_unannotated {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set counts [dict create missing 0 partial 0 open 0]
  set kind ""
  set looked 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set kind missing
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set kind partial
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> driver]} {
      if {[incr looked] <= 5000} {
        set pin [get_pins -quiet $driver]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$pin ne "" && ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2)} {
          dict incr counts open
          continue
        }
      }
      dict incr counts $kind
    }
  }
  return [list [dict get $counts missing] [dict get $counts partial] [dict get $counts open]]
}
