Integration
===========

thrapston-rti is the triangle intersector of one streaming multiprocessor's RT core. It takes ray records from the
RT core and decoded level-2 subtriangles from the micro-mesh decoder, tests every ray against the 16 micro-triangles
of its subtriangle, and returns one 128-bit hit record per ray, in ray arrival order, at one ray a core cycle. The
load-store unit's 512-bit return bus passes straight through the block from its north edge to its south edge. A
32-bit AHB-Lite slave on the fabric clock holds the enables, the counters and the error status. The block is a hard
macro of 16 identical tiles in two rows of eight with the SRAMs and control at the west end, and it is meant to be
abutted between the load-store unit and its other neighbours without changes. What the ports carry, the record
formats and the registers are defined in the Interface note.

Floorplan and port edges
------------------------

The outline is a rectangle about four times as wide as tall. Tiles 0 to 7 form the south row from west to east, and
tiles 8 to 15 the north row from east to west, so tile column ``c`` (0 at the west end) holds tile ``c`` in the south
row and tile ``15 - c`` in the north row. The east end is a turn region without pins.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - edge
     - ports
   * - west, south part
     - ``ray_`` and ``vtx_``
   * - west, middle
     - ``ahb_``, ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n`` and ``scan_``
   * - west, north part
     - ``hit_``
   * - north
     - ``lsu_in[511:0]``, 64 bits over each tile column
   * - south
     - ``lsu_out[511:0]``, 64 bits under each tile column
   * - east
     - none

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - clock
     - frequency
     - uncertainty
     - use
   * - ``core_clk``
     - 1.125 GHz (888.9 ps)
     - 27 ps setup, 10 ps hold
     - everything but the register slave
   * - ``fabric_clk``
     - 500 MHz (2.0 ns)
     - 60 ps setup, 10 ps hold
     - the AHB-Lite slave
   * - both, scan shift
     - 100 MHz
     -
     - shift of every chain

The two clocks are asynchronous to each other, and the block needs no phase or frequency relation between them. Every
crossing is made inside the block through two-flop synchronisers and a four-phase handshake. ``core_clk`` enters on the
west edge and is distributed to the tiles by a balanced tree from the middle of the array. Its targets are an
insertion delay of at most 595 ps, to match the neighbours on the return bus, and a skew of at most 100 ps over every
core register, tiles included. The measured insertion delay and skew are to be measured on the routed block.

Port timing
-----------

The block is constrained with the delays below outside each port. They count from the mean arrival of the port's
clock at the block's registers, not from the clock pin, so the integrator's budget does not depend on the block's
insertion delay. The integrator's logic may change an input between the mean clock arrival and the maximum delay
after it. The block changes an output no earlier than the mean clock arrival and settles it the maximum delay before
the next one, so the integrator's logic has the maximum delay to its capturing register. The clock uncertainty is
taken from the block's share of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 46 10 14 15 15

   * - ports
     - dir
     - clock
     - max delay
     - min delay
   * - ``ray_valid``, ``ray_data``, ``vtx_valid``, ``vtx_data``
     - in
     - ``core_clk``
     - 400 ps
     - 0
   * - ``ray_ready``, ``vtx_ready``
     - out
     - ``core_clk``
     - 400 ps
     - 0
   * - ``hit_ready``
     - in
     - ``core_clk``
     - 445 ps
     - 0
   * - ``hit_valid``, ``hit_data``
     - out
     - ``core_clk``
     - 445 ps
     - 0
   * - ``lsu_in``
     - in
     - ``core_clk``
     - 355 ps
     - 0
   * - ``lsu_out``
     - out
     - ``core_clk``
     - 355 ps
     - 0
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - ``fabric_clk``
     - 800 ps
     - 0
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``fabric_clk``
     - 800 ps
     - 0
   * - ``scan_en``
     - in
     - ``core_clk``
     - 400 ps
     - 0
   * - ``scan_in[5:0]``
     - in
     - ``core_clk``
     - none in functional mode
     - 0
   * - ``scan_out[5:0]``
     - out
     - ``core_clk``
     - 400 ps
     - 0
   * - ``scan_in[6]``
     - in
     - ``fabric_clk``
     - none in functional mode
     - 0
   * - ``scan_out[6]``
     - out
     - ``fabric_clk``
     - 800 ps
     - 0

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R``, and every output with a load of 4 fF. In scan shift every
port gets 40% of the 10 ns period on each side. In functional mode, with ``scan_en`` low, the scan inputs reach only
the scan inputs of scan flops, which then take their functional data, so their setup is not checked in that mode;
their hold is, with the minimum delay of 0. ``core_rst_n`` and ``fabric_rst_n`` are asynchronous and have no
timing relation to either clock at the port.

Return bus
----------

``lsu_out`` is ``lsu_in`` delayed by exactly two ``core_clk`` cycles, bit for bit, in every functional state of the
block. Each bit passes one flop in the north tile and one in the south tile of its column, with no logic, no reset and
no stall: the bus never stops for ``hold``, and it keeps running through a core reset, a fabric reset or both. The
latency is fixed by the load-store unit, so it must not be changed by adding stages outside.

