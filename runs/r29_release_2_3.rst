r29: the layout and sign-off run of release 2.3
================================================

``make signoff THREADS=8`` on a clean clone of commit b5191f7 into an empty
build folder, started at 18:44:42. Commit b5191f7 carries the flow of
commit 1937fbc, whose stitch stage moves a chain cell that has no other
within the 150 um hop limit; it differs from 1937fbc in documents only.
Every stage was built anew, so the layout is new from the stitch stage
on. Nothing else ran on the machine during the flow.

The stitch stage moved the cell that r28 had left alone, and the chains
came out within the limit:

.. code-block:: text

   scan_stitch: u_lane0.c_3\[6\]$_DFF_P_ has no chain cell within 150 um, the nearest u_lane0.c_4\[8\]$_DFF_P_ at 152.2 um; moved by -0.7, 21.5 um
   scan_chains: 4171 cells in 16 chains, lengths 260 to 261, longest hop 147.7 um, 0 hops over 150 um, 8 lockup latches

The finish stage's report (``reports/6_fill.rpt``):

.. code-block:: text

   sg13g2_decap_4     14031 cells     101831.4 um2
   sg13g2_decap_8    151425 cells    1923218.6 um2
   sg13g2_fill_1      15509 cells      28139.5 um2
   sg13g2_fill_2      15313 cells      55567.8 um2
   decap share of the free row area: 96.0% (2025050.0 of 2108757.4 um2)
   fill: PASS, every one of 1560274 row sites holds a cell

.. code-block:: text

   c45911231e79f1462f6d176cc118a0aef391b43a  6_final.odb
   7cfb4e88035377284252d816584d0a455d97c1db  6_final.def
   578ad7023d1073be9f745d37945c586a80409e5a  6_final.v

.. list-table:: Wall time by stage
   :header-rows: 1

   * - stage
     - r28
     - r29
   * - synthesis (units, then the block)
     - 45 s, 61 s
     - 44 s, 62 s
   * - floorplan, scan, power grid
     - 8 s
     - 8 s
   * - placement, stitching
     - 3:50, 1:49
     - 3:54, 1:35
   * - clock tree and repair
     - 3:27
     - 3:20
   * - global route and repair
     - 9:42
     - 10:24
   * - detailed route
     - 11:04
     - 14:04
   * - ECO 1 (extraction, round)
     - 0:39, 17:25
     - 0:34, 16:49
   * - ECO 2 (extraction, round)
     - 0:37, 5:11
     - 0:33, 4:02
   * - decap, fill and GDS
     - 4:58
     - 4:30
   * - picture, hand-off views of both grades, read-back, stage reports
     - 39 min
     - 21 min (19:47 to 20:08)
   * - sign-off, both grades side by side
     - 72:48 (117.5 MHz), 74:46 (125 MHz)
     - 66:43 (117.5 MHz), 70:50 (125 MHz)

The sign-off runs ran beside the recording runs below, and the project
checks beside the release runs.

Sign-off
--------

.. code-block:: text

   release-signoff: keitele_tlc: SIGNOFF PASS keitele_tlc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release-signoff: keitele_tlc_125: SIGNOFF FAIL keitele_tlc_125 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The 125 MHz run failed only its record check, which compares the run's
main figures with ``runs/signoff.csv``, then r27's:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.24998, recorded as 0.41777 (within 0.16)

Every other check of both grades passed: DRC 3 of 3 (862 rules, 0
markers), LVS 11 of 11 (``compared 247036 instances, 51475 nets and 241
ports``), routing 6 of 6, antenna 1 of 1, slack 99 of 99, bench 16 of 16,
gate-level simulation 24 of 24, coverage 535 of 535 lines and 242 of 242
branches, and 28 of 30 mutants caught (19 of 20 in control) with release
2.2's three survivors. The new layout's worst setup path at 8.0 ns runs
from ``u_lane1.r_5[17]`` to ``u_lane1.u_update.carry_q_6[17]``, and it
lost 0.168 ns against r27's, more than the record check allows (2% of
the period, 0.16 ns); at 8.51 ns the loss was 0.113 ns, within the
allowed 0.170 ns. So ``make signoff`` of b5191f7 ended with a failure,
and r29 is the layout of release 2.3 but not its clean sign-off run.

