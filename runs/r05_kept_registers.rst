r05: registers kept apart, macros idle in scan mode
===================================================

Run r04 was judged by ``signoff`` on its timing checks alone
(``--only corners,parasitics,slack,clocks,electrical``). Its misses traced
back to merged registers and to the clock tree:

.. list-table::
   :header-rows: 1

   * - item, r04
     - figure
     - cause
   * - setup, func at slow
     - -0.040 ns, 3 endpoints
     - lane 1 update adder
   * - hold, slow and fast
     - -0.004 ns, 1 endpoint each
     - ``u_lane1.u_collar0.background`` driving lane 0's ``B_BIST_DIN``
   * - SRAM input slew, slow
     - 26 pins, worst 0.806 ns against 0.595
     - one merged collar register driving ``BIST_ADDR`` of both lanes
   * - clock pin slew, typical
     - 25 pins, worst 186 ps against 150
     - output FIFO leaves 550 um from their registers; macro read gates
       up to 185 um from their macros
   * - port buffers
     - 6 ``scan_in`` ports without a buffer
     - the stitch connected them straight to the first scan cell

Four changes went into r05. Synthesis keeps every register (4,124 flops
against 3,834), the macro enables are held low in scan mode, every
``scan_in`` gets a port buffer, and the clock-tree stage moves each macro
clock gate to its macro's clock pin and moves a leaf buffer to its
registers when the placement estimate gives them more than 0.11 ns of
clock slew at slow (24 leaves).

The first attempt stopped at global routing with 22 overflows in one spot,
between lane 1's power macro and coefficient macro 0::

    Metal2   0 /  1 /  3
    Metal3   1 /  0 /  3
    Metal4   0 /  4 /  9
    Metal5   4 /  0 /  7
    [ERROR GRT-0116] Global routing finished with congestion.

Cells of lane 1's residual stage filled the pocket under the power macro,
and their nets reached the channel only through the 30 um between the
power macro and row S1. The power macros were moved onto the core's west
edge, which widens that way to 60 um. Placed again, the pocket beside row
N1 then held 71 scan cells that stood more than 150 um from every other
scan cell, so the chains had two hops of 178 and 180 um. That pocket has
no pins and needs no cells, and r06 blocks it.

The stitch had also left one hop of 177.8 um on the first r05 placement,
near the end of the placement-order path where 2-opt could not remove it.
The chain order now takes the cells beyond such a hop out and puts each
back where it adds least (longest hop 149.8 um on that placement).

The gate-level scan run of the testbench had flagged writes into the
macros while the chains shifted. With the enables held low in scan mode,
the macro models now flag any access while the bench marks scan mode, and
the scan run offers twelve chirps at twelve angles there, so that every
macro would be reached. That run caught the one new surviving mutant
(``test_mode`` stuck at 0 in a coefficient macro's wrapper).
