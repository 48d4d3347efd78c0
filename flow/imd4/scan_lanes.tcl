# ============================================================================
# scan_lanes.tcl  Chains of the top passed through the lane chains
# ============================================================================

# Sourced after the stitch of the top's own flops. Chain c runs from
# scan_in[c] through its share of the top's flops, then through a lockup
# latch on the last flop's clock into lane k's scan_in[j] (k = c / 2,
# j = c % 2), and from the lane's scan_out[j] into the chain's scan output
# gate. The lane's registers hang on the lane's own tree, another tree than
# the top's registers, so every chain gets a latch there. It stands in the
# south channel below the lane's scan pins.
set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set lockup [$db findMaster $lockup_master]
set lanes  [lane_instances]

proc lane_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "lane [$inst getName] has no pin $name"
  }
  return $iterm
}

# A net left with only a tie cell, as the RTL ties unused scan inputs, goes
# with its tie
proc drop_tie_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  } elseif {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
  }
}

# Timing-driven placement may have buffered the net from a lane's scan
# output to its gate, whose input the stitch has since taken. Buffers left
# driving nothing go.
proc prune_dangling {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match INV* $master])} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      prune_dangling $output
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr ::pruned
      }
    }
  }
}
set pruned 0

# Chain lines as the stitch wrote them, by chain
set chain_file $stage_dir/scan_chains.txt
set chain_lines [dict create]
set handle [open $chain_file r]
set header [gets $handle]
while {[gets $handle line] >= 0} {
  dict lappend chain_lines [lindex $line 0] $line
}
close $handle

set tails {}
foreach inst [$block getInsts] {
  if {[regexp $scan_tail_pattern [$inst getName] -> chain]} {
    dict set tails $chain $inst
  }
}

set report [open $chain_file w]
puts $report $header
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set lane [lindex $lanes [expr {$chain / $lane_chains_per_lane}]]
  set part [expr {$chain % $lane_chains_per_lane}]
  set gate [dict get $tails $chain]
  set gate_pin [$gate findITerm $scan_tail_pin]
  set top_tail [$gate_pin getNet]
  set lines [dict get $chain_lines $chain]
  set tail_line [lindex $lines end]
  set lines [lrange $lines 0 end-1]
  set last_flop [$block findInst [lindex [lindex $lines end] 2]]
  if {$last_flop eq "NULL"} {
    error "chain $chain: last flop [lindex [lindex $lines end] 2] not found"
  }
  # The latch takes the core clock, whose tree reaches the south channel,
  # rather than the last flop's, which is often a spare cluster's gated
  # clock without a tree of its own. In shift mode both come from the scan
  # clock, and the latch still opens only in the low phase.
  set clock [[$block findBTerm core_clk] getNet]

  # Lane input: off whatever the RTL tied it to, onto the latch
  set lane_in [lane_pin $lane "scan_in\[$part\]"]
  set old_net [$lane_in getNet]
  if {$old_net ne "NULL"} {
    $lane_in disconnect
    drop_tie_net $old_net
  }
  set pin_box [$lane_in getBBox]
  set latch [odb::dbInst_create $block $lockup "scan_lockup_lane_$chain"]
  [$latch findITerm D]   connect $top_tail
  [$latch findITerm CLK] connect $clock
  set latch_net [odb::dbNet_create $block "scan_lockup_lane_${chain}_q"]
  [$latch findITerm Q] connect $latch_net
  $lane_in connect $latch_net
  $latch setLocation [$pin_box xMin] [expr {[$pin_box yMin] - round(3.0 * $dbu)}]
  $latch setPlacementStatus PLACED

  # Lane output onto the scan output gate
  set lane_out [lane_pin $lane "scan_out\[$part\]"]
  set out_net  [$lane_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "lane_scan_out_$chain"]
    $lane_out connect $out_net
  }
  prune_dangling $out_net
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $lane_out && $iterm ne $gate_pin} {
      error "chain $chain: lane scan output net [$out_net getName] also reaches [[$iterm getInst] getName]"
    }
  }
  $gate_pin disconnect
  $gate_pin connect $out_net

  set position [llength $lines]
  foreach line $lines {
    puts $report $line
  }
  puts $report "$chain $position [$latch getName] $lockup_master [$clock getName]"
  puts $report "$chain [expr {$position + 1}] [$lane getName] [[$lane getMaster] getName] core_clk scan_in\[$part\] scan_out\[$part\]"
  puts $report "$chain [expr {$position + 2}] [lrange $tail_line 2 end]"
}
close $report
puts "scan lanes: $scan_chain_count chains passed through [llength $lanes] lanes with $scan_chain_count lockup latches,\
  $pruned buffers without loads removed"
