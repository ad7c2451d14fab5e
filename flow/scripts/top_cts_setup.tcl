source $::env(RTI_FLOW)/cts_setup.tcl

# TILES AND SRAMS OFF THE STOCK TREE
# The tree builder would put the tiles and SRAMs on one macro tree of its own, balanced coarsely against the
# registers. The tiles get the array's H-tree after the registers' tree is built, and each SRAM a leaf of the
# registers' tree beside it, so their clock pins wait on nets of their own meanwhile.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set array_net [odb::dbNet_create $block clock_array]
set sram_net [odb::dbNet_create $block clock_sram]
$array_net setSigType CLOCK
$sram_net setSigType CLOCK
set tiles 0
set srams 0
foreach pin [$clock_net getITerms] {
  set master [[$pin getInst] getMaster]
  if {[$master getName] eq "rti_tile"} {
    $pin disconnect
    $pin connect $array_net
    incr tiles
  } elseif {[$master getName] eq "fakeram7_64x256"} {
    $pin disconnect
    $pin connect $sram_net
    incr srams
  }
}
if {$tiles != 16 || $srams != 4} {
  utl::error FLW 991 "expected 16 tile and 4 SRAM clock pins on core_clk, found $tiles and $srams"
}

# CLOCK LAYERS
# The trunk and H-tree cross up to 1,000 um, so clock nets take M4 to M7, whose resistance the M5 estimate
# of the wires stands for.
set_routing_layers -clock M4-M7

# HOLD REGISTER OFF THE STOCK TREE
# The register that drives every tile's hold pin sits at the middle of the array, 500 um from the west end.
# On the registers' tree it would be a branch of its own that the builder balances by delaying every other
# register, so it waits on its own net and takes the H-tree's clock after the tree is built.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}
set hold_net [odb::dbNet_create $block clock_hold]
$hold_net setSigType CLOCK
set tile [lindex [lmap pin [$array_net getITerms] {$pin getInst}] 0]
set driver [driver_of [[$tile findITerm hold] getNet]]
while {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
  set driver [driver_of [[$driver findITerm A] getNet]]
}
if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
  utl::error FLW 990 "no register drives the tiles' hold pins"
}
set pin [$driver findITerm CLK]
if {[$pin getNet] ne $clock_net} {
  utl::error FLW 989 "the hold register [$driver getName] is not clocked straight from core_clk"
}
$pin disconnect
$pin connect $hold_net
