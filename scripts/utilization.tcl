# ============================================================================
# utilization.tcl  Starting utilization of the floorplan database
# ============================================================================
# Writes to CHECK_OUT: cells, macros, their areas and the core area in um2.
source [file join [file dirname [info script]] check_session.tcl]
set name "utilization"
set lefs     [check_env $name CHECK_LEFS]
set def      [check_env $name CHECK_FLOORPLAN_DEF]
set out_file [check_env $name CHECK_OUT]
check_files $name [concat $lefs [list $def]]

foreach lef $lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set stream [open $out_file.tmp w]
puts $stream "# def $def"
puts $stream [format "cells %d flops %d cell_area_um2 %.3f macros %d macro_area_um2 %.3f core_area_um2 %.3f" \
  $cells $flops $cell_area $macros $macro_area $core_area]
close $stream
file rename -force $out_file.tmp $out_file
puts "utilization: written $out_file"
