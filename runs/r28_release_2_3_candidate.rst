r25 to r28: the first clean runs of release 2.3's changes
==========================================================

Release 2.3 changes the RTL (the core reset's test mode, the ``tdo``
flop's reset), the SDC (``scan_en`` free in shift, and in the flow mode
cut for setup only into the ``tck`` registers), the flow's clock-tree,
routing and ECO scripts (their setup false path from ``scan_en`` taken
out), the crossing list, the scan-shift IR check (``scan_en`` held high
there, as the old shift SDC did) and the hand-off timing reports (a
section for the paths from ``scan_en``). So the block was laid out anew.

r25
---

A clean ``make signoff THREADS=8`` of the mends before commit 361717f,
stopped after the clock tree. Its placed and clock-tree timing in the flow mode
showed 261 setup endpoints at the ``scan_en`` inputs of ``tck`` registers
failing by up to 1.947 ns: with the flow mode's clocks, a path from
``scan_en`` (an input on ``clk_core``) to a ``tck`` register is a
crossing, which the SDC bounds at 8.0 ns, while the shift period it runs
at is 20 ns. Commit 361717f cuts the flow mode's setup paths from
``scan_en`` to ``tck`` with that reason; shift mode times them at sign-off.

r26
---

``make signoff THREADS=8`` on a clean clone of commit 361717f. The flow,
the views and most sign-off checks of both grades ran and passed, but the
machine was shut down during the sign-off checks, so the run decided
nothing, and its build folder was lost. Its flow gave the same fill report
and slacks as r27 below.

r27
---

``make final views THREADS=8`` on a clean clone of commit f5a9c13
(361717f with documents only), 61:54 from 12:46 to 13:49, to renew
``runs/signoff.csv``: the
sign-off runs of both grades with ``--record`` on its build folder
(``signoff run signoff/<grade>.toml -D layout=<r27 build> -j 4 --only
bench,size,placement,routing,power,slack,constrained,exceptions,sdc
--record``). The new figures are written into ``runs/signoff.csv`` in
commit 90aea40, since release 2.2's figures no longer hold for the new
layout (the record check allows 2%).

The recording runs took 41:46 (117.5 MHz) and 41:00 (125 MHz) side by
side, and passed every check they ran.

r28
---

``make signoff THREADS=8`` on a clean clone of commit 90aea40 into an
empty build folder, started at 14:21:03. Both sign-off runs gave SIGNOFF
PASS, ``keitele_tlc: 30 passed`` (72:48) and ``keitele_tlc_125: 30
passed`` (74:46), with frozen, rebuilt, levels and faults not applicable.
The chain check, the first project check, failed:

.. code-block:: text

   check_chains: 16 chains, lengths 260 to 261, longest hop 152.2 um (chain 1: u_lane0.c_3[6]$_DFF_P_ to u_lane0.c_4[8]$_DFF_P_), 8 lockup latches
   check_chains: FAIL: chain 1: hop of 152.2 um from u_lane0.c_3[6]$_DFF_P_ to u_lane0.c_4[8]$_DFF_P_
   check_chains: FAIL: chain 1: scan hop of 152.2 um from u_lane0.c_3[6]$_DFF_P_ to u_lane0.c_4[8]$_DFF_P_
   check_chains: FAIL (2 faults)

The stitch stage had printed ``longest hop 152.2 um, 1 hops over 150 um``
and ``1 cells in x 1289 to 1289 um, y 1336 to 1336 um, no hop within 150
um to other cells`` and gone on. In the final DEF the nearest scan cells
to ``u_lane0.c_3[6]`` (at 1280.64, 1334.34 um) are ``u_lane0.c_4[8]`` at
152.2 um and ``u_lane0.c_3[2]`` at 157.9 um, so no order could keep every
hop within 150 um. The same hop made ``.ci/run`` fail on a clean clone of
90aea40 (``ci: chains-check FAILED``, 10 passed, 1 failed). Commit
1937fbc makes the stitch stage move such a cell (Keitele-TLC releases,
Release 2.3). r28 is therefore not a release, and
its release runs were not made. It ran beside the release runs' first
attempt (below) until 16:18 and beside ``.ci/run`` from 16:58, so its
flow and views took longer than r27's.

Every database and file of the layout equals r27's. The GDS files differ
only in the dates of their library and structure records, and the SPEF
files in their ``*DATE`` line:

.. code-block:: text

   f320104c020a3160ba45206ab58c91752163a0ca  6_eco2.odb   (r27 and r28)
   6db2d8e9a1ccb936d17947c159df683d959d4756  6_final.odb  (r27 and r28)
   629b1bdaaf62558b361f281c175b408bd163909b  6_final.def  (r27 and r28)
   2580f40a317b670fdee69a57d672cc156c222d95  6_final.v    (r27 and r28)

The finish stage's report (``reports/6_fill.rpt``), the same in r27:

.. code-block:: text

   sg13g2_decap_4     14006 cells     101649.9 um2
   sg13g2_decap_8    151414 cells    1923078.9 um2
   sg13g2_fill_1      15558 cells      28228.4 um2
   sg13g2_fill_2      15323 cells      55604.1 um2
   decap share of the free row area: 96.0% (2024728.9 of 2108561.4 um2)
   fill: PASS, every one of 1560274 row sites holds a cell

