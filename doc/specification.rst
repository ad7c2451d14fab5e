Specification
=============

thrapston-rti is the displaced micro-mesh triangle intersector of one streaming multiprocessor's RT core. Every core
cycle it tests one ray against a whole level-2 subtriangle of 16 micro-triangles and returns the closest hit. We build
it in ASAP7 as two hardened levels: 16 copies of one tile, ``rti_tile``, each holding one micro-triangle, and a top
level, ``rti_top``, with four SRAMs, the intakes, the launcher, the result stage and the register slave. What is seen at
the ports, the record formats and the arithmetic are in the interface note; this note fixes how the block is built.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - job
   * - ``rti_top``
     - instances, the tile array, the ``hold`` distribution, reset pipeline and the bus joins
   * - ``rti_vtx_intake``
     - takes vertex beats, keeps the framing, writes the vertex banks and the subtriangle headers
   * - ``rti_subtri_table``
     - the 16-entry subtriangle table: tags, headers, open and closed state, pending ray counts, slots
   * - ``rti_ray_intake``
     - takes rays through a port register stage into a two-entry queue, binds each to its subtriangle, runs the wait
       limit, admits rays to the conversion
   * - ``rti_ray_convert``
     - FP32 to local grid: specials, dominant axis, shear dividers, origin, zmax
   * - ``rti_launch``
     - the launcher with the entry-edge projection and the trailing group's entry
   * - ``rti_ray_bank``
     - ray bank ping-pong with the same-cycle swap
   * - ``rti_loader``
     - load scheduling, vertex bank reads and load beats
   * - ``rti_tile``
     - one micro-triangle: projection, two edge functions, candidate, compare with the running best, bus flop
   * - ``rti_project``
     - projection of one vertex, three cycles
   * - ``rti_edge_function``
     - one exact edge function, two cycles
   * - ``rti_best_compare``
     - normal form and compare of a candidate with the running best, three cycles
   * - ``rti_booth_sum``, ``rti_booth_partial_products``, ``rti_compressor_tree``
     - radix-4 Booth products summed in carry-save by a Dadda tree
   * - ``rti_leading_zeros``, ``rti_normalize``, ``rti_barycentric_scale``
     - normal forms and the barycentric numerators
   * - ``rti_edge_owner``, ``rti_inside_test``
     - the top-left rule and the inside test of one edge
   * - ``rti_result``
     - last compare, distance and barycentric dividers, record assembly, output queue, ``hold`` request
   * - ``rti_divider``
     - pipelined radix-2 SRT divider, two quotient digits a cycle on a carry-save remainder, for a divisor with its
       top bit set
   * - ``rti_regs``
     - AHB-Lite slave in the fabric domain, core-in-reset flag, fabric side of the handshake
   * - ``rti_regs_core``
     - core-domain registers, counters and error status, core side of the handshake
   * - ``rti_sram``
     - wrapper of ``fakeram7_64x256``, keeps its read data while no read is issued
   * - ``rti_sync``
     - two-flop synchroniser
   * - ``rti_reset_sync``
     - reset synchroniser, synchronous release and assertion

Pipeline and latency
--------------------

A ray's fields travel down the chain in two groups, each stepping one tile every four cycles, with a one-cycle hop
from the output port flops of one tile to the input port flops of the next. The leading group (``lead_t``) carries the
ray constants, the projected entry edge and the load beat. The trailing group (``trail_t``) follows four cycles, one
tile, behind: the entry edge's function, the previous tile's candidate and the running best.

