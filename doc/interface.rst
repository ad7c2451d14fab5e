Interface
=========

thrapston-rti takes rays and decoded subtriangles from its neighbours in the RT core, tests each ray against all 16
micro-triangles of its subtriangle, and returns one hit record per ray, in ray arrival order. This note states what is
seen at the ports and registers, and the arithmetic that the hit records follow bit for bit. The reference model
(``model/rti_model_pkg.sv``) implements exactly this text.

Conventions
-----------

- A transfer on a valid/ready port takes place in a cycle in which both ``valid`` and ``ready`` are high at the rising
  edge of ``core_clk``. Once a source raises ``valid`` it keeps ``valid`` and the data stable until the transfer. The
  block follows this rule on ``hit_``; it expects it on ``ray_`` and ``vtx_``.
- ``floor`` rounds toward negative infinity. ``bitlen(x)`` of a positive integer is the position of its highest set
  bit plus one. All arithmetic below is on exact integers unless a width is stated.
- Fields are given as ``[msb:lsb]`` of the port's data bus.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - use
   * - ``core_clk``
     - in
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     -
     - register slave clock, 500 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - async
     - register slave reset, active low
   * - ``ray_valid``, ``ray_ready``, ``ray_data[255:0]``
     - in, out, in
     - core
     - ray records
   * - ``vtx_valid``, ``vtx_ready``, ``vtx_data[255:0]``
     - in, out, in
     - core
     - vertex beats from the micro-mesh decoder
   * - ``hit_valid``, ``hit_ready``, ``hit_data[127:0]``
     - out, in, out
     - core
     - hit records
   * - ``lsu_in[511:0]``
     - in
     - core
     - load-store unit return bus, north edge
   * - ``lsu_out[511:0]``
     - out
     - core
     - return bus, south edge, ``lsu_in`` delayed by exactly two cycles
   * - ``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_in[6:0]``
     - in
     - both
     - scan shift enable and chain inputs
   * - ``scan_out[6:0]``
     - out
     - both
     - chain outputs

``scan_in[3:0]`` and ``scan_out[3:0]`` are the four array chains through the tiles, ``[5:4]`` the two core chains of
the top level and ``[6]`` its fabric chain. ``scan_en`` must be low in functional operation.

Ray record
----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - bits
     - field
     - meaning
   * - ``[31:0]``, ``[63:32]``, ``[95:64]``
     - origin x, y, z
     - FP32, world space
   * - ``[127:96]``, ``[159:128]``, ``[191:160]``
     - direction x, y, z
     - FP32
   * - ``[223:192]``
     - tmax
     - FP32, largest ray parameter that counts as a hit
   * - ``[239:224]``
     - ray ID
     - returned in the hit record
   * - ``[255:240]``
     - tag
     - subtriangle that the ray is tested against

Vertex beat
-----------

A subtriangle is 16 beats, in beat order 0 to 15, one micro-triangle a beat in the mesh's space-filling order. The
vertex coordinates are 11-bit unsigned integers in the subtriangle's local grid. Grid point ``(i, j, k)`` lies at world
position ``2^s * (G + (i, j, k))``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - beat index
     - 0 to 15
   * - ``[4]``
     - exit edge
     - edge passed to the next micro-triangle: 0 is B to C, 1 is C to A
   * - ``[15:5]``, ``[26:16]``, ``[37:27]``
     - C x, y, z
     - the micro-triangle's new vertex
   * - ``[48:38]``, ``[59:49]``, ``[70:60]``
     - A x, y, z
     - beat 0 only: first vertex of the entry edge
   * - ``[38]``
     - entry
     - beats 1 to 15: 0 when the micro-triangle shares the passed edge with the one before, 1 when it shares only one
       of its vertices
   * - ``[39]``
     - shared vertex
     - beats 1 to 15 with entry 1: 0 takes the passed edge's first vertex as A, 1 its second
   * - ``[81:71]``, ``[92:82]``, ``[103:93]``
     - B x, y, z
     - beat 0: second vertex of the entry edge; beats 1 to 15 with entry 1: the micro-triangle's second new vertex
   * - ``[119:104]``
     - tag
     - beat 0 only
   * - ``[151:120]``, ``[183:152]``, ``[215:184]``
     - G x, y, z
     - beat 0 only: grid origin, signed 32-bit integers in grid units
   * - ``[223:216]``
     - s
     - beat 0 only: grid scale exponent, signed
   * - ``[255:224]``
     - reserved
     - stored, not used

Every other bit of beats 1 to 15 is stored and not used: bits 40 to 223 with entry 0, and bits 40 to 70 and 104 to
223 with entry 1.