.. list-table:: Wall time by stage
   :header-rows: 1

   * - stage
     - r24
     - r28
   * - synthesis (units, then the block)
     - 33 s, 41 s
     - 45 s, 61 s
   * - floorplan, scan, power grid
     - 6 s
     - 8 s
   * - placement, stitching
     - 2:43, 1:13
     - 3:50, 1:49
   * - clock tree and repair
     - 4:35
     - 3:27
   * - global route and repair
     - 6:57
     - 9:42
   * - detailed route
     - 19:28
     - 11:04
   * - ECO 1 (extraction, round)
     - 0:31, 16:47
     - 0:39, 17:25
   * - ECO 2 (extraction, round)
     - 0:37, 5:25
     - 0:37, 5:11
   * - decap, fill and GDS
     - 4:56
     - 4:58
   * - picture, hand-off views of both grades, read-back, stage reports
     - 23 min
     - 39 min (15:22 to 16:01)
   * - sign-off, both grades side by side
     - 75:35 (117.5 MHz), 73:28 (125 MHz)
     - 72:48 (117.5 MHz), 74:46 (125 MHz)

Sign-off figures
----------------

DRC 3 of 3 (862 rules, 0 markers), LVS 11 of 11 (``compared 247095
instances, 51501 nets and 241 ports``), routing 6 of 6 and antenna 1 of 1
items passed at both grades. Every slack below is r27's as well:

.. list-table:: Worst slack (ns) by mode and corner, r28
   :header-rows: 1

   * - mode
     - setup slow / typ / fast at 8.51 ns
     - setup slow / typ / fast at 8.0 ns
     - hold slow / typ / fast (both grades)
   * - func, bist, jtag
     - +0.873 / +1.588 / +1.980
     - +0.418 / +1.378 / +1.770
     - +0.132 / +0.072 / +0.036
   * - capture
     - +0.873 / +1.588 / +1.980
     - +0.418 / +1.378 / +1.770
     - +0.133 / +0.082 / +0.036
   * - shift
     - +4.863 / +5.578 / +5.970
     - +4.863 / +5.578 / +5.970
     - +0.133 / +0.082 / +0.036
   * - ``scan_en`` in shift, 4,225 endpoints
     - setup +6.325 / +7.606 / +8.358
     - the same
     - +0.366 / +0.223 / +0.145

The ``scan_en`` figures come from the new section of the shift mode's
hand-off timing reports. Its worst setup path ends at
``u_tap.data_shift_q[30]``'s scan enable on ``tck`` at slow; its worst
hold path ends at ``u_aligner.beat_data[80]``'s at every corner. The
4,225 endpoints are 4,130 scan multiplexers on ``clk_core``, 41 on
``tck`` and 54 clock-gate test enables.

Power in the workload window was 79.17 mW at 8.51 ns and 84.21 mW at
8.0 ns, and the command's IR analysis gave 0.67% (VDD 7.21 mV, VSS
7.13 mV) and 0.71% (VDD 7.66 mV, VSS 7.58 mV). The clock pin slew at typ
was 119.5 ps. Coverage was 535 of 535 lines and 242 of 242 branches, and
28 of 30 mutants were caught (19 of 20 in control).

Project checks
--------------

After the chain check the loop went on. Hold share 1.09% (482 cells,
7,869.1 um2), utilization 53.21% (aspect 1.602:1), pins 241 of 241 equal
to release 1.1, fill every one of 1,560,274 row sites, decap capacitance
5.622 nF (165,420 cells), and the scan-shift IR check:

.. code-block:: text

   ir shift: total power 35.83 mW at the slow corner (internal 23.12, switching 12.60, leakage 0.098 mW)
   ir shift: PASS VDD as built worst drop 2.72 mV, 0.25% of 1.08 V, limit 2% (clkbuf_0_clk_core at 271.9, 654.4)
   ir shift: PASS VSS as built worst drop 2.66 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_185_clock_north_root_x_regs at 449.7, 1134.3)
   ir shift: PASS VDD without spacer cells worst drop 2.76 mV, 0.26% of 1.08 V, limit 2% (clock_tck_delay_2723442 at 20.1, 18.4)
   ir shift: PASS VSS without spacer cells worst drop 2.71 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_189_clock_north_root_x_regs at 456.0, 1134.3)

The IR check now holds ``scan_en`` high, as the shift SDC did before it
left ``scan_en`` free. On r26's layout (the flow inputs and thread count of r28, and the same
fill report), the check
with that hold taken out (``runs/r28/ir_shift_scan_en_free.tcl``) printed
the same total power, 35.83 mW, and 2.72 and 2.66 mV as built.

At 8.51 ns scan shift passed 16 of 16 chains, and in Verilator scan exit
8 of 8 (``spec_in_ready rose in cycle 3 after the exit``) and ``trst_n``
in mid-shift 9 of 9 (``spec_in_ready high in cycle 1 after the release of
trst_n``), the same in Icarus four-state, no unknown control output
after reset, and MBIST through the TAP done after 175.9 us with fail bits
``00000000000000``, then ``00001000000000`` (status ``0401``) with the
injected fault. At 8.0 ns scan shift passed 16 of 16 chains; scan exit 8 of 8 (``rose in cycle 3``) and
``trst_n`` in mid-shift 9 of 9 (``high in cycle 1``) passed in Verilator,
and scan exit in Icarus four-state. The four-state ``trst_n`` run, the
reset check and both MBIST runs at 8.0 ns were still running when these
notes were written and were ended unfinished, so ``make signoff`` of r28
did not run to its end.

Release runs' first attempt
---------------------------

The release runs of 90aea40 were started at 14:21 on r27's build folder,
named by an absolute path outside the clone (``-D
layout=/var/cache/...``), at ``-j 3`` each. The one at 125 MHz ended with
``SIGNOFF FAIL keitele_tlc_125: 30 passed; failed: faults``: every
planted fault's build refused the layout path, ``give the path from the
project's root``. The one at 117.5 MHz was ended by the kernel for want
of memory at 15:58, beside r28's views, after 17 checks had passed. A
second attempt with the layout named from the clone was stopped after
two minutes, to keep the memory for r28's sign-off. No release run of
r28 was made after its chain check failed.
