Integration notes
=================

These notes are for the chip team that places ``keitele_tlc``. The
block's ports and registers are specified in the interface document, and
its floorplan, clock and grid in Floorplan and clocking.

Placement and pins
------------------

The block is a rectangle with its core at 2,817.12 x 1,757.70 um and the
die 2,846.88 x 1,787.94 um. The range FFT sits on the west side, where the
spectrum pins are, and the CFAR detector on the east side. Lane 0's input
bits and output bits are on the north half of their edges and lane 1's on
the south half. ``clk_core`` and ``rst_core_n`` enter at the centre of the
west edge. The TAP and scan pins are on the south edge below the west and
east columns.

Signal routing inside the block uses Metal1 to Metal5, and the grid uses
Metal5 and TopMetal1. TopMetal2 is left to the chip.

Supply
------

The block's supply pins are its TopMetal1 straps at the north and south
edges. The chip must feed each rail at the five TopMetal2 taps for which
the grid was sized, with a via stack onto the TopMetal1 strap under each.

.. list-table::
   :header-rows: 1

   * - rail
     - north edge, fraction of the width
     - south edge, fraction of the width
   * - VDD
     - 1/6, 1/2, 5/6
     - 1/3, 2/3
   * - VSS
     - 1/3, 2/3
     - 1/6, 1/2, 5/6

The static drop inside the block is held to 1.6% of the supply at
full-rate power, which is 2% at 1.25 times that power. The drop of the
chip's own grid up to these taps comes on top, so the chip's share of the
supply budget must allow for both.

Clocks and timing
-----------------

``clk_core`` runs at 117.5 MHz (8.51 ns). ``tck`` runs at up to 20 MHz
and is asynchronous to ``clk_core`` in every mode but scan shift, where the
tester drives both clocks in phase at 50 MHz.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
   * - spectrum input and ``spec_in_ready``
     - 3.4 ns of the period, input and output
   * - residual output and ``res_out_ready``
     - 5.5 ns of the period, input and output
   * - TAP and scan pins
     - half the period of their clock
   * - ``tdo``
     - half a ``tck`` period, counted from the falling edge that launches it

``tdo`` changes on the falling edge of ``tck``, as IEEE 1149.1 requires,
so its budget counts from that edge (``-clock_fall`` in the SDC). A device
that samples ``tdo`` on the next rising edge has half a period for the
board or chip wiring.

The port budgets are measured from the mean clock arrival at the block's
registers, and the registers on port paths sit within the sign-off skew
window of that mean.

Resets
------

``rst_core_n`` must be held low for at least 4 ``clk_core`` periods, and
``trst_n`` for at least 2 ``tck`` periods. Both assert asynchronously.
``rst_core_n`` releases through a two-flop synchronizer, and
``spec_in_ready`` rises no earlier than the third ``clk_core`` edge after
the release. Either reset may be applied alone.

Test
----

Scan mode is entered through the TAP (instruction SCAN), and the tester
then keeps ``tms`` low. There are 16 chains from ``scan_in[i]`` to
``scan_out[i]``. The hand-off chain description gives each chain's length,
cell order, the clock domain of each cell and the lockup latches. The TAP
description gives the instruction register, the opcodes and the data
registers with their bit maps. Memory BIST is started and read through the
TAP (MBIST_RUN, then MBIST_STATUS until done). ``scan_en`` must be tied
low in mission mode, because it drives the scan multiplexers and the clock
gates' test enables in every mode.

Hand-off files
--------------

``make views`` writes the GDS, the LEF abstract, Liberty for the slow,
typical and fast corners, the netlist with scan, SPEF for each corner and
the SDC for each mode into ``build/keitele_tlc/handoff``.
