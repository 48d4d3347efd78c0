# ============================================================================
# check_session.tcl  Final layout, one corner and mode, for own checks
# ============================================================================
# Sourced by the check scripts. The environment names the inputs:
# CHECK_LEFS, CHECK_DEF, CHECK_LIBS, CHECK_SDC, CHECK_SPEF and IMD_CORNER_ROLE.

proc check_fail {name text} {
  puts "$name: FAIL, $text"
  exit 1
}

proc check_env {name key} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    check_fail $name "$key is not set"
  }
  return $::env($key)
}

proc check_files {name files} {
  foreach file $files {
    if {![file exists $file]} {
      check_fail $name "missing file $file"
    }
  }
}

# ----------------------------------------------------------------------------
# Layout, views and constraints
# ----------------------------------------------------------------------------
proc check_load {name {with_parasitics 1}} {
  set lefs [check_env $name CHECK_LEFS]
  set def  [check_env $name CHECK_DEF]
  set libs [check_env $name CHECK_LIBS]
  set sdc  [check_env $name CHECK_SDC]
  check_env $name IMD_CORNER_ROLE
  check_files $name [concat $lefs [list $def] $libs [list $sdc]]

  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  foreach lib $libs {
    read_liberty $lib
  }

  # Port budgets follow the built tree
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  if {$with_parasitics} {
    set spef [check_env $name CHECK_SPEF]
    check_files $name [list $spef]
    read_spef $spef
  }
}

# ----------------------------------------------------------------------------
# Clock network by tracing from the clock sources
# ----------------------------------------------------------------------------
# The SRAM's Liberty does not mark it as a macro, its LEF does
proc is_block {cell} {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

proc pin_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[is_block $cell]} {
    return macro
  }
  if {[regexp {^ICG} $master]} {
    if {[get_property $pin lib_pin_name] in {CLK GCLK}} {
      return gate
    }
    return logic
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  if {[regexp {^DLL|^DHL} $master]} {
    return latch
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return register
  }
  return logic
}

# Returns a list of {pin kind net clock_port role} for every pin on a clock net:
# the driver and every load. Buffers, inverters and clock gates are passed
# through, any other cell ends the trace.
proc clock_network {} {
  set found {}
  set seen [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      set queue [list $source]
      while {[llength $queue] > 0} {
        set driver [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[get_property $driver is_port]} {
          set bterm [[ord::get_db_block] findBTerm [get_full_name $driver]]
          if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
          }
          set net [get_nets -quiet [[$bterm getNet] getName]]
        } else {
          set net [get_nets -quiet -of_objects $driver]
        }
        if {$net eq "" || $net eq "NULL"} {
          continue
        }
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
          continue
        }
        dict set seen $net_name 1
        if {[get_property $driver is_port]} {
          lappend found [list $driver port $net_name $port driver]
        } else {
          lappend found [list $driver [pin_kind $driver] $net_name $port driver]
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set kind [pin_kind $load]
          lappend found [list $load $kind $net_name $port load]
          if {$kind in {buffer inverter gate}} {
            set cell [get_cells -of_objects $load]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
              lappend queue $output
            }
          }
        }
      }
    }
  }
  return $found
}
