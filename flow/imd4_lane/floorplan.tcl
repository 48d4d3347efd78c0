# ============================================================================
# floorplan.tcl  Lane outline, SRAMs, rows, bus band, scan flops
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $stage_dir/floorplan/outline.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The detector pair stands side by side on the north edge, mirrored, and
# the MAC SRAM on the south edge below the east one of the pair. All pins
# face west into a channel, so the lane's logic lies west of and between
# the SRAMs.
set roles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set role ""
  foreach {candidate pattern} $macro_roles {
    if {[regexp $pattern $name]} {
      set role $candidate
    }
  }
  if {$role eq ""} {
    error "macro $name matches no role"
  }
  dict set roles $role $inst
}
foreach role [dict keys $macro_roles] {
  if {![dict exists $roles $role]} {
    error "no macro takes the role $role"
  }
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# The SRAM pins are short M4 stubs on the west edge, which the router can
# only enter along an M4 track. A macro is moved off the core edge, up or
# down as the core allows, until the centre of its first signal pin lies
# on a track.
proc on_pin_track {master y orient direction} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set height [$master getHeight]
  set pin_y  ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [$box getTechLayer]
        break
      }
      break
    }
    break
  }
  if {$pin_y eq ""} {
    error "macro [$master getName] has no signal pin"
  }
  if {$orient eq "MX"} {
    set pin_y [expr {$height - $pin_y}]
  }
  set grid    [[ord::get_db_block] findTrackGrid $layer]
  set pattern [$grid getGridPatternY 0]
  lassign $pattern origin count step
  set place [expr {round($y * $dbu)}]
  set off   [expr {(($place + $pin_y - $origin) % $step + $step) % $step}]
  if {$off != 0} {
    set place [expr {$direction eq "up" ? $place + $step - $off : $place - $off}]
  }
  return [expr {double($place) / $dbu}]
}

set sample     [[dict get $roles mac_ram] getMaster]
set ram_width  [expr {double([$sample getWidth]) / $dbu}]
set ram_height [expr {double([$sample getHeight]) / $dbu}]
set x1 [expr {$core_llx + [snap [expr {$core_width - $macro_east_margin - $ram_width}] $site_width]}]
set x0 [expr {$x1 - $macro_pin_channel - $ram_width}]
set north [on_pin_track $sample [expr {$core_ury - $ram_height}] MX down]
set south [on_pin_track $sample $core_lly R0 up]
set places [list \
  det_ram0 $x0 $north MX \
  det_ram1 $x1 $north MX \
  mac_ram  $x1 $south R0]

set keepouts {}
set macro_report [open $stage_dir/floorplan/macros.txt w]
foreach {role x y orient} $places {
  set inst [dict get $roles $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set llx [expr {double([$box xMin]) / $dbu}]
  set lly [expr {double([$box yMin]) / $dbu}]
  set urx [expr {double([$box xMax]) / $dbu}]
  set ury [expr {double([$box yMax]) / $dbu}]
  puts $macro_report [format "%s %s %s %s %.3f %.3f %.3f %.3f" \
    [$inst getName] [[$inst getMaster] getName] $role $orient $llx $lly $urx $ury]

  # Pin channel on the west, halo on the other sides
  set keepout [list \
    [expr {max($core_llx, $llx - $macro_pin_channel)}] \
    [expr {max($core_lly, $lly - $macro_halo)}] \
    [expr {min($core_urx, $urx + $macro_halo)}] \
    [expr {min($core_ury, $ury + $macro_halo)}]]
  lappend keepouts $keepout
  create_blockage -region $keepout -inst [$inst getName]
}
close $macro_report

# ----------------------------------------------------------------------------
# Rows outside the keep-outs
# ----------------------------------------------------------------------------
# Pieces narrower than a strap pitch could miss both supply straps
set min_row_sites [expr {int(ceil($min_row_width / $site_width))}]
foreach row [$block getRows] {
  set box  [$row getBBox]
  set ylo  [$box yMin]
  set yhi  [$box yMax]
  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 * $dbu < $yhi && $ky1 * $dbu > $ylo} {
      lappend cuts [list [expr {round($kx0 * $dbu)}] [expr {round($kx1 * $dbu)}]]
    }
  }
  if {$cuts eq {}} {
    continue
  }
  set site    [$row getSite]
  set pitch   [$site getWidth]
  set orient  [$row getOrient]
  set name    [$row getName]
  set start   [$box xMin]
  set stop    [$box xMax]
  odb::dbRow_destroy $row
  set pieces {}
  set from $start
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cx0 cx1
    lappend pieces [list $from [expr {min($stop, $cx0)}]]
    set from [expr {max($from, $cx1)}]
  }
  lappend pieces [list $from $stop]
  set index 0
  foreach piece $pieces {
    lassign $piece px0 px1
    set first [expr {$start + int(ceil(double($px0 - $start) / $pitch)) * $pitch}]
    set sites [expr {int(floor(double($px1 - $first) / $pitch))}]
    if {$sites >= $min_row_sites} {
      odb::dbRow_create $block ${name}_$index $site $first $ylo $orient HORIZONTAL $sites $pitch
      incr index
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/scan_swap.tcl

write_stage 2_1_floorplan
