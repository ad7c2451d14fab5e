# Adds 1 ns to one wire from tile 3 to tile 4, as a detour through the channel would.
set hop [sta::find_pin {u_tile[4]/lead_in[0]}]
set loads {}
set connected [$hop connected_pin_iterator]
while {[$connected has_next]} {
  set pin [$connected next]
  if {[$pin is_leaf] && [$pin is_driver]} {
    set driver $pin
  } elseif {[$pin is_leaf] && [$pin is_load]} {
    lappend loads $pin
  }
}
$connected finish
set_assigned_delay -net -from $driver -to $loads 1000