Recording runs
--------------

From 20:27, beside r29's sign-off runs, ``signoff run signoff/<grade>.toml
-j 2 --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc
--record --out build/rec/<grade>`` ran in a clone of b5191f7 whose
``build/keitele_tlc`` links to r29's build folder. Both passed every
check they ran, in 73:47 (117.5 MHz) and 74:07 (125 MHz), and their
figures were committed as ``runs/signoff.csv`` in commit b757b9d:

.. code-block:: text

   keitele_tlc      setup_slack_ns 0.759985 (r27 0.873209)  hold_slack_ns 0.032327 (0.036046)  power_mw 79.0308 (79.1731)
   keitele_tlc_125  setup_slack_ns 0.249984 (r27 0.417773)  hold_slack_ns 0.032327 (0.036046)  power_mw 84.0562 (84.2132)
   both             cell_area_um2 722204 (722400)  wire_length_um 3.3543e+06 (3.358e+06)

Synthesis cells (45,564), timed endpoints (53,208), endpoints under an
exception (1,817) and the exceptions (10) are unchanged.

Sign-off figures
----------------

.. list-table:: Worst slack (ns) by mode and corner, r29, from the hand-off timing reports
   :header-rows: 1

   * - mode
     - setup slow / typ / fast at 8.51 ns
     - setup slow / typ / fast at 8.0 ns
     - hold slow / typ / fast (both grades)
   * - func, bist, jtag
     - +0.760 / +1.535 / +1.937
     - +0.250 / +1.325 / +1.727
     - +0.091 / +0.047 / +0.034
   * - capture
     - +0.760 / +1.535 / +1.937
     - +0.250 / +1.325 / +1.727
     - +0.209 / +0.125 / +0.044
   * - shift
     - +4.803 / +5.525 / +5.927
     - +4.803 / +5.525 / +5.927
     - +0.209 / +0.124 / +0.032
   * - ``scan_en`` in shift, 4,225 endpoints
     - setup +6.380 / +7.638 / +8.361
     - the same
     - +0.339 / +0.203 / +0.130

The ``scan_en`` endpoints are 4,130 scan multiplexers on ``clk_core``, 41
on ``tck`` and 54 clock-gate test enables. The worst setup path ends at
``u_tap.data_shift_q[30]``'s scan enable on ``tck`` at slow and typ, and
at ``u_lane1.u_coef5.u_write_gate``'s test enable at fast; the worst hold
path ends at ``u_aligner.beat_data[80]``'s scan enable at every corner.

Power in the workload window was 79.03 mW at 8.51 ns and 84.06 mW at
8.0 ns, and the command's IR analysis gave 0.667% (VDD 7.20 mV, VSS
7.16 mV) and 0.709% (VDD 7.65 mV, VSS 7.61 mV). The clock pin slew at typ
was 133.8 ps (r28 119.5 ps, limit 150 ps), at
``u_lane1.u_update.carry_i_6[2]``. The worst port skew was 0.252 ns on
``clk_core`` and 0.349 ns on ``tck`` at slow in func mode, and 0.362 ns
on ``clk_core`` in shift mode.

Project checks
--------------

The project checks ran after the sign-off runs, from 21:19 to 22:10,
and every one passed. ``make signoff`` ended at 22:10:15 (205:33 in all,
``real 205m32.886s``) with exit status 2, since the 125 MHz sign-off
had failed its record check.

