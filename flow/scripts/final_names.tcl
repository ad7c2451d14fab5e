# NET NAMES
# A Verilog netlist cannot hold a wire and a cell of one name, so a net named like an instance gets a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 976 "final: $renamed nets renamed apart from instances"

# PORT NETS
# A Verilog netlist joins a port and the wire of its name. The scan enable's port buffers leave each enable port
# on a new net while the buffered net inside keeps the port's name, which the netlist then read as a second
# driver on the port and an undriven buffer input. A net on exactly one port takes that port's name, and a net
# that held the name first gets a suffix.
set ported 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [$net getName] eq $name} {
    continue
  }
  set holder [$block findNet $name]
  if {$holder ne "NULL"} {
    set suffix 0
    while {[$block findNet "${name}_int$suffix"] ne "NULL"} {
      incr suffix
    }
    $holder rename "${name}_int$suffix"
  }
  $net rename $name
  incr ported
}
utl::info FLW 977 "final: $ported port nets given their ports' names"
