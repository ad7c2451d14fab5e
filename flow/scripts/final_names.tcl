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
utl::info FLW 986 "final: $renamed nets renamed apart from instances"
