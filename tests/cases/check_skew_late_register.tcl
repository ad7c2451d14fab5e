# Puts twelve buffers in front of one register's clock pin, so that it is clocked far later than the rest.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pin [sta::sta_to_db_pin [lindex [all_registers -edge_triggered -clock_pins] 0]]
lassign [[$pin getInst] getLocation] x y
for {set i 0} {$i < 12} {incr i} {
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block $master late_clock_buffer_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set late_net [odb::dbNet_create $block late_clock_net_$i]
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $late_net
  $pin connect $late_net
}
