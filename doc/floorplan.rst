Floorplan and clocking
======================

The floorplan follows the data. Spectrum beats enter on the west edge, each
lane runs east along its own channel between two rows of its coefficient
macros, and the residuals leave on the east edge. The power macros, the
input aligner, the sequencer and the power update sit in a west column,
and the output FIFO in an east column. The TAP and the MBIST controller sit
in the south-west corner, next to their pins.

Outline
-------

The macros take 1.923 mm2, twelve coefficient macros of 685.49 x 219.77 um
and two power macros of 419.95 x 136.97 um. Utilization is the area of the
standard cells and macros over the core area, as OpenROAD reports it. The
first outline assumed 0.70 mm2 of standard cells after routing, which gave
a core of 2,817.12 x 1,757.70 um.

The outline is fixed at RTL freeze (commit 8beeda7) from run r08's
standard-cell area after routing, 711,992 um2:

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - core area
     - (711,992 + 1,922,843) / 0.53
     - 4,971,387 um2
   * - rows
     - sqrt(4,971,387 / 1.6) / 3.78 = 466.3, rounded
     - 466, or 1,761.48 um
   * - sites
     - 4,971,387 / 1,761.48 / 0.48 = 5,879.8, rounded
     - 5,880, or 2,822.40 um
   * - core
     - 2,822.40 x 1,761.48 um, 1.602:1
     - 4,971,601 um2, 53.00% at the frozen area
   * - die
     - core plus 31 sites and 4 rows on each side (14.88 and 15.12 um)
     - 2,852.16 x 1,791.72 um, 5,110,277 um2

flow/scripts/freeze.tcl holds the frozen area, and flow/scripts/floorplan.tcl
derives the outline from it and the macros' own sizes. The margins keep the
core on the 0.48 um column and 0.42 um track grids. Everything else in the
floorplan (macro rows, channels, pin regions, blockages, supply taps) is
placed relative to the outline.

The specification's 53% and 1.6:1 are read to the figures given, so the
routed block must lie between 52.5% and 53.5% and its core ratio between
1.55 and 1.65. scripts/check_utilization.tcl holds the routed block to
both. scripts/check_floorplan.tcl holds the outline to the same band at the
frozen area, and the placed design below 53.5%, since the clock tree and
hold repair add about a tenth to the cells after placement.

The regions below are in core coordinates.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - row N1
     - 480 to 2,577
     - 1,542 to 1,761
     - lane 0 coefficient macros 0 to 2, R0, pins facing down
   * - channel A
     - 480 to 2,577
     - 1,111 to 1,542
     - lane 0 capture flops, bank select, multipliers and update
   * - row N2
     - 480 to 2,577
     - 891 to 1,111
     - lane 0 coefficient macros 3 to 5, MX, pins facing up
   * - gap
     -
     - 871 to 891
     - placement blockage, straps only
   * - row S2
     - 480 to 2,577
     - 651 to 871
     - lane 1 coefficient macros 3 to 5, R0, pins facing down
   * - channel B
     - 480 to 2,577
     - 220 to 651
     - lane 1 datapath
   * - row S1
     - 480 to 2,577
     - 0 to 220
     - lane 1 coefficient macros 0 to 2, MX, pins facing up
   * - west column
     - 0 to 480
     - full height
     - input aligner, sequencer, power macros, power update, TAP and
       MBIST controller in the south-west
   * - east column
     - 2,577 to 2,822
     - full height
     - output FIFO, output register, credit return

The power macros stand on the core's west edge, lane 0's with its top at
row N1's lower edge and lane 1's with its bottom at row S1's upper edge.
The 60 um between each power macro and its coefficient row is the way from
the corner pocket beside the row into the lane's channel. With the power
macros centred in the column that gap was 30 um, and global routing
overflowed there in run r05.

Macros in a row stand 20 um apart, so a row of three is 3 x 685.49 + 2 x 20
= 2,096.5 um long. The channels are 431.2 um tall, which leaves room for the
lane's cells and for the capture flops within a few tens of microns of each
macro's pin edge.

