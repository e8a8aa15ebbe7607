r15: clean make signoff at the frozen outline
=============================================

Run r15 is ``make signoff THREADS=8`` on a clean clone of commit 340cd1e,
into an empty build folder, in one piece. It took 7,815 s (2 h 10 min)
and ended with ``make`` failing, because the sign-off command failed one
check::

    FAIL  slack        94 of 99 items passed, 606 s
          fail hold/func/fast_1p32V_m40C: -0.002712 ns (at least 0),
          u_output.g_store[0].entry_q[19]$_DFF_P_/Q to u_output.g_store[2].entry_q[19]$_DFF_P_/SCD;
          1 of 9707 endpoints miss, by 0.002712 ns in all
    SIGNOFF FAIL keitele_tlc (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

The same endpoint misses in all five modes at the fast corner. Every
other check passed, ``record`` (19 of 19) and ``goals`` (4 of 4, the die
area among them) included, and every project check passed on the final
database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis, and synthesis by unit
     - 47 s, 35 s
   * - floorplan, scan replacement, power grid
     - 6 s
   * - placement, chain stitching
     - 3 min 22 s, 1 min 33 s
   * - clock tree
     - 7 min 21 s
   * - global route
     - 9 min 58 s
   * - detailed route
     - 17 min 32 s
   * - first ECO round (extraction, round)
     - 26 s, 13 min 1 s
   * - second ECO round (extraction, round)
     - 30 s, 12 min 11 s
   * - fill and GDS
     - 1 min 5 s
   * - hand-off views and their read-back, stage reports
     - about 10 min
   * - sign-off command
     - 37 min 53 s
   * - project checks
     - about 12 min

Results
-------

.. list-table:: worst slack by mode and corner, ns
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func, bist, jtag
     - +0.088
     - +1.525
     - +1.962
     - +0.100
     - +0.052
     - -0.003
   * - shift
     - +4.737
     - +5.515
     - +5.952
     - +0.113
     - +0.077
     - -0.003
   * - capture
     - +0.088
     - +1.525
     - +1.962
     - +0.113
     - +0.077
     - -0.003

Against run r08, setup at slow is 19 ps lower (+0.088 against +0.107 ns)
and hold at fast 10 ps lower, so the margins of r08 were not kept. Slew,
capacitance and fanout have no miss (electrical, 46 of 46).

.. list-table::
   :header-rows: 1

   * - figure
     - r15
   * - die, core
     - 2,852.16 x 1,791.72 um (5,110,272 um2); 2,822.40 x 1,761.48 um
   * - utilization, aspect ratio
     - 53.09%, 1.602:1
   * - cells at synthesis; standard-cell area after routing
     - 44,929; 716,800 um2 (``make utilization``: 715,559 um2 without
       antenna cells)
   * - static IR drop, workload window
     - 0.69% (7.49 mV) at 79.2 mW
   * - static IR drop, scan shift
     - 0.32% on VDD, 0.25% on VSS
   * - scan chains
     - 16 of 256 to 257 cells, longest hop 136.1 um, 8 lockup latches
   * - hold buffers
     - 1.72% of cell area (746 cells, 12,307 um2)
   * - clock pin slew, typical
     - 113.7 ps
   * - DRC, LVS, routing, antennas
     - 0 markers; clean; no violation
   * - wire length
     - 3,333,812 um, 305,044 vias

Worst paths
-----------

From ``handoff/keitele_tlc_<mode>_timing.rpt`` (``make views``):

.. code-block:: text

   slow, func (capture, bist, jtag the same): three worst setup paths
     0.088  u_lane1.u_update.carry_i_6[3]$_DFF_P_ -> u_lane1.u_update.gi_7[32]$_DFF_P_
     0.334  u_power1.u_ram.rd_data[11]$_DFF_P_ -> u_power1.p_new_3[29]$_DFF_P_
     0.389  u_power1.u_ram.rd_data[11]$_DFF_P_ -> u_power1.p_new_3[28]$_DFF_P_
   slow, shift: three worst setup paths
     4.737  res_out_ready -> u_output.head_q[59]$_DFFE_PN0P_
     4.741  res_out_ready -> u_output.head_q[57]$_DFFE_PN0P_
     4.748  res_out_ready -> u_output.head_q[36]$_DFFE_PN0P_
   fast, every mode: three worst hold paths
    -0.003  u_output.g_store[0].entry_q[19]$_DFF_P_ -> u_output.g_store[2].entry_q[19]$_DFF_P_
     0.024  u_output.g_store[1].entry_q[15]$_DFF_P_ -> u_output.head_q[25]$_DFFE_PN0P_
     0.026  spec_in_data[9] -> u_aligner.shadow_restart$_DFFE_PN0P_

The worst setup path is lane 1's NLMS update, a carry chain of about 40
gates from ``carry_i_6`` into ``gi_7``. The next two are lane 1's power update from the power macro's read
register, the paths that the fitted estimates were meant to expose. In
shift mode the worst setup paths are the output port budget of
``res_out_ready`` at 50 MHz. The worst hold paths are short scan paths
inside the output FIFO and a spectrum input into the aligner, at the
fast corner.

Cause and fix
-------------

The first ECO round repairs hold on estimates with a 0.08 ns margin, and
the second round, which reads the extraction, mended only the shift-mode
crossings. The scan path into ``u_output.g_store[2].entry_q[19]`` was
within the estimate's margin and 2.7 ps short on the extraction. The
second round now gives a delay cell to every endpoint within 0.02 ns of a
hold miss on the extraction (commit 42cfb5e).

That round, and fill, were run again on a copy of r15's folder at 6
threads (``make final`` of commit 42cfb5e, which redid only the second
round and fill). The round delayed one hold endpoint and one shift-mode
crossing, and routed clean. ``signoff run ... --only timing`` on that
layout passed slack (99 of 99), electrical, clocks and the rest of the
timing group::

    PASS  slack        99 of 99 items passed, 85 s

.. list-table:: worst slack after the rerun of the second round, ns
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func, bist, jtag
     - +0.162
     - +1.525
     - +1.962
     - +0.100
     - +0.052
     - +0.024
   * - shift
     - +4.737
     - +5.515
     - +5.952
     - +0.113
     - +0.078
     - +0.024
   * - capture
     - +0.162
     - +1.525
     - +1.962
     - +0.113
     - +0.078
     - +0.024

Only the timing group was run on it, and not from a clean checkout, so
the miss stays in ``signoff/pending`` until a clean ``make signoff`` of
commit 42cfb5e or later passes.
