# ============================================================================
# invert_output.tcl  Turns the driver of one output into an inverter
# ============================================================================
# LAYOUT_DB names the database, written back in place, and FAULT_PORT the
# output. The driver must be a buffer, whose pins the inverter shares.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set port [$block findBTerm $::env(FAULT_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "invert_output: no port $::env(FAULT_PORT) with a net"
  exit 1
}

set driver ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
  puts "invert_output: $::env(FAULT_PORT) is not driven by a buffer"
  exit 1
}

set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set buffer [[$driver getMaster] getName]
# Port buffers are held against later repair
$driver setDoNotTouch false
$driver swapMaster $inverter
write_db $::env(LAYOUT_DB)
puts "invert_output: [$driver getName] ($buffer) before $::env(FAULT_PORT) is now an inverter"