Pins
----

Lane 0's input bits sit on the north half of the west edge and lane 1's on
the south half, and the output pins follow the same order on the east edge.
``clk_core`` and ``rst_core_n`` sit at the centre of the west edge. The TAP
and scan pins sit on the south edge below the west and east columns,
because row S1 covers the rest of that edge.

Budgets
-------

The block is signed off at 117.5 MHz (8.51 ns) and at 125 MHz (8.0 ns) on
one layout, which is built at 8.0 ns. The port budgets are the
specification's shares of the period, and the rest is the same at both
grades.

.. list-table::
   :header-rows: 1

   * - budget
     - 117.5 MHz
     - 125 MHz
   * - coefficient read: 6.62 ns from clock to ``A_DOUT`` at slow, times
       1.05, plus 0.25 ns uncertainty, 0.32 ns setup of a scan flop and
       0.10 ns of wire, is 7.62 ns, and the rest of the period is left
       before the macros' early clock
     - 0.89 ns
     - 0.38 ns
   * - output ports: period less the output delay (65%) and uncertainty,
       for clock to output, buffer and wire to the east pin, and the same
       for ``res_out_ready`` to the output register's enable
     - 8.51 - 5.5 - 0.25 = 2.76 ns
     - 8.0 - 5.2 - 0.25 = 2.55 ns
   * - input ports: period less the input delay (40%) and uncertainty,
       from the west pins to the first flop, and from the ready register
       to its pin
     - 8.51 - 3.4 - 0.25 = 4.86 ns
     - 8.0 - 3.2 - 0.25 = 4.55 ns
   * - reset and crossing bounds: one ``clk_core`` period of the fast
       grade
     - 8.0 ns
     - 8.0 ns
   * - test pins: half the period of their clock (25 ns at 20 MHz, 10 ns
       in shift), counted from the falling edge for ``tdo``
     - same
     - same
   * - bank select: one cycle for up to 2.2 mm of wire and a six-way
       AND-OR
     - same
     - same
   * - macro input hold: up to 1.0 ns at slow and 0.4 ns at fast; each
       input bus is driven from one register set per lane, so hold is
       fixed on the trunk
     - same
     - same
   * - static IR: 2% at 1.25 times the full-rate power is 1.6% at
       full-rate power, because static drop scales with current, or
       17.3 mV at 1.08 V; the workload runs at the grade's clock
     - 1.6%
     - 1.6%
   * - standard cells after routing: the core of 4,971,601 um2 at 53.5%,
       less 1,922,843 um2 of macros
     - 736,964 um2
     - 736,964 um2

Clock
-----

One tree is built from the west-edge pin. The macros' clock pins are placed
about 0.7 ns ahead of the mean register arrival at slow, which adds to the
read path's slack and to the macros' input hold. The macro trees leave the
register tree at the port, so a read pays OCV on both clocks' whole
insertion (about 0.27 ns at 2.9 ns), and the lead covers it. The capture
flops of each macro are fixed beside its ``A_DOUT`` pins during global
placement. The registers on port paths
stay within the sign-off skew window of the mean. The kit's fanout limit of
8 holds on the tree too.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps run east and west over the
cells and over the macros, where they cross the macros' Metal4 supply pins.
TopMetal1 straps run north and south over the full height, and TopMetal2 is
left to the chip. The block's supply pins are the TopMetal1 straps at the
north and south edges.

The chip feeds each rail at five TopMetal2 taps in all, 2 um inside the
die edge. VDD is tapped at
1/6, 1/2 and 5/6 of the width on the north edge and at 1/3 and 2/3 on the
south edge, and VSS the other way round. A TopMetal1 strap runs under each
tap, and these ten points are the sources of the IR check. The power window
is one full-rate chirp at an angle from 6 to 11, whose macros sit in rows
N2 and S2, farthest from the taps.