Column ``c`` carries bits ``c*64`` to ``c*64+63``, so ``lsu_in[63:0]`` enters over the westmost column and
``lsu_in[511:448]`` over the eastmost. Within a column the bits ascend from west to east. Each bit runs straight
down its column, so ``lsu_out[i]`` leaves the south edge directly below the point where ``lsu_in[i]`` enters the
north edge, at the same x coordinate. The pin coordinates are to be measured from the block's LEF.

Resets
------

Both resets are active low and asynchronous at their ports. Each is synchronised in its own domain by two plain flops
and acts synchronously, so assertion takes effect two edges of the domain's clock after the port falls, and release
two edges after it rises. Both clocks must run for the whole minimum length.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - reset
     - minimum length
     - clears
   * - ``core_rst_n``
     - 16 ``core_clk`` and 4 ``fabric_clk`` cycles
     - the core domain: subtriangle table, banks, tile chain, output queue, core registers and counters
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` and 8 ``core_clk`` cycles
     - the AHB-Lite slave and its side of the handshake

No port accepts a transfer while the logic behind it is in reset. ``ray_ready``, ``vtx_ready`` and ``hit_valid`` are
low during a core reset, and ``ahb_hreadyout`` is low during a fabric reset. Because assertion passes the
synchroniser, ``ray_ready`` and ``vtx_ready`` can stay high for up to three rising edges of ``core_clk`` after
``core_rst_n`` falls. A ray or beat taken in those cycles is lost with the rest of the core domain's state: rays
taken and not yet sent get no record, and resident subtriangles are lost. ``hit_valid`` can likewise stay high for
those edges, and a record taken then is an ordinary record. After a core reset the vertex intake discards beats until
it sees a beat 0.

Each reset can be applied alone. During a core reset alone the register slave keeps working, ``CORE_STATE`` reads 1,
and an access to a core register gets an ERROR response. During a fabric reset alone the core domain runs on, and a
core register access in flight may or may not take effect.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[7:0]`` and takes 32-bit transfers only. Any other ``ahb_hsize``, and any address not
listed in the Registers section of the Interface note, gets an ERROR response, which is the usual two-cycle one. ``ahb_htrans`` is decoded
by its upper bit alone, so a SEQ beat of a burst is served as a single transfer. The bus has no ``HPROT``, ``HBURST``
or ``HMASTLOCK`` ports.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - access
     - response
   * - ``ID``, ``CORE_STATE``
     - no wait states
   * - a core-domain register, core running
     - 4 to 7 wait states, for the handshake into the core domain and back
   * - a core-domain register, core in reset
     - ERROR at once; a handshake in flight when the core reset is seen also ends with ERROR
   * - wrong size or unlisted address
     - ERROR

Note that ``ahb_hreadyout`` is low while the fabric reset is asserted and until the first ``fabric_clk`` edge after
its synchroniser releases it. This differs from the usual AMBA recommendation that a slave drives HREADYOUT high in
reset. The interconnect must therefore not route this slave's ``ahb_hreadyout`` onto the bus's HREADY outside the
slave's own data phase, and no master may address the block during its fabric reset. Otherwise the whole bus stalls
until ``fabric_rst_n`` has been released and synchronised.

A core reset never stalls the bus, because the slave answers a core register access with ERROR while the core is in
reset. Software that resets the core alone should poll ``CORE_STATE`` until it reads 0 before it accesses a core
register.

Scan
----

Every flop is a mux-D scan flop with no asynchronous reset. ``scan_en`` selects shift in every chain and drives the
test enable of every clock gate, so all registers shift while it is high. It must be low in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - ports
     - chain
     - clock
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - four array chains, each through all 16 tiles in chain order
     - ``core_clk``
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - two chains of the top level's core logic
     - ``core_clk``
   * - ``scan_in[6]``, ``scan_out[6]``
     - the chain of the register slave
     - ``fabric_clk``

Two modes are constrained: functional (``scan_en`` low) and scan shift, with both clocks at 100 MHz. The chain
lengths are to be measured after scan stitching.

Physical data still open
------------------------

The tiles route on M1 to M6 and the top level on M1 to M7, and M8 and M9 carry power only. The block's supply points
are bump positions on M9. The static IR drop limit is 3% of the supply on each rail, of which 0.75% is allowed inside
a tile and 2.25% from the bump positions to the tile and SRAM pins. Each SRAM is counted as 5 mW.

The SRAM (``fakeram7_64x256``) has a typical Liberty view only. Its SS and FF arcs are that view with the cell delays
derated by 10% either way, and the four SRAMs are empty cells in the merged GDS, because the platform has no layout
for them. The top's timing, clock insertion and skew, power, DRC and LVS figures rest on that model and are estimates.

The bumps stand on a square grid of 38.4 um, VDD and VSS alternating like a checkerboard, each over a pair of
M9 straps (the top's M9 straps run at 19.2 um, half the bump pitch). For the IR check each bump is the set of points
of its own net's strap under a 16 um pad. ``make bump-sources`` writes them from the top's grid; the present
outline holds 32 by 9 bumps, 144 on each rail.

The following figures come from the layout and are to be measured:

- the outline, which is fixed at RTL freeze (the first estimate of about 770 by 192 um is an estimate only; the
  present outline is 1215.168 by 324.864 um)
- the pin coordinates of every port
- the power at the sustained workload, against which the bump pitch is to be confirmed
- the static IR drop on each rail
- the clock insertion delay and skew, and the chain lengths
