r02: placement density for the scan hop limit
=============================================

Run r01 left capture flops at the pin edges of lane 0 macro 0 (16 flops
at y of about 1,530 um) and lane 1 macro 0 (15 flops at y of about 260 um)
with no other flop within 150 um. The lanes fill about a fifth of their
429 um channels, and at a density target of 0.60 the placer packed them
into the middle. The target was lowered to 0.35 (commit 1c2715f) so that
each lane fills its channel.

.. list-table::
   :header-rows: 1

   * - figure
     - r01 (0.60)
     - r02 (0.35)
   * - longest scan hop
     - 157.4 um
     - 134.1 um
   * - hops over 150 um
     - 4
     - 0
   * - chain lengths
     - 238 to 239
     - 238 to 239
   * - lockup latches
     - 6
     - 8
   * - placed WNS, func, slow
     - +0.144 ns
     - -0.282 ns
   * - placed TNS, func, slow
     - 0
     - -0.38 ns

The chain check now passes::

    check_chains: 16 chains, lengths 238 to 239, longest hop 134.1 um, 8 lockup latches
    check_chains: PASS

The price is setup on lane 1's residual carry-save stage, where the
register ``u_lane1.r_3[21]`` drives seven Booth rows through a chain of
``sg13g2_buf_1`` that the electrical repair left. The placement stage runs
no timing repair, and the miss is within the 0.43 ns (5% of the period)
that the trial netlist allows. It is repaired after the clock tree.
