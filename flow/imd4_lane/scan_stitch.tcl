# ============================================================================
# scan_stitch.tcl  Lane scan chains stitched by location
# ============================================================================

# The scan flops are cut into equal vertical strips, one chain a strip. A
# chain visits its strip one clock net at a time, up and down the column in
# turn, and a lockup latch on the launching clock is put wherever the clock
# changes. The latch opens on the low phase of the launching clock and
# stands beside the capturing flop. Spare flops, whose gated groups hold
# two flops each, end the chains. Each chain starts at its scan input and
# its last flop drives the buffer of its scan output, which the RTL tied
# low.
set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set lockup [$db findMaster $lockup_master]
set band   [expr {round(5.0 * $dbu)}]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# A flop held against repair, as the spare flops are, is let go for its
# chain pins only
proc chain_connect {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch $held
}

proc output_net {inst} {
  set net [net_of $inst QN]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    chain_connect $inst QN $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops and their domains
# ----------------------------------------------------------------------------
set flops {}
set group_sizes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clock [net_of $inst CLK]
  if {$clock eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  dict set flops $inst [list \
    [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$clock getName]]
  dict incr group_sizes [$clock getName]
}

set flop_count [dict size $flops]

# The lane holds no synchronizer, so every flop is a unit of its own
set units {}
dict for {inst info} $flops {
  lappend units [list {*}$info [list $inst]]
}

# ----------------------------------------------------------------------------
# Strips of equal length
# ----------------------------------------------------------------------------
set units [lsort -integer -index 0 $units]
set sizes {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  lappend sizes [expr {($flop_count * ($k + 1)) / $scan_chain_count - ($flop_count * $k) / $scan_chain_count}]
}
set strips [lrepeat $scan_chain_count {}]
set k 0
set filled 0
foreach unit $units {
  set count [llength [lindex $unit 3]]
  if {$filled >= [lindex $sizes $k] && $k < $scan_chain_count - 1} {
    incr k
    set filled 0
  }
  lset strips $k [concat [lindex $strips $k] [list $unit]]
  incr filled $count
}

# A pair can overfill a strip by one flop: pass single flops along to even out
proc strip_size {strip} {
  set total 0
  foreach unit $strip {
    incr total [llength [lindex $unit 3]]
  }
  return $total
}
for {set k 0} {$k < $scan_chain_count - 1} {incr k} {
  while {[strip_size [lindex $strips $k]] != [lindex $sizes $k]} {
    set here [lindex $strips $k]
    set next [lindex $strips [expr {$k + 1}]]
    if {[strip_size $here] > [lindex $sizes $k]} {
      set index [lindex [lsearch -all -index 3 -regexp $here {^\S+$}] end]
      set unit  [lindex $here $index]
      lset strips $k [lreplace $here $index $index]
      lset strips [expr {$k + 1}] [linsert $next 0 $unit]
    } else {
      set index [lindex [lsearch -all -index 3 -regexp $next {^\S+$}] 0]
      set unit  [lindex $next $index]
      lset strips [expr {$k + 1}] [lreplace $next $index $index]
      lset strips $k [concat $here [list $unit]]
    }
  }
}

# ----------------------------------------------------------------------------
# Order inside a strip
# ----------------------------------------------------------------------------
proc serpentine {units upward} {
  set rows {}
  foreach unit $units {
    dict lappend rows [expr {[lindex $unit 1] / $::band}] $unit
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    set order [concat $order $row]
    set eastward [expr {!$eastward}]
  }
  return $order
}

set chains {}
foreach strip $strips {
  set domains {}
  set riders {}
  foreach unit $strip {
    if {[dict get $group_sizes [lindex $unit 2]] < $scan_group_min} {
      lappend riders $unit
    } else {
      dict lappend domains [lindex $unit 2] $unit
    }
  }
  set weights {}
  dict for {clock members} $domains {
    set sum 0
    foreach unit $members {
      incr sum [lindex $unit 1]
    }
    lappend weights [list $clock [expr {$sum / [llength $members]}]]
  }
  # Clock nets from the south up, each up or down the strip in turn
  set order {}
  set upward 1
  foreach entry [lsort -integer -index 1 $weights] {
    set order [concat $order [serpentine [dict get $domains [lindex $entry 0]] $upward]]
    set upward [expr {!$upward}]
  }

  # Gated groups of a few flops, such as the spare clusters' pairs, end the
  # chain, each next to the one before it. A spare flop that fed a
  # register's scan input would stand in that register's cone, and the
  # equivalence check cannot decide a register that has no counterpart and
  # takes no functional edge. At the end they feed only the scan output.
  set last [lindex $order end]
  while {[llength $riders] > 0} {
    set best 0
    set reach -1
    for {set index 0} {$index < [llength $riders]} {incr index} {
      set unit [lindex $riders $index]
      set distance [expr {abs([lindex $unit 0] - [lindex $last 0]) + abs([lindex $unit 1] - [lindex $last 1])}]
      if {$reach < 0 || $distance < $reach} {
        set reach $distance
        set best $index
      }
    }
    set last [lindex $riders $best]
    lappend order $last
    set riders [lreplace $riders $best $best]
  }

  set chain {}
  foreach unit $order {
    foreach inst [lindex $unit 3] {
      lappend chain $inst
    }
  }
  lappend chains $chain
}

# ----------------------------------------------------------------------------
# Chain tails
# ----------------------------------------------------------------------------
# Each scan output is driven by a buffer whose input the stitch takes over
set tails {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set port [$block findBTerm "$scan_out_port\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on port $scan_out_port\[$k\]"
  }
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} {
    error "scan output $scan_out_port\[$k\] has no buffer driver"
  }
  dict set tails $k $driver
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set report [open $stage_dir/scan_chains.txt w]
puts $report "# chain position instance master clock"
set lockups 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set chain [lindex $chains $k]
  set head  [$block findBTerm "$scan_in_port\[$k\]"]
  if {$head eq "NULL"} {
    error "no port $scan_in_port\[$k\]"
  }
  set net [$head getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$k\]"]
    $head connect $net
  }
  set previous_clock ""
  set previous ""
  set position 0
  # No latch follows a rider: its gate puts it a cell later than the trees
  # around it, so the next flop takes its clock no later, and the shift
  # mode's hold repair covers the rest.
  foreach inst $chain {
    set clock [net_of $inst CLK]
    set rider [expr {$previous ne "" && [dict get $group_sizes [$previous_clock getName]] < $scan_group_min}]
    if {$previous ne "" && $clock ne $previous_clock && !$rider} {
      set box   [$inst getBBox]
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${k}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $previous_clock
      set net [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      puts $report "$k $position [$latch getName] $lockup_master [$previous_clock getName]"
      incr position
      incr lockups
    }
    chain_connect $inst SI $net
    puts $report "$k $position [$inst getName] [[$inst getMaster] getName] [$clock getName]"
    incr position
    set net [output_net $inst]
    set previous $inst
    set previous_clock $clock
  }

  # Tail gate: the tie-low is replaced by the last flop
  set gate [dict get $tails $k]
  set pin  [$gate findITerm A]
  set tie  [$pin getNet]
  $pin disconnect
  $pin connect $net
  puts $report "$k $position [$gate getName] [[$gate getMaster] getName] -"
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
}
close $report
puts "scan stitch: $scan_chain_count chains of [join $sizes { }] flops, $lockups lockup latches"