Micro-triangle vertices follow from the chain. Triangle 0 is (A, B, C) of beat 0. Triangle k > 0 gets the exit edge of
triangle k-1 as a pair of vertices (P, Q): (C, B) of triangle k-1 for exit edge 0, (A, C) for exit edge 1. With entry
0, triangle k is (P, Q, C). With entry 1, it is (P, B, C) for shared vertex 0 and (Q, B, C) for shared vertex 1, with
B and C from beat k. The exit edge of beat 15 is not used.

So any order in which every micro-triangle shares at least one vertex with the one before can be sent, the mesh's own
order included. In the regular 4 by 4 subdivision, 10 micro-triangles point one way and 6 the other, and neighbours
across an edge always point opposite ways, so every order of the 16 has at least three steps across a vertex alone.
The decoder names the vertices so that the next micro-triangle's shared edge is B to C or C to A. A triangle entered
across an edge shares A to B with the one before, so this is always the case there. In a triangle entered at a vertex,
or in triangle 0, B and C (or all three) can be swapped to bring the shared edge to one of those two. The names also
fix the barycentric weights of the hit record, which belong to B and C as sent. Every vertex of triangle k-1 is a
first or second vertex of one of its two pairs, so an entry at any vertex can be named.

Hit record
----------

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - bits
     - field
     - meaning
   * - ``[15:0]``
     - ray ID
     - from the ray record
   * - ``[16]``
     - hit
     - the ray hits a micro-triangle within tmax
   * - ``[17]``
     - error
     - the ray was not tested
   * - ``[20:18]``
     - cause
     - error cause, 0 when error is 0
   * - ``[24:21]``
     - triangle
     - index of the closest micro-triangle hit, 0 to 15
   * - ``[40:25]``
     - b1
     - barycentric weight of vertex B, unsigned, 16 fraction bits
   * - ``[56:41]``
     - b2
     - barycentric weight of vertex C
   * - ``[80:57]``
     - distance
     - distance from the origin to the hit along the dominant axis, local grid units, unsigned Q12.12
   * - ``[82:81]``
     - axis
     - dominant axis kz (0 x, 1 y, 2 z)
   * - ``[83]``
     - flip
     - the direction's kz component is negative
   * - ``[127:84]``
     - reserved
     - zero

With hit 0, the fields triangle to flip are zero. With error 1, hit is 0. The ray parameter of the hit is
``distance * 2^(s-12) / |d[kz]|``.

Error causes:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - cause
     - name
     - condition
   * - 1
     - no subtriangle
     - the ray's subtriangle is not resident and can no longer arrive
   * - 2
     - wait limit
     - the ray waited ``WAIT_LIMIT`` cycles for its subtriangle
   * - 3
     - FP special
     - a NaN or infinity in origin or direction, a NaN in tmax, or a tmax with its sign bit set (-0 too)
   * - 4
     - zero direction
     - all three direction components are zero after subnormals are flushed
   * - 5
     - origin range
     - a local origin coordinate lies outside [-4096, 4096) grid units

Causes 3 to 5 are checked in that order, and the first that applies is reported. They are checked only once the ray is
bound, and such a ray counts as bound to its subtriangle.

Subtriangles and rays
---------------------

Tags ascend modulo 2^16 in vertex order. Tag ``a`` is newer than ``b`` when ``(a - b) mod 2^16`` lies in [1, 2^15).
Rays must arrive in the order of their subtriangles on ``vtx_``. The block keeps up to 16 subtriangles in a table, and
the vertex data of up to 8 of them in its vertex banks.

A subtriangle is received once its beat 0 is taken, and resident once all 16 beats are. It is open until it is closed.
A ray with tag ``r`` is bound as follows, in the cycle it is first considered:

1. If an open resident subtriangle has tag ``r``, the ray is bound to it, and every open subtriangle received before it
   is closed.
2. Else, if ``r`` belongs to a subtriangle being received, the ray waits.
3. Else, if no subtriangle has been received since the core reset, or ``r`` is newer than the newest one received,
   every open subtriangle is closed and the ray waits.
4. Else the ray leaves at once as an error record with cause 1, and nothing is closed.

A waiting ray is bound when its subtriangle becomes resident. It leaves as an error record with cause 1 when a
subtriangle newer than ``r`` is received, and with cause 2 once it has waited ``WAIT_LIMIT`` cycles. At most two more
rays are taken behind a waiting ray. A subtriangle received while a ray waits, with a tag older than ``r``, is closed as
it arrives. A closed subtriangle that no ray was bound to is dropped. A subtriangle's table entry is freed once it is
closed and its last ray has entered the tile chain; its vertex bank words are freed once they have been read into the
chain.