Carrying the projected entry edge in the leading group lets a tile start its edge functions as soon as its own vertex
is projected, instead of waiting for the trailing group. In tile frame, with the leading group in the input flops in
cycle 0 and the trailing group in cycle 4, the logic cycles are:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - candidate path
     - compare path
   * - 0
     - read triangle register, permute by axis, three offsets of C and of B
     -
   * - 1
     - shear products ``Sx * az``, ``Sy * az`` of C and of B, carry-save
     -
   * - 2
     - carry propagation, ``px``, ``py``; A and B chosen; exit edge into the leading output flops
     -
   * - 3
     - six products of ``E_AB``, ``E_BC`` and ``E_CA``, carry-save
     -
   * - 4
     - carry propagation of the three; ``det`` with ``E_AB`` from the trailing group or from the tile's own products
     - normal form of the incoming candidate
   * - 5
     - ``sigma``, ``|det|``, signed numerators, inside test; products of ``T``, carry-save
     - two 16 by 16 cross products
   * - 6
     - ``T''`` with the sign folded into the carry propagation; ``bitlen(D)``, barycentric numerators
     - compare and select the best
   * - 7
     - candidate in the trailing output flops
     - best in the trailing output flops

A ray reads its triangle register in cycle 0 only, and carries what later cycles need in the tile's own pipeline
registers. Tile k's candidate is compared in tile k+1, and tile 15's in the result stage.

Latency from the ray handshake to ``hit_valid``, with the subtriangle resident and loaded, empty queues and
``hit_ready`` high:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - section
     - cycles
   * - ray port register, queue, binding, FP32 conversion, shear constants
     - 13
   * - ray bank write and read, launch decision
     - 3
   * - entry-edge projection and hop into tile 0
     - 4
   * - chain: 16 tiles of four cycles, and the trailing group's four
     - 68
   * - hop out, last compare, dividers, output queue and port flop
     - 18
   * - total (limit 110)
     - 106

The testbench measures 106 cycles from the ray handshake to ``hit_valid``, counted from the ``core_clk`` edge that
takes the ray to the first edge at which ``hit_valid`` is high (run ``workload``).

Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - use
   * - ``core_clk``
     - in
     - clock, pin at the tile's centre
   * - ``hold``
     - in
     - freeze request, registered in the tile, pin beside the clock
   * - ``reset_in``, ``reset_out``
     - in, out
     - synchronous reset, active high, one flop a tile
   * - ``index_in[3:0]``, ``index_out[3:0]``
     - in, out
     - tile index; ``index_out`` is ``index_in + 1``, registered
   * - ``lead_in[358:0]``, ``lead_out[358:0]``
     - in, out
     - leading group, ``rti_pkg::lead_t``
   * - ``trail_in[319:0]``, ``trail_out[319:0]``
     - in, out
     - trailing group, ``rti_pkg::trail_t``
   * - ``bus_in[63:0]``, ``bus_out[63:0]``
     - in, out
     - return bus slice, ``bus_out`` is ``bus_in`` one cycle later
   * - ``scan_en_in``, ``scan_en_out``
     - in, out
     - scan enable, buffered feedthrough
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four scan chains

Every chain and bus input goes straight into a flop, and every chain and bus output comes straight from one. The tile
registers ``hold`` and freezes its chain registers from the next cycle on; the bus flop, the index and reset flops
never freeze. ``reset_in`` overrides the freeze.

Tile k's leading output carries its exit edge as the pair (P, Q): (C, B) for exit edge 0, (A, C) for 1. Its trailing
output carries ``-E_BC`` or ``-E_CA``, the function of P to Q. A triangle entered across the edge takes (A, B) = (P, Q)
and that function as its ``E_AB``. A triangle entered at a vertex takes P or Q as A, projects its second new vertex B
beside C, and forms ``E_AB`` from its own two products, ignoring the trailing group's function. Every tile has the
second projection and the third pair of products, so one master serves every position of the chain. The load beat
passes unchanged, and a tile writes the load's vertices, exit edge, entry and shared vertex into triangle register
``load.bank`` when ``load.valid`` is set and ``load.index`` equals its own index, from the input flops. The loader
clears the entry bit of beat 0, whose bit 38 belongs to A.

Memories and batching
---------------------

Four ``fakeram7_64x256`` behind ``rti_sram``: ``u_vbank0`` and ``u_vbank1`` hold vertex beats, one a word, four
subtriangle slots a bank; ``u_rbank0`` and ``u_rbank1`` hold converted rays (``ray_word_t``), one a word. Each SRAM has
one port, and a read has priority over a write.