.. code-block:: text

   check_chains: 16 chains, lengths 260 to 261, longest hop 147.7 um (chain 4: u_lane1.u_residual.sum_q_q[4]$_DFF_P_ to u_lane1.u_coef0.rd_data[1]$_DFF_P_), 8 lockup latches
   check_chains: PASS
   hold share: 483 hold cells, 7914.4 um2 of 720799.4 um2 of standard cells (no macros, fill, decap, tap or antenna cells)
   hold share: PASS 1.10% of cell area, limit 10%
   utilization: 50744 standard cells 722204 um2, 14 macros 1922843 um2
   utilization: PASS utilization 53.20%, limit 52.5 to 53.5%
   utilization: PASS aspect ratio 1.602:1 (core), 1.592:1 (die), limit 1.55 to 1.65
   pins: PASS 241 of 241 ports equal to release 1.1, die 0.000 0.000 2852.160 1791.720 um equal
   fill: PASS, every one of 1560274 row sites holds a cell
   ir shift: total power 35.79 mW at the slow corner (internal 23.12, switching 12.58, leakage 0.098 mW)
   ir shift: PASS VDD as built worst drop 2.73 mV, 0.25% of 1.08 V, limit 2% (clkbuf_0_clk_core at 271.9, 654.4)
   ir shift: PASS VSS as built worst drop 2.66 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_189_clock_north_root_x_regs at 456.0, 1134.3)
   ir shift: PASS VDD without spacer cells worst drop 2.75 mV, 0.25% of 1.08 V, limit 2% (clock_tck_delay_2923440 at 24.0, 18.4)
   ir shift: PASS VSS without spacer cells worst drop 2.70 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_185_clock_north_root_x_regs at 449.7, 1134.3)
   decap capacitance: PASS block total 5.623 nF between VDD and VSS (165456 decap cells, build/keitele_tlc/6_final.def)

At each grade, on the final netlist: scan shift passed 16 of 16 chains;
scan exit by BYPASS 8 of 8 (``spec_in_ready rose in cycle 3 after the
exit``) and ``trst_n`` in mid-shift 9 of 9 (``spec_in_ready high in
cycle 1 after the release of trst_n``), in Verilator and in Icarus
four-state; no unknown control output after reset; and MBIST through
the TAP done with fail bits ``00000000000000``, then ``00001000000000``
(status ``0401``) with the injected fault, after 175.9 us at 8.51 ns and
169.9 us at 8.0 ns.

Release runs
------------

First attempt, commit b757b9d, from 21:45:45 beside r29's project checks,
in a clone whose ``build/keitele_tlc`` links to r29's build folder:
``signoff run signoff/<grade>.toml -j 7 --release --out
build/release/<grade>``. Both ended with SIGNOFF FAIL, in 52:05 (117.5
MHz) and 54:57 (125 MHz), every check passed but faults:

.. code-block:: text

   ERROR faults       9 of 10 items passed, 477 s
           error missing_lockup_latch: the fault's build failed, which is no catch (...): StopIteration
   SIGNOFF FAIL keitele_tlc (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

The planted fault removed the first lockup latch of chain 4, and in r29's
layout chain 4 has none (the 8 latches are in chains 3, 5 and 7), so the
fault's script stopped. Commit 66446db makes it take the first chain that
has a lockup latch. On a copy of r29's ``chains.json`` it then removed
``scan_lockup_3_0``, and ``scripts/check_chains.py`` printed ``chain 3:
u_lane1.p_flag[6]$_DFF_PN0_ (clk_core) to u_tap.data_shift_q[8]$_DFFE_PP_
(tck) with 0 lockup latches`` and ``FAIL (1 faults)``; with ``--chain 4``
the script stops with ``chain 4 has no lockup latch``.

Second attempt, commit 66446db, the same commands from 22:44:35:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 435 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS keitele_tlc: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       10 of 10 items passed, 452 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS keitele_tlc_125: 31 passed; not applicable: frozen, rebuilt, levels

They took 55:06 (117.5 MHz) and 52:53 (125 MHz), side by side and alone
on the machine, and ended at 23:39:48. The clean ``make signoff
THREADS=8`` of 66446db's flow is run r30 (runs/r30_release_2_3_clean.rst),
which built this layout again byte for byte.