``vtx_ready`` is low while the table or the vertex banks have no room for the next subtriangle. ``ray_ready`` comes
straight from a register and does not depend on ``ray_valid``. The block holds up to three taken rays ahead of their
binding, and ``ray_ready`` is low while it holds three, as it does when a ray waits or the ray banks have no room. Both
are low while ``CONTROL`` disables them.

Framing. After a core reset, and after any beat whose index is not the one expected, the block discards beats until it
sees a beat with index 0. ``ERROR_STATUS.framing`` is set by each beat whose index is not the one expected, and never by
a reset alone. A subtriangle cut this way is lost. A beat 0 in the middle of a subtriangle starts a new one and loses
the old. A lost subtriangle is not dropped and is not counted in ``DROP_COUNT``.

Throughput. With every subtriangle resident ahead of its rays and 16 or more rays a subtriangle, the block takes one
ray a cycle and sends one hit record a cycle, and each ray is tested against all 16 micro-triangles.

Arithmetic
----------

The reference model follows these steps for each tested ray.

**Ray conversion.** FP32 values with a zero exponent field are taken as zero. With ``G`` and ``s`` from the bound
subtriangle's beat 0:

- Dominant axis. ``kz = 2`` if ``|dz| >= |dx|`` and ``|dz| >= |dy|``; else ``kz = 1`` if ``|dy| >= |dx|``; else ``kz =
  0``. Then ``kx = (kz + 1) mod 3`` and ``ky = (kz + 2) mod 3``. ``flip`` is the sign of ``d[kz]``.
- Shear. ``Sx = floor(2^16 * d[kx] / |d[kz]|)`` and ``Sy = floor(2^16 * d[ky] / |d[kz]|)``, from the exact quotient.
  Both lie in [-2^16, 2^16].
- Origin. For each axis ``i``, ``W[i] = floor(O[i] * 2^(8-s)) - 256 * G[i]``. If any ``W[i]`` lies outside
  [-2^20, 2^20) the ray is an error with cause 5. The ray carries ``ox = W[kx]``, ``oy = W[ky]``, ``oz = W[kz]``, in
  units of 2^-8 grid.
- Limit. ``zmax = min(2^24 - 1, floor(tmax * |d[kz]| * 2^(12-s)))``, and ``2^24 - 1`` for an infinite tmax.

**Projection.** For a vertex V, with ``v = (V[kx], V[ky], V[kz])``:

- ``ax = 256 * vx - ox``, ``ay = 256 * vy - oy``, and ``az = 256 * vz - oz``, negated when ``flip`` is 1.
- ``px = ax - floor(Sx * az / 2^16)`` and ``py = ay - floor(Sy * az / 2^16)``.

The projected vertex is ``(px, py, az)``. Its widths are 23, 23 and 22 bits, signed.

**Edge functions.** For projected vertices P and Q, ``E(P, Q) = P.x * Q.y - P.y * Q.x``, exact, 46 bits signed. For
triangle (A, B, C): ``E_AB = E(A, B)``, ``E_BC = E(B, C)``, ``E_CA = E(C, A)`` and ``det = E_AB + E_BC + E_CA``. The
shared edge's function is passed down the chain, so neighbours use the identical value.

**Inside test and the top-left rule.** With ``det = 0`` the triangle gives no candidate. Otherwise let ``sigma`` be the
sign of ``det`` (+1 or -1). A directed edge P to Q owns the points on it when ``sigma * (Q.y - P.y) < 0``, or when
``Q.y = P.y`` and ``sigma * (Q.x - P.x) > 0``. The ray is inside edge P to Q, with function E, when ``sigma * E > 0``,
or when ``E = 0`` and the edge owns its points. Naming a triangle's vertices in the opposite order negates ``sigma``
and every edge function together, so ``sigma * E`` and the ownership of each edge stay as they were. A point on an edge
shared by two micro-triangles therefore belongs to exactly one of them, however the decoder names their vertices.

**Candidate.** ``T = E_BC * A.z + E_CA * B.z + E_AB * C.z``, ``T'' = sigma * T`` and ``D = sigma * det = |det|``. The
micro-triangle is a candidate when the ray is tested, ``det`` is not zero, the ray is inside all three edges and
``T'' > 0``. ``T''/D`` is the hit's distance along the dominant axis in units of 2^-8 grid. With ``j = bitlen(D) -
18``, the barycentric numerators are ``n1 = floor(sigma * E_CA / 2^j)`` and ``n2 = floor(sigma * E_AB / 2^j)`` (a left
shift when ``j`` is negative).

**Normal form.** For ``x >= 1``, ``e = bitlen(x) - 32`` and ``m = floor(x / 2^e)``, so that m lies in [2^31, 2^32).
``R16(x) = floor(m / 2^16) * 2^(e + 16)`` is x truncated to its 16 leading bits.

