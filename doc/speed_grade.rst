125 MHz speed grade
===================

Release 2.0 is one layout of the block, signed off at two speed grades on
the same database. Its function is release 1.1's, cycle for cycle. The
chip keeps its floorplan: the outline, the ports and their positions, the
supply taps, the chain count, the scan ports, the TAP instructions and the
MBIST status map are release 1.1's. The scan chains are ordered again
after the new placement.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core``
     - sign-off configuration
     - limits
   * - standard
     - 117.5 MHz (8.51 ns)
     - ``signoff/keitele_tlc.toml``
     - the specification's (``keitele_tlc.limits.toml``)
   * - fast
     - 125 MHz (8.0 ns)
     - ``signoff/keitele_tlc_125.toml``
     - ``keitele_tlc_125.limits.toml``

The layout is built at 8.0 ns. Every setup budget is tighter at 125 MHz
and hold does not depend on the period, so a layout that meets the fast
grade meets the standard one. One SDC serves both grades, with the period
given by ``CORE_PERIOD_NS``.

Budgets
-------

Shares of the period scale with it. Everything else is release 1.1's.

.. list-table::
   :header-rows: 1

   * - item
     - 117.5 MHz
     - 125 MHz
   * - ``clk_core`` period (func, capture, bist, jtag)
     - 8.51 ns
     - 8.0 ns
   * - uncertainty, setup and hold
     - 250 and 50 ps
     - 250 and 50 ps
   * - spectrum inputs and ``spec_in_ready`` (40%)
     - 3.4 ns
     - 3.2 ns
   * - residual outputs and ``res_out_ready`` (65%)
     - 5.5 ns
     - 5.2 ns
   * - inside the block, input side (period less port budget and uncertainty)
     - 4.86 ns
     - 4.55 ns
   * - inside the block, output side
     - 2.76 ns
     - 2.55 ns
   * - coefficient read left before the macros' early clock
     - 0.89 ns
     - 0.38 ns
   * - reset and crossing bounds (``set_max_delay``)
     - 8.0 ns
     - 8.0 ns
   * - scan shift and ``tck``
     - 50 and 20 MHz
     - 50 and 20 MHz
   * - static IR, workload run at the grade's clock
     - 1.6%
     - 1.6%
   * - standard cells after routing, fixed outline
     - 736,964 um2
     - 736,964 um2

The coefficient read at slow is 6.62 ns from clock to ``A_DOUT``, times
1.05, plus 0.25 ns of uncertainty, 0.32 ns of scan-flop setup and 0.10 ns
of wire, which is 7.62 ns. The crossing and reset bounds are one
``clk_core`` period of the fast grade at both grades, which is tighter
than needed at 117.5 MHz. The cell budget is the core of 4,971,601 um2 at
the 53.5% top of the utilization band, less 1,922,843 um2 of macros.
Release 1.1 has 717,025 um2 of standard cells, so about 20,000 um2 are
left for every change together, clock and hold cells included.

Paths at 8.0 ns
---------------

Release 1.1's final layout (run r19) was timed at 8.0 ns with its own
extraction, slow corner, func mode. The bist and jtag modes give the same
paths. Endpoints are grouped by register bus.

.. list-table::
   :header-rows: 1

   * - class
     - worst endpoint
     - slack at 8.0 ns
     - cause
   * - ``g`` final adder
     - ``u_lane1.u_update.gi_7[32]``
     - -0.348 ns
     - 33-bit addition mapped as a carry chain of 53 cells (7.3 ns)
   * - power update
     - ``u_power1.p_new_3[29]``
     - -0.176 ns
     - capture bank below a macro whose ``A_DOUT`` pins are on its top
       edge, so the read path goes round the macro twice (0.89 and
       0.50 ns of repeated net), then a 36-bit addition mapped as a carry
       chain
   * - coefficient read
     - ``u_lane1.u_coef5.rd_data[29]``
     - -0.106 ns
     - capture flops spread over 600 um under the macro, 0.65 ns of
       repeated net from ``A_DOUT``; OCV on a macro clock that leaves the
       register tree at the port
   * - residual final adder
     - ``u_lane0.res_data[29]``
     - -0.049 ns
     - 34-bit addition mapped as a carry chain, from carry-save registers
       spread over 1 mm of the channel (0.5 ns of repeated net)
   * - ``res_out_ready``
     - ``u_output.head_q[59]``
     - +0.28 ns
     - input to the FIFO head's enables, within its 2.55 ns
   * - residual outputs
     - ``res_out_data[32]``
     - +1.29 ns
     - clock to output and one buffer
   * - MBIST compare (bist mode)
     - ``u_power1.u_collar.fail``
     - +3.10 ns
     - read register, compare and reduction

The folded sources placed at 8.0 ns (run p01) give -0.17 ns with ideal
clocks, worst at the coefficient read and lane 1's ``g`` adder, and the
repair after the clock tree reaches +0.17 ns on the placement estimate.
Each class above is taken to its cause below rather than left to repair,
which then has margin to keep through routing.

Causes
------

Adders
~~~~~~

