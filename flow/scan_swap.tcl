# ============================================================================
# scan_swap.tcl  Plain flops replaced by their scan twins
# ============================================================================

# The twin has the flop's pins plus SI and SE, so each flop is rebuilt under
# its own name with its nets. SE joins scan_en; SI stays open for the stitch.
set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net on port $scan_enable_port"
}

proc scan_twin_of {master} {
  foreach {plain scan} $::scan_twins {
    if {[string first $plain $master] == 0} {
      return $scan[string range $master [string length $plain] end]
    }
  }
  return ""
}

proc scan_excluded {name} {
  set plain [string map {\\ {}} $name]
  foreach pattern $::scan_exclude {
    if {[regexp $pattern $plain]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {![string match DFF* $master]} {
    continue
  }
  set twin [scan_twin_of $master]
  if {[scan_excluded $name]} {
    if {$twin ne ""} {
      error "reset synchronizer flop $name ($master) has no asynchronous reset"
    }
    lappend kept $name
    continue
  }
  if {$twin eq ""} {
    error "flop $name ($master) has no scan twin and is not a reset synchronizer"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced, [llength $kept] kept without scan"
foreach name $kept {
  puts "  kept $name"
}
