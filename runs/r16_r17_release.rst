r16 and r17: clean make signoff with the hold fix, and the release run
======================================================================

Run r16 is ``make signoff THREADS=8`` on a clean clone of commit 055e523
(the hold fix of commit 42cfb5e and records), into an empty build folder,
in one piece. Run r17 is the same command on commit 447b22a, which differs
from 055e523 only in the emptied ``signoff/pending``. The release run is
``signoff run signoff/keitele_tlc.toml -D layout=build/keitele_tlc -j 8
--release`` on r17's build folder.

r16
---

r16 took 8,357 s (2 h 19 min; the sign-off command shared the cores with
another run for part of its time). The sign-off command failed one item,
and only because the pending row of run r15 was still in place::

    FAIL  slack        99 of 100 items passed, 613 s
          fail pending/hold/*: nothing fails under the pending row keitele_tlc:slack:hold/*: remove the row
    SIGNOFF FAIL keitele_tlc (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

Every timing item passed (99 of 99 without the row), as did every other
check, and every project check passed on the final database. The row was
removed in commit 447b22a, and r17 was started from that commit.

The second ECO round delayed one hold endpoint and one shift-mode
crossing (``eco: 1 hold endpoints delayed``, ``eco: 1 shift-mode hold
endpoints delayed``). The final database of r16 is byte for byte the one
that the rerun of the second round on a copy of r15's folder wrote
(``6_final.odb``, ``cmp``), and the detailed route and first ECO round of
r16 equal those of r15 byte for byte. The global-route database differs
in its bytes between r15 and r16, but the routed result does not.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time in r16
   * - synthesis, and synthesis by unit
     - 40 s, 35 s
   * - floorplan, scan replacement, power grid
     - 6 s
   * - placement, chain stitching
     - 3 min 14 s, 1 min 19 s
   * - clock tree
     - 6 min 50 s
   * - global route
     - 8 min 55 s
   * - detailed route
     - 16 min 54 s
   * - first ECO round (extraction, round)
     - 43 s, 14 min 22 s
   * - second ECO round (extraction, round)
     - 29 s, 14 min 28 s
   * - fill and GDS
     - 1 min 12 s
   * - hand-off views and their read-back, stage reports
     - about 10 min
   * - sign-off command
     - 40 min 39 s
   * - project checks
     - about 16 min

.. list-table:: worst slack by mode and corner in r16, ns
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

Slew, capacitance and fanout have no miss (electrical, 46 of 46).

.. list-table::
   :header-rows: 1

   * - figure
     - r16
   * - die, core
     - 2,852.16 x 1,791.72 um (5,110,272 um2); 2,822.40 x 1,761.48 um
   * - utilization, aspect ratio
     - 53.09%, 1.602:1 (core), 1.592:1 (die)
   * - cells at synthesis; standard-cell area after routing; placed cells
     - 44,929; 716,828 um2; 50,524
   * - static IR drop, workload window
     - 0.69% (7.49 mV) at 79.2 mW
   * - static IR drop, scan shift
     - 0.32% on VDD (3.41 mV), 0.25% on VSS (2.74 mV)
   * - scan chains
     - 16 of 256 to 257 cells, longest hop 136.1 um, 8 lockup latches
   * - hold buffers
     - 1.72% of cell area (747 cells, 12,323 um2)
   * - clock pin slew, typical
     - 113.7 ps
   * - DRC, LVS, routing, antennas
     - 0 markers; clean; no violation
   * - wire length
     - 3,333,792 um, 305,044 vias

Project checks on r16's final database, from its log: chain check pass;
scan shift 16 passed, 0 failed; scan exit 8 passed and ``trst_n`` in
mid-shift 9 passed, in Verilator and in Icarus; control outputs known
after reset; MBIST through the TAP done after 175.9 us, fail bits
``00000000000000``, and ``00001000000000`` with the injected fault, as
expected; hold share 1.72%; utilization 53.09%; scan-shift IR drop 0.32%
and 0.25%; hand-off read-back pass.

r17
---

r17 started from an empty folder at 17:26 and its sign-off command
ended::

    PASS  slack        99 of 99 items passed, 592 s
    PASS  drc          3 of 3 items passed, 2520 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS keitele_tlc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its databases equal r16's byte for byte from the clock tree to the final
database (``5_cts.odb``, ``6_route.odb``, ``6_eco.odb``, ``6_eco2.odb``,
``6_final.odb``, ``cmp``). Every hand-off file equals r16's byte for
byte, except the ``*DATE`` line of each SPEF and the time stamps of the
GDS. Its GDS differs from r16's only in time stamps: ``strmcmp``
finds no difference between the two (exit 0), while on r15's GDS against
r16's it lists the second round's cells and wires. Every figure of the
tables above is therefore also r17's, and the sign-off command printed the
same slack, area, power and IR figures.

``make signoff`` then ran every project check on r17's final database,
and each passed, with the same figures as on r16: chain check; scan shift
16 passed, 0 failed; scan exit 8 passed and ``trst_n`` in mid-shift 9
passed, in Verilator and in Icarus; control outputs known after reset;
MBIST through the TAP done after 175.9 us and 29 status reads, fail bits
``00000000000000``, then ``00001000000000`` with the injected fault, as
expected; hold share 1.72% (747 cells); utilization 53.09%, aspect
1.602:1; scan-shift IR drop 3.41 mV (0.32%) on VDD and 2.74 mV (0.25%)
on VSS; hand-off read-back ``check_views: PASS``. ``make`` ended without
an error.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time in r17
   * - synthesis, and synthesis by unit
     - 33 s, 28 s
   * - placement, chain stitching
     - 2 min 52 s, 1 min 12 s
   * - clock tree
     - 5 min 41 s
   * - global route
     - 6 min 58 s
   * - detailed route
     - 17 min 43 s
   * - first ECO round (extraction, round)
     - 30 s, 12 min 27 s
   * - second ECO round (extraction, round)
     - 28 s, 15 min 26 s
   * - fill and GDS
     - 1 min 8 s
   * - sign-off command
     - 42 min 6 s (DRC alone 2,520 s, one KLayout process)
   * - whole run
     - 8,512 s (2 h 22 min), from 17:26 to 19:48

Release run
-----------

``signoff run signoff/keitele_tlc.toml -D layout=build/keitele_tlc -j 8
--release``, from the clone of commit 447b22a holding r17's build folder,
after r17's ``make signoff`` had ended. It took 27 min 5 s and ended::

    PASS  drc          3 of 3 items passed, 1114 s
    PASS  faults       6 of 6 items passed, 507 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS keitele_tlc: 31 passed; not applicable: frozen, rebuilt, levels

The release leaves out the kit's extra DRC rules at this size, which the
sign-off run of r17 included and passed. The six planted faults printed
the lines given in Verification, Planted faults. The same command with
``-j 6`` on r16's folder, with the configuration of commit 447b22a, had
given SIGNOFF PASS as well (31 passed, faults 6 of 6 in 451 s).

An earlier trial of the release run on the copy of r15's folder with the
second round rerun (the layout of r16), with the
layout given as an absolute path, failed only the faults check (0 of 6):
every fault's build stopped with ``give the path from the project's
root``, since each fault is planted in a copy of the project. Given from
the project's root, the same faults were caught 6 of 6 on that folder.

Worst paths
-----------

From ``handoff/keitele_tlc_<mode>_timing.rpt`` of r16 (``make views``).
func, bist and jtag give the same paths; capture has the shift-mode hold
paths and the func-mode setup paths.

.. code-block:: text

   slow, func, capture, bist, jtag: three worst setup paths
     +0.162  u_lane1.u_update.carry_i_6[3]$_DFF_P_ -> u_lane1.u_update.gi_7[32]$_DFF_P_
     +0.334  u_power1.u_ram.rd_data[11]$_DFF_P_ -> u_power1.p_new_3[29]$_DFF_P_
     +0.389  u_power1.u_ram.rd_data[11]$_DFF_P_ -> u_power1.p_new_3[28]$_DFF_P_
   slow, shift: three worst setup paths
     +4.737  res_out_ready -> u_output.head_q[59]$_DFFE_PN0P_
     +4.741  res_out_ready -> u_output.head_q[57]$_DFFE_PN0P_
     +4.748  res_out_ready -> u_output.head_q[36]$_DFFE_PN0P_
   slow, func, bist, jtag: three worst hold paths
     +0.100  u_lane1.write_data[3]$_DFF_P_ -> u_lane1.u_coef0.u_macro (B_DIN[3])
     +0.113  u_power1.u_ram.rd_data[15]$_DFF_P_ -> u_power1.write_data[6]$_DFF_P_
     +0.121  u_output.g_store[1].entry_q[15]$_DFF_P_ -> u_output.head_q[25]$_DFFE_PN0P_
   slow, shift, capture: three worst hold paths
     +0.113  u_power1.u_ram.rd_data[15]$_DFF_P_ -> u_power1.write_data[6]$_DFF_P_
     +0.121  u_output.g_store[1].entry_q[15]$_DFF_P_ -> u_output.head_q[25]$_DFFE_PN0P_
     +0.143  u_output.g_store[1].entry_q[18]$_DFF_P_ -> u_output.head_q[20]$_DFFE_PN0P_
   fast, every mode: three worst hold paths
     +0.024  u_output.g_store[1].entry_q[15]$_DFF_P_ -> u_output.head_q[25]$_DFFE_PN0P_
     +0.026  spec_in_data[9] -> u_aligner.shadow_restart$_DFFE_PN0P_
     +0.028  u_output.g_store[0].entry_q[40]$_DFF_P_ -> u_output.g_store[5].entry_q[40]$_DFF_P_

Worst setup, slow, func (the start and end of the report)::

   2.934    2.934   clock network delay (propagated)
   0.390    3.324 v u_lane1.u_update.carry_i_6[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.112    3.436 ^ _76884_/Y (sg13g2_nor2_2)
   ...
   0.511   10.339 ^ _77352_/X (sg13g2_xor2_1)
   0.278   10.617 ^ place16816/X (sg13g2_buf_8)
           10.617   data arrival time
   2.623   11.133   clock network delay (propagated)
  -0.250   10.883   clock uncertainty

It is lane 1's NLMS update, a carry chain of 53 cells from ``carry_i_6``
into ``gi_7``, and the launching register's clock arrives 0.31 ns after
the capturing one's. The logic depth of the update's final addition limits
it. The next two are lane 1's power update from the power macro's read
register: a long net repeated by four buffers
(0.9 ns), and then a ripple of about 15 nand3 stages in the update's adder.

Worst setup, slow, shift::

  13.000   16.071 v input external delay
   0.156   16.233 v input21849/X (sg13g2_buf_1)
   ...
   0.170   17.353 ^ _79059_/Y (sg13g2_a22oi_1)

The output FIFO's ``res_out_ready`` port budget at 50 MHz limits shift
mode; there is 4.7 ns to spare.

Worst hold, slow, func::

   0.4694    3.1150 v u_lane1.write_data[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   0.2739    3.3889 v place19449/X (sg13g2_buf_4)
   0.0299    3.4188 v u_lane1.u_coef0.u_macro/B_DIN[3] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.7943    3.3190   library hold time

The coefficient macro's data-input hold time of 0.794 ns at the slow
corner limits it: the write register is clocked 0.17 ns after the macro's
gated write clock, and the hold repair of both ECO rounds aims at the
fast corner, where this path has margin. The other slow hold paths are
scan inputs (``SCD``) between registers behind different clock gates.

Worst hold, fast, every mode::

   1.203    1.203   clock network delay (propagated)
   0.135    1.338 v u_output.g_store[1].entry_q[15]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.001    1.339 v u_output.head_q[25]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
   1.381    1.381   clock network delay (propagated)
  -0.093    1.315   library hold time
            0.024   slack (MET)

A scan input wired straight from the previous cell of its chain, with the
capturing register 0.18 ns later on the tree than the launching one (the
FIFO's entries are behind clock gates). The second ECO round delays every
endpoint within 0.02 ns of a hold miss, so the worst hold at fast now lies
just above that band.

Against run r08 (+0.107 ns setup at slow; hold +0.008 ns at fast, +0.120
ns at slow in func and +0.242 ns in shift), setup at slow and hold at
fast are kept and bettered. Hold at slow is not: +0.100 ns in func against
+0.120, and +0.113 ns in shift against +0.242. No hold repair targets the
slow corner, and the macro's slow-corner hold time sets the func figure.

Estimate against extraction
---------------------------

``make rc-compare`` was run on r15's databases (the estimate on
``6_grt.odb``, the extraction on ``6_route.odb``; r16's detailed route is
the same database). On r15's 50 worst setup paths the estimate is
pessimistic::

    Before the fit: mean slack error -0.394 ns, worst -0.596 ns
    After the fit: mean slack error -0.374 ns, worst -0.516 ns

The worst paths of the routed block are now the residual registers
(``res_data``) and lane 1's update, 6.8 to 7.5 ns long, which both layer
fits read 0.4 to 0.6 ns slower than the extraction. On r06 the fit had
moved the mean from +0.081 to -0.131 ns. The pessimism is not traced to a
layer or net class here; repair before routing therefore does more than
sign-off needs, and the targeted ECO rounds take about 14 minutes each.
