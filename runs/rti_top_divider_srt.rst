Top divider: radix-2 SRT on a carry-save remainder
==================================================

The top's own cells are twice the size limit (97,129 against 48,000 in routed v7, record ``rti_top_v7``), and its
three dividers took 48,793 of the 107,853 cells of its synthesis. Each stage of the old divider made two quotient
bits from three full-width trial subtractions and a select, and ABC maps those carry-propagate adders to fast,
large adders.

``rti_divider`` is now a radix-2 SRT divider with digits -1, 0 and 1. The partial remainder stays in carry-save
form, each digit comes from the top four bits of its two vectors, and a stage makes two digits with one
carry-save row each. The last stage resolves the remainder's sign with two carry-propagate sums and corrects the
truncated quotient and the remainder. Latency, ports and parameters are unchanged, so no user changes. The new
divider is exact only for a divisor with its top bit set, which holds wherever a user reads its quotient or
remainder. The distance divider's mantissas are normalized, the shear divisor is ``{1, fraction}``, and the
barycentric divisor is read only on a hit. Its overflow flag is the same comparison as before, for any input.

A non-restoring divider (one carry-propagate adder a digit) was synthesized too. It was larger (14,431, 12,763
and 10,258 cells) and missed 888.9 ps at SS, with 991 to 1,281 ps paths.

.. list-table:: cells in the top's synthesis (ORFS ``synth`` of the CI rehearsal on commit ``4894020``)
   :header-rows: 1

   * - instance
     - restoring (run ``rti_top_v7``)
     - SRT
   * - ``u_result.u_distance_divider`` (32-bit divisor, 25 quotient bits)
     - 19,672
     - 11,153
   * - ``u_ray_intake.u_convert.u_shear_divider`` (24 bits, 16, two lanes)
     - 17,244
     - 10,016
   * - ``u_result.u_bary_divider`` (18 bits, 16, two lanes)
     - 11,877
     - 7,367
   * - ``rti_top``, tiles aside
     - 107,853
     - 87,604

The flops grow by about 1,420 (the carry vector and the digits of -1). Each divider synthesized alone with the
top's options and timed with OpenSTA at SS without wire load gave its worst path from register to register at
685 ps (distance; 706 before), 706 ps (shear; 654) and 661 ps (barycentric; 549). The last stage, a three-input
sum of 27 to 35 bits and the sign's select, sets them.

Checks run:

- ``make divider-bench``: the new divider against the restoring divider of commit ``f7c4499`` and exact
  division, at the three parameter sets in use, with random and corner inputs under random enable, valid and
  reset, 1,900,066 lane words at seed 1, PASS; it fails with ``DIVIDER_CASE=quotient_bit_flipped`` and
  ``digit_zero_never``.
- ``make bench``: every run passes; latency 106 cycles and rate 100%, as before.
- The CI rehearsal (``.ci/run`` on a fresh clone, two cores, 62 minutes): passed. The mutant check caught 28 of
  30 (20 of 20 in control); the survivors are in the subtriangle table's ``below_match`` and a tile's
  leading-zero count, as before; the one in the distance divider is gone.

Not run: the flow past synthesis, so the top's routed count and the divider paths with wires are not measured.
The top bench sees the remainder only through the shear's inexact flag, and never drives a divisor without its
top bit.