**Closest hit.** The running best starts empty and meets the candidates in tile order 0 to 15. A candidate c replaces
the best b when the best is empty or ``R16(T''_c) * R16(D_b) < R16(T''_b) * R16(D_c)``, compared exactly. On a tie the
earlier micro-triangle stays. The best keeps ``T''`` and ``D`` in normal form (m, e) and its two numerators.

**Result.** For the final best, with ``(mT, eT)`` and ``(mD, eD)`` its normal forms:

- ``distance = min(2^24 - 1, floor(mT * 2^(eT - eD + 4) / mD))``, the truncated quotient in Q12.12.
- ``d18 = floor(mD / 2^14)``, ``b1 = min(65535, floor(n1 * 2^16 / d18))`` and ``b2 = min(65535, floor(n2 * 2^16 /
  d18))``.
- ``hit`` is 1 when the ray is tested, the best is not empty and ``distance <= zmax``.

Registers
---------

The slave decodes ``ahb_haddr[7:0]``. Every access is 32 bits wide; any other ``ahb_hsize``, and any address not listed,
gets an ERROR response. Registers marked core live in the core domain: the slave reaches them through a four-phase
handshake and adds wait states meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 8 12 46

   * - addr
     - name
     - access
     - domain
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - fabric
     - 0x52544901
     - block identification
   * - 0x04
     - ``CONTROL``
     - RW
     - core
     - 0x3
     - [0] ray enable, [1] vertex enable
   * - 0x08
     - ``WAIT_LIMIT``
     - RW
     - core
     - 0x400
     - [15:0] cycles a ray may wait for its subtriangle
   * - 0x0C
     - ``ERROR_STATUS``
     - W1C
     - core
     - 0
     - [0] no subtriangle, [1] wait limit, [2] FP special, [3] zero direction, [4] origin range, [5] framing
   * - 0x10
     - ``RAY_COUNT``
     - RW
     - core
     - 0
     - rays taken on ``ray_``
   * - 0x14
     - ``RECORD_COUNT``
     - RW
     - core
     - 0
     - records sent on ``hit_``
   * - 0x18
     - ``HIT_COUNT``
     - RW
     - core
     - 0
     - records sent with hit 1
   * - 0x1C
     - ``ERROR_COUNT``
     - RW
     - core
     - 0
     - records sent with error 1
   * - 0x20
     - ``SUBTRIANGLE_COUNT``
     - RW
     - core
     - 0
     - subtriangles made resident
   * - 0x24
     - ``DROP_COUNT``
     - RW
     - core
     - 0
     - subtriangles closed with no ray bound to them, loaded or not
   * - 0x28
     - ``CORE_STATE``
     - RO
     - fabric
     - 1
     - [0] core in reset

Counters are 32 bits and wrap. Unused register bits read 0. A write to ``ID`` or ``CORE_STATE`` is ignored and gets
an OKAY response. Every event reaches its counter, and every error its ``ERROR_STATUS`` bit, two cycles after it takes
place. A ray or a record is counted in the second cycle after the cycle of its handshake, so a read includes it from
the third cycle after the handshake on.

Accesses that meet in one cycle, where the cycle of an event is the cycle in which it is counted:

- A core register is read or written in one ``core_clk`` cycle. A read returns the value before that cycle's events.
- A write to a counter in the cycle of one of its events leaves the written value plus one.
- A W1C write in the cycle that the same status bit is set leaves the bit set.
- ``WAIT_LIMIT`` is sampled when a ray starts waiting.

Resets
------

Both resets are asynchronous at their ports, synchronised in their own domains, and act synchronously.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 16 ``core_clk`` and 4 ``fabric_clk`` cycles, both running
     - clears the core domain: tables, banks, the chain, the output queue, core registers and counters. Rays taken and
       not yet sent get no record, and resident subtriangles are lost
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` and 8 ``core_clk`` cycles, both running
     - clears the AHB-Lite slave and its handshake. The core domain runs on. A core register access in flight may or
       may not take effect

While the logic behind a port is in reset, and until its synchroniser has released it, the port takes nothing:
``ray_ready``, ``vtx_ready`` and ``hit_valid`` are low during a core reset, and ``ahb_hreadyout`` is low during a
fabric reset. Since the reset acts through its synchroniser, these ports can still take a transfer in the first
three edges of their clock after the reset port falls; a ray or beat taken then is lost with the rest.
``lsu_out`` follows ``lsu_in`` through either reset.

During a core reset alone, the slave keeps working. ``CORE_STATE`` reads 1. An access to a core register gets an ERROR
response at once. A handshake in flight when the core reset is seen ends with an ERROR response. The core-in-reset flag
is synchronised to ``fabric_clk`` at both edges, so it reaches the slave's logic only as a synchronised signal.
