# ============================================================================
# flat_clocks.tcl  Clock slew, skew and insertion delay across both levels
# ============================================================================
# One session a corner and mode, on the top with every lane linked in, in
# the static timer.
# FLAT_OUT gets one line a clock tree pin in the released clock slew
# format. FLAT_FIGURES_OUT, when set, gets the released skew and insertion
# delay lines, and FLAT_LEVELS_OUT the insertion delay of each level.
source [file join [file dirname [info script]] flat_load.tcl]
set name "flat clocks"
set out_file [flat_env $name FLAT_OUT]
flat_load $name
set lanes $::flat_lanes

# Kind of a load by its master, as the released clock checks name them
proc pin_kind {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^fakeram} $master]} {
    return macro
  }
  if {[regexp {^ICG} $master]} {
    return [expr {[get_property $pin lib_pin_name] in {CLK GCLK} ? "gate" : "logic"}]
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  if {[regexp {^(DLL|DHL)} $master]} {
    return latch
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return register
  }
  return logic
}

# ----------------------------------------------------------------------------
# Clock network from each clock port, through both levels
# ----------------------------------------------------------------------------
# A net that enters a lane goes on as the lane's net of the same name as
# the port, below the lane's pin. Each entry is {pin kind net clock_port
# role object}.
set network {}
set seen [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set queue [list [list [get_nets $port] $source port]]
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] net driver kind
      set queue [lrange $queue 1 end]
      set net_name [get_full_name $net]
      if {[dict exists $seen $net_name]} {
        continue
      }
      dict set seen $net_name 1
      if {$driver ne ""} {
        lappend network [list [get_full_name $driver] $kind $net_name $port driver $driver]
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[get_property $load is_hierarchical]} {
          set inner [get_nets -quiet $load_name]
          if {$inner eq ""} {
            flat_fail $name "no net below the lane pin $load_name"
          }
          lappend queue [list $inner "" ""]
          continue
        }
        set load_kind [pin_kind $load]
        lappend network [list $load_name $load_kind $net_name $port load $load]
        if {$load_kind in {buffer inverter gate}} {
          foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} {
              lappend queue [list $next $output $load_kind]
            }
          }
        }
      }
    }
  }
}

# Clock nets without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed [dict create]
foreach word [split $annotation] {
  dict set listed [string map {\\ {}} $word] 1
}
set unannotated {}
set repeaters 0
set port_repeaters [dict create]
foreach entry $network {
  lassign $entry pin kind net port role
  if {$role eq "driver" && [dict exists $listed $pin]} {
    lappend unannotated $pin
  }
  if {$kind in {buffer inverter} && $role eq "load"} {
    incr repeaters
    dict incr port_repeaters $port
  }
}

# ----------------------------------------------------------------------------
# Slew at each pin
# ----------------------------------------------------------------------------
set stream [open $out_file.tmp w]
puts $stream "# def flat [llength $lanes] lanes, $::env(FLAT_TOP_NETLIST) and $::env(FLAT_LANE_NETLIST)"
puts $stream "# sdc $::env(FLAT_SDC) role $::env(IMD_CORNER_ROLE)"
puts $stream "# pin kind net clock_port rise_ps fall_ps"
foreach entry $network {
  lassign $entry pin kind net port role
  set timed [lindex $entry 5]
  puts $stream [format "%s %s %s %s %.2f %.2f" $pin $kind $net $port \
    [get_property $timed slew_max_rise] [get_property $timed slew_max_fall]]
}
puts $stream "# repeaters $repeaters"
puts $stream "# unannotated [llength $unannotated] [lrange $unannotated 0 9]"
puts $stream "# pins [llength $network]"
close $stream
file rename -force $out_file.tmp $out_file
puts "$name: [llength $network] clock pins, $repeaters repeaters, [llength $unannotated] unannotated, written to $out_file"

if {![info exists ::env(FLAT_FIGURES_OUT)] || $::env(FLAT_FIGURES_OUT) eq ""} {
  exit 0
}

# ----------------------------------------------------------------------------
# Skew and insertion delay at every register of both levels
# ----------------------------------------------------------------------------
proc skew_by_clock {option} {
  with_output_to_variable text [concat report_clock_skew $option -digits 3]
  set skew [dict create]
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock\s+(\S+)} $line -> clock]} {
      continue
    }
    if {$clock ne "" && [regexp {^\s*(-?[0-9.]+)\s+(setup|hold) skew} $line -> value]} {
      dict set skew $clock $value
    }
  }
  return $skew
}
set setup_skew [skew_by_clock {}]
set hold_skew  [skew_by_clock {-hold}]

set lines {}
set level_lines {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set latencies {}
  set by_level [dict create]
  set held 0
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(fakeram|ICG)} [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    # A register behind a gate that the mode holds closed has no arrival
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      incr held
      continue
    }
    set latency [expr {($early + $late) / 2.0}]
    lappend latencies $latency
    dict lappend by_level [flat_level [get_full_name $pin] $lanes] $latency
  }
  if {$held > 0} {
    lappend lines "held $clock_name pins $held"
  }
  if {[llength $latencies] == 0} {
    lappend lines "clock $clock_name pins 0"
    continue
  }
  set setup [expr {[dict exists $setup_skew $clock_name] ? [dict get $setup_skew $clock_name] : "none"}]
  set hold  [expr {[dict exists $hold_skew $clock_name] ? [dict get $hold_skew $clock_name] : "none"}]
  set mean  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  lappend lines [format "clock %s pins %d min_ps %.2f max_ps %.2f mean_ps %.2f setup_skew_ps %s hold_skew_ps %s" \
    $clock_name [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    $mean $setup $hold]
  dict for {level values} $by_level {
    lappend level_lines [format "level %s clock %s pins %d min_ps %.2f max_ps %.2f mean_ps %.2f" $level $clock_name \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
foreach clock [all_clocks] {
  set count 0
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    if {[dict exists $port_repeaters $port]} {
      incr count [dict get $port_repeaters $port]
    }
  }
  lappend lines "tree [get_name $clock] repeaters $count"
}

set figures_file $::env(FLAT_FIGURES_OUT)
set stream [open $figures_file.tmp w]
puts $stream "# def flat [llength $lanes] lanes, $::env(FLAT_TOP_NETLIST) and $::env(FLAT_LANE_NETLIST)"
puts $stream "# sdc $::env(FLAT_SDC) role $::env(IMD_CORNER_ROLE)"
foreach line $lines {
  puts $stream $line
}
puts $stream "# lines [llength $lines]"
close $stream
file rename -force $figures_file.tmp $figures_file

set levels_file [flat_env $name FLAT_LEVELS_OUT]
set stream [open $levels_file w]
foreach line $level_lines {
  puts $stream $line
}
close $stream
puts "$name: [llength $lines] figure lines written to $figures_file"