- Vertex slots. The 8 slots are taken in circular order and alternate between the banks: slot s is in
  ``u_vbank`` s mod 2, at words 16 (s / 2) to 16 (s / 2) + 15. A slot is freed once its 16 words have been read into the
  chain, or its subtriangle is dropped. Freeing on read lets the decoder refill a bank while the other drains, without
  waiting for the last rays of its subtriangles, so the vertex stream keeps pace at 16 rays a subtriangle.
- Table entries. The 16 entries are taken in circular order at beat 0. An entry is freed once it is closed and its
  pending ray count is zero after a load, or once it is dropped. Slots and headers are apart, so a late ray never meets
  a reused entry.
- Ray banks. One fills from the conversion while the other drains into the launcher. The roles swap when the draining
  bank is empty and the filling one is not, in the same cycle, so a lone ray waits a cycle and a steady stream has no
  bubble. The intake admits a ray only while the filling bank's words plus the rays in the conversion are fewer than 64.
- Triangle banks. Each tile has two triangle registers. The loader takes table entries in order. It loads each one into
  the triangle bank after the last used once the entry's beat 15 is written, and drops a closed one with no rays. It may
  start a load in the cycle after the bank's previous subtriangle is closed and its last ray has entered tile 0. It
  reads the 16 words one a cycle, and beat 0 also fills the launcher's entry-edge register of that bank. A ray may enter
  tile 0 in the cycle after beat 15 of its subtriangle did.

Consecutive subtriangles lie in different banks, so the decoder can write the next subtriangle while the loader
reads the one before it. When rays follow right behind their subtriangle's beats (the testbench's ``workload`` run
with ``+head_start=0``), the rate is 97.0%: once every 33 cycles the loader's read of a subtriangle's last word meets
the write of beat 0 two subtriangles on, in the same bank, and the beat waits a cycle. With the decoder 200 cycles
ahead the rate is 100%.

These rules were derived from the loads' travel along the chain: beat k reaches tile k 5k cycles after beat 0 entered
tile 0, and a ray reaches it 4k cycles after its own entry, so a ray that reads its triangle register in cycle 0 sees
the old triangle until the beat lands, and the new one from 16 cycles after the load began.

Flow control
------------

The chain never stalls hop by hop. The result stage raises ``hold_request`` when its output queue has 4 or fewer free
entries. One register at the top and the tile's own input flop bring it to every tile two cycles later; the launch and
result stages take a copy through two registers, so every chain register, the launch registers and the result pipeline
freeze in the same cycle. The loader's vertex bank chip enables are gated in that same cycle, and ``rti_sram`` keeps its
read data, so no load beat is dropped or read twice. The ray banks need no gate: the launcher issues a ray bank
read only while its output register holds nothing still to be taken, and nothing is taken while frozen. The intakes, the SRAM writes and the return bus never stop
for ``hold``.

Ray port. ``ray_valid`` and ``ray_data`` go only to the registers of a one-entry port stage, because the input budget
leaves too little of the cycle for the tag compare or the queue control behind them. The stage moves into the
intake's two-entry queue whenever the queue has a free entry, and the head of the queue is bound. The head's next tag,
which the subtriangle table compares a cycle ahead, comes from the queue's second entry or from the stage. ``ray_ready``
is a register and does not see ``ray_valid``, so it counts a ray as taken whenever it is high. It is set for the next
cycle when the rays in the stage and the queue, plus one if ``ray_ready`` is high, number at most two, or at most three
in a cycle in which the head leaves. A ray taken in the next cycle then finds room even if the head stays. At one ray a
cycle the stage and one queue entry are full and the head leaves every cycle, so ``ray_ready`` stays high.
A head that stops can have two rays behind it, one in the queue and one in the stage, and then ``ray_ready`` is low.