Every adder of the datapath is written as a prefix adder, but synthesis
maps the whole block in one ABC run, whose area recovery works against the
longest path of the whole network. In ABC's wire-load model that path is
over 70 ns, set by unbuffered nets of high fanout, so every adder is
recovered to its smallest form, a carry chain. A required time (``-D``)
does not help: the flow's mapping script has no place for it, and ABC
drops a target that its critical path cannot meet. Keeping the adders
apart until mapping (run p02) restored their structure but moved the
recovery onto the logic around them, and the power update got worse at
placement (-0.78 ns). A carry-select adder inside one stage (run p03) was mapped into a chain of
about 20 gates (4.6 ns) as well. The logic depth of a stage is therefore
bounded by where the registers are, not by the adder's written structure.

Clock insertion
~~~~~~~~~~~~~~~

The 2.9 ns of insertion at slow on lane 1's update registers is made of
0.37 ns from the port, which drives the 0.33 pF net to the tree's root and
both macro roots, 0.63 ns of root buffers down to the half's root, 0.86 ns
of seven delay buffers that the tree builder adds to the ungated branch so
that it matches the gated branches (clock gate and its own tree), and 1.0
ns of register tree (five levels at fanout 8). The delay buffers balance
skew, so the depth is kept.

OCV derates each clock path by 5% from the point where launch and capture
part. Inside a half they part in the last two or three levels, which costs
about 0.05 ns, and the reconvergence credit on the ``g`` path is 0.22 ns.
Between the halves they part at the root, about 0.2 ns. A macro's clock
leaves at the port, since each macro tree starts there, so a coefficient
read pays OCV on the whole insertion of both clocks, about 0.27 ns: the
nominal 0.4 ns lead of the macro clock is 0.11 ns under OCV.

Changes
-------

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - class
   * - RTL
     - The ``g`` final adder is spread over edges 6 to 8 as a carry-select
       adder. The stage to edge 7 adds the low 17 bits and, beside them,
       the high 16 bits once for each carry, and edge 7 registers the low
       sum, its carry and both high sums. The stage to edge 8 starts with
       a 16-bit multiplexer on the registered carry, then the normalizing
       shift. Every edge of the pipeline table stays where it is, and edge
       7 holds 50 bits a component instead of 33.
     - ``g`` adder
   * - placement
     - The capture flops of all 14 macros are fixed beside their
       ``A_DOUT`` pins through global placement and legalized there, as
       the specification's pipeline table has them. The logic that they
       feed is then placed on each macro's pin side.
     - coefficient read, power update
   * - clock tree
     - The macro clock pins lead the mean register arrival by 0.7 ns
       instead of 0.4 ns, which pays the macro read's OCV. The worst
       macro input setup at 8.0 ns is +2.28 ns (``A_MEN``), so 0.3 ns more
       lead leaves it +1.98 ns, and the macro inputs' hold improves.
     - coefficient read
   * - repair
     - Setup repair targets 8.0 ns at slow. Hold repair is release 1.1's.
     - residual
   * - sign-off
     - One SDC, ``CORE_PERIOD_NS`` from each configuration's modes; bounds
       of 8.0 ns. The 125 MHz configuration reads a design description
       with ``clk_core`` at 8.0 ns, so its bench and power runs are timed
       at its own period.
     -

Adding the high half at the start of the shift stage instead (run p04)
put the carry chain from bit 16 to bit 32 ahead of the shift and clamp,
and ``tq_8`` missed by 1.34 ns at placement. The split's arithmetic was
proved equal to the 33-bit sum for all operands.

The residual's final adder is left to repair. Its edges are fixed at 4 and
5, and its neighbouring stages are within 0.2 ns at 8.0 ns. If it misses
after routing, a placement region for each lane's edge 4 to 5 stage is
the next step.

The split adds 68 scan flops and two 16-bit adders a lane, about 6,000
um2, which leaves about 14,000 um2 of the cell budget for the clock and
hold cells and repair.

Not changed: the floorplan (outline, macro rows, channels, pins, supply
taps, power grid), the residual at edge 6, the power writes at edge 5 and
the coefficient writes at edge 10, the power update's stages, the chain
count, hop and lockup rules, and the hold margins.

Verification
------------

The locked testbench and model are release 1.1's. Every run passes at both
periods (``+period_ns``), the malformed and freeze runs with chirps of 1,
4, 5, 9, 10 and 300 beats and the same-word assertion at every macro
among them. Coverage and mutants are run on the changed RTL. The gate-level
reset and MBIST runs and the scan runs take each grade's period.

Results
-------

The sign-off run r21 (``make signoff THREADS=8`` on a clean clone of
commit 80e826e, runs/r21_release_2_0.rst) meets both grades with SIGNOFF
PASS, on a final database that equals the trial t01's (commit 02dd51d,
runs/t01_r20_release_2_0.rst) byte for byte. Worst setup at slow is
+0.304 ns at 8.0 ns and +0.674 ns at 8.51 ns, at lane 1's power update,
and worst hold +0.055 ns at fast. At 8.0 ns the ``g`` adder has +1.329 ns
(``ti_8``), the coefficient read +0.733 ns and the residual +0.363 ns
(class figures read on t01's database). The layout has 717,653 um2 of
standard cells, 19,311 um2 under the outline's budget, at 53.11%.
Insertion at slow fell from 2.944 to 2.729 ns with skew 0.668 ns.

