# ============================================================================
# eco.tcl  Timing and limit repair on the routed design
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
read_guides $stage_dir/5_1_groute.guide

# ----------------------------------------------------------------------------
# Modes, corners and extracted wires
# ----------------------------------------------------------------------------
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        lappend macro_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set scene_mode_commands {
  set_path_margin -hold [expr {$macro_hold_margin - $hold_margin}] -to [get_pins $macro_inputs]
  set_path_margin -hold $scan_in_hold_margin -from [get_ports ${scan_in_port}*]
}
source $::env(FLOW_DIR)/scenes.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# The scan enable is held constant in both modes, which leaves its tree
# without a slew until the case analysis is lifted. Its limits are judged
# in the shift mode with scan_en free.
proc count_violations {} {
  set counts {}
  foreach kind {max_slew max_capacitance} {
    with_output_to_variable text {report_check_types -$kind -violators}
    dict set counts $kind [regexp -all -line {\(VIOLATED\)} $text]
  }
  return $counts
}

proc eco_figures {label scenes} {
  foreach scene $scenes {
    with_output_to_variable setup {report_checks -path_delay max -scenes $scene -format slack_only}
    with_output_to_variable hold {report_checks -path_delay min -scenes $scene -format slack_only}
    set setup_slack [lindex [lsort -real [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $setup]] 0]
    set hold_slack [lindex [lsort -real [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $hold]] 0]
    if {$setup_slack eq "" || $hold_slack eq ""} {
      error "eco: no slack read for scene $scene"
    }
    puts "eco $label $scene setup $setup_slack hold $hold_slack"
    dict set ::eco_slack $label $scene [list $setup_slack $hold_slack]
  }
  set counts [count_violations]
  puts "eco $label slew_violations [dict get $counts max_slew] capacitance_violations [dict get $counts max_capacitance]"
  dict set ::eco_limits $label $counts
}

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set location [$inst getLocation]
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}$location]
  }
  return $state
}

proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------
set eco_slack  [dict create]
set eco_limits [dict create]
eco_figures before $scenes

# Hold is repaired below a floor rather than below zero: sign-off has read
# hold up to 1.4 ps below the flow, and one build left a scan output's hold
# at 0.9 ps in the flow.
set needs_repair 0
foreach scene $scenes {
  lassign [dict get $eco_slack before $scene] setup_slack hold_slack
  if {$hold_slack < $eco_hold_floor || ([string match func_* $scene] && $setup_slack < 0)} {
    set needs_repair 1
  }
}
dict for {kind count} [dict get $eco_limits before] {
  if {$count > 0} {
    set needs_repair 1
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Unchanged cells are locked while the new and resized ones are legalized,
# and every net whose pins were added, removed or moved is routed again.
set before [cell_state $block]
if {$needs_repair} {
  set net_pins [net_state $block]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin 0 -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

  set after [cell_state $block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set after [cell_state $block]
set inserted 0
set resized 0
set moved 0
set touched_insts {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr inserted
    lappend touched_insts $name
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    incr resized
    lappend touched_insts $name
  } elseif {[dict get $before $name] ne $state} {
    incr moved
    lappend touched_insts $name
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}

set rerouted 0
if {$needs_repair} {
  set touched_nets [dict create]
  foreach name $touched_insts {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  # A removed buffer joins two nets, which changes pins of cells that stayed
  dict for {name pins} [net_state $block] {
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
      dict set touched_nets $name [$block findNet $name]
    }
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/reports/eco_drc.rpt -top_routing_layer $top_signal_layer \
    -droute_end_iter $route_end_iteration -verbose 1
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# ----------------------------------------------------------------------------
# Timing after and what changed
# ----------------------------------------------------------------------------
eco_figures after $scenes
if {$inserted + $removed + $resized + $moved == 0} {
  puts "eco: changed nothing (repair [expr {$needs_repair ? {ran} : {not needed}}])"
} else {
  puts "eco: inserted $inserted, removed $removed, resized $resized, moved $moved cells; rerouted $rerouted nets"
}
puts "figure eco_cells_changed [expr {$inserted + $removed + $resized + $moved}]"
puts "figure eco_nets_rerouted $rerouted"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

write_stage 5_3_eco