Vertex port. A beat goes from the port into one entry of the vertex intake's two-entry queue, and its index into a
register of its own. It is framed in the next cycle, whatever waits ahead of it, so a subtriangle is received, resident
or lost one cycle after the handshake of the beat that decides it. Only the vertex bank write waits in the queue, with
the beat's framing result (keep or discard, slot, index), while the loader reads the same bank. A subtriangle can
therefore be resident before its last words are in the bank, and the loader waits for the write of its beat 15.
``vtx_ready`` is set for the next cycle when at most one queue entry stays full and, unless the table has room for a new
subtriangle, no beat still to be framed can take one. These are the beat taken in this cycle and the next beat, and one
of them can take a new entry when the intake will hold no subtriangle, or when the first can be beat 15.

Clocks, resets and crossings
----------------------------

- ``core_clk`` clocks everything but the register slave. ``fabric_clk`` clocks ``rti_regs`` only.
- The core reset is synchronised by ``rti_reset_sync`` and reaches tile 0 through one flop, then each tile through its
  own ``reset_in`` flop. The top's units take the synchronised reset directly. The result stage stays in reset until tile 15's
  ``reset_out`` falls, because a reset of the minimum length ends before the reset has passed tile 15.
- Core-domain registers are read and written through a four-phase request and acknowledge handshake: the fabric side
  holds address, write data and the request, the core side performs the access in one cycle, holds the read data and
  raises the acknowledge. The fabric side starts a new request only after it sees the acknowledge low.
- Counter events and errors leave their units from registers (the ray intake's taken flag, the result stage's sent
  flags, the table's and the vertex intake's event flags) and are registered again in ``rti_regs_core``, next to the
  counters. Every event is therefore counted two cycles after it. The result stage registers its sent flags (a
  cycle with ``hit_valid`` and ``hit_ready`` both high) before they leave it, because ``hit_ready`` arrives late in
  the cycle and must reach no register outside it. These registers are cleared with the units, so a core reset leaves no event to count after it.
- The core-in-reset flag is ``core_rst_n`` synchronised into the fabric domain by ``rti_sync``. While it is set, core
  register accesses get ERROR at once, and a handshake in flight is abandoned with ERROR.

Clock trees
-----------

- At the top, a trunk of repeaters runs from the ``core_clk`` port along the row channel to the middle of the array.
  From there an H-tree of equal lines reaches each half, each column pair and each column. Each column's last buffer
  sits in the row channel at the column's centre and drives the clock pins of its south and north tile, at the tiles'
  centres, with two stubs of half a row pitch. Every tile therefore sees the same delay.
- The west end's registers have their own tree from the port, and each SRAM takes the leaf of that tree nearest its
  clock pin. The register that drives ``hold`` sits at the middle of the row channel and is clocked from the H-tree.
  Delay buffers ahead of the west end's tree and the hold register bring both level with the tiles' registers, that
  is the tile pin plus the tile's own insertion delay, which the tile's slow view records.
- In the tile, the clock pin feeds a tree from the tile's centre. The input port flops of the chain are clocked one
  buffer up the tree and the output port flops behind delay buffers of their own, so that at FF the output port
  flops are on average 30 ps later than the input port flops. Every hop then has hold margin without cells in the
  channel. The bus flops are input and output port flops at once and stay on the tree, as do the reset and index
  flops.
- The tile's ECO holds every port flop within 41 ps of the mean clock arrival of all its registers at SS, inside
  sign-off's 44.4 ps, on sign-off's own SS parasitics of the routed tile, and changes no pin of a clock net that
  stays routed. An early leaf takes a slower threshold-voltage flavour of the same cell, which keeps its footprint
  and wires. A late output port flop loses one link of the delay chain above it, which changes only two short
  nets. A clock driver whose register clock pins are over 75 ps of slew at SS is taken one size up. The hold
  endpoints are read at FF with these edits in place, and get delay buffers.

Scan
----

Mux-D scan flops (SDFH) replace every flop after synthesis. Each tile has four chains between ``scan_in[3:0]`` and
``scan_out[3:0]``; the top joins them through the 16 tiles into four array chains, and has two core chains and one
fabric chain of its own. ``scan_en`` runs along the tile chain as a buffered feedthrough and drives every clock gate's
test enable. No chain ends on a synchroniser's first stage.
