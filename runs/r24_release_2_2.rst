r24: the sign-off run of release 2.2
====================================

``make signoff THREADS=8`` on a clean clone of commit b2bece4 into an empty
build folder, from 22:51:09 to 02:19:03 (12,474 s, 3 h 28 min; ``rc=0``). The clone
differs from release 2.1's commit dd542ac in the finish stage (every row
site filled, the placement blockages deleted before the fill), the new
project check ``fill-check`` with its planted fault, the scan-shift IR
check (kit resistances, a second analysis without spacer cells), and
documents. A first clean run of commit db03db3 (r23) was stopped after
25 minutes, in global routing, once run i01 had shown that the IR check
needed changing. It decided nothing. The release runs followed on r24's
build folder, started by hand at 01:35 once both sign-off runs had ended
and beside the project checks: ``signoff run signoff/keitele_tlc.toml -j 7
--release --out build/release/keitele_tlc`` and the same for
``keitele_tlc_125``. ``.ci/run`` ran beside the first half hour at nice
19.

The database that enters the finish stage equals release 2.0's and 2.1's
byte for byte, and the final database and DEF equal trial d03's:

.. code-block:: text

   671b1bcd43a979050547c744568c4a82acac222d  r24/keitele_tlc/6_eco2.odb  (r21's and r22's)
   cd5975a37e570ec9963c5773cafa8a3014431829  r24/keitele_tlc/6_final.odb  (equal to trial d03's)
   644b771b2d5c93c9e5c9329fb4986ed4d76da591  r24/keitele_tlc/6_final.def  (equal to trial d03's)

The finish stage's report (``reports/6_fill.rpt``):

.. code-block:: text

   sg13g2_decap_4     13708 cells      99487.2 um2
   sg13g2_decap_8    151990 cells    1930394.6 um2
   sg13g2_fill_1      15604 cells      28311.9 um2
   sg13g2_fill_2      15188 cells      55114.2 um2
   decap share of the free row area: 96.1% (2029881.8 of 2113307.9 um2)
   fill: PASS, every one of 1560274 row sites holds a cell

.. list-table:: Wall time by stage
   :header-rows: 1

   * - stage
     - r22
     - r24
   * - synthesis (units, then the block)
     - 37 s, 46 s
     - 33 s, 41 s
   * - floorplan, scan, power grid
     - 8 s
     - 6 s
   * - placement, stitching
     - 3:19, 1:11
     - 2:43, 1:13
   * - clock tree and repair
     - 5:03
     - 4:35
   * - global route and repair
     - 7:11
     - 6:57
   * - detailed route
     - 17:01
     - 19:28
   * - ECO 1 (extraction, round)
     - 0:29, 15:28
     - 0:31, 16:47
   * - ECO 2 (extraction, round)
     - 0:25, 4:02
     - 0:37, 5:25
   * - decap, fill and GDS
     - 3:24
     - 4:56
   * - picture, hand-off views of both grades, read-back, stage reports
     - 16 min
     - 23 min (23:56 to 00:19)
   * - sign-off, both grades side by side
     - 57:29 (117.5 MHz), 53:05 (125 MHz)
     - 75:35 (117.5 MHz), 73:28 (125 MHz)
   * - project checks
     - 34 min, beside the release runs
     - 44 min (01:35 to 02:19), beside the release runs
   * - release runs, side by side
     - 50:59, 51:19
     - 54:39, 53:40

The detailed route and both ECO rounds ran beside ``.ci/run`` (at nice
19), which explains part of their longer times. In the sign-off runs, DRC
took 4,530 s and 4,123 s (r22: 3,444 s and 3,180 s) and LVS 1,067 s and
1,032 s (r22: 1,767 s and 943 s).

Sign-off
--------

Both sign-off runs gave SIGNOFF PASS: ``keitele_tlc: 30 passed`` and
``keitele_tlc_125: 30 passed``, with frozen, rebuilt, levels and faults
not applicable. DRC 3 of 3 (862 rules, 0 markers), LVS 11 of 11
(``compared 247104 instances, 51323 nets and 241 ports``, r22: 238,031
instances), routing 6 of 6 and antenna 1 of 1 items passed at both.

Every slack equals r22's (and r21's) to the picosecond:

.. list-table:: Worst slack (ns) by mode and corner, r24 (r22 the same)
   :header-rows: 1

   * - mode
     - setup slow / typ / fast at 8.51 ns
     - setup slow / typ / fast at 8.0 ns
     - hold slow / typ / fast (both grades)
   * - func, bist, jtag
     - +0.674 / +1.464 / +1.917
     - +0.304 / +1.254 / +1.707
     - +0.178 / +0.105 / +0.055
   * - capture
     - +0.674 / +1.464 / +1.917
     - +0.304 / +1.254 / +1.707
     - +0.178 / +0.124 / +0.066
   * - shift
     - +4.664 / +5.454 / +5.907
     - +4.664 / +5.454 / +5.907
     - +0.178 / +0.124 / +0.066

.. list-table:: Power and IR drop, r22 against r24
   :header-rows: 1

   * - figure
     - r22
     - r24
   * - power at 8.51 ns, workload window
     - 79.307 mW
     - 79.309 mW
   * - power at 8.0 ns, workload window
     - 84.337 mW
     - 84.339 mW
   * - leakage (both grades)
     - 0.096 mW, of which 0.030 mW in the decap cells
     - 0.098 mW, of which 0.031 mW in the decap cells
   * - IR drop at 8.51 ns (sign-off)
     - 0.67% (7.27 mV)
     - 0.66% (7.08 mV)
   * - IR drop at 8.0 ns (sign-off)
     - 0.72% (7.73 mV)
     - 0.70% (7.52 mV)
   * - scan-shift IR drop, VDD and VSS, check of release 2.1
     - 0.47% (5.13 mV), 0.26% (2.80 mV)
     - not run (d03, the same layout: 5.10 and 2.80 mV)
   * - scan-shift IR drop, VDD and VSS, as built
     - 2.82 and 2.59 mV (check of release 2.2 on r22)
     - 0.25% (2.74 mV), 0.24% (2.59 mV)
   * - scan-shift IR drop, VDD and VSS, without spacer cells
     - 2.74 and 2.65 mV (check of release 2.2 on r22)
     - 0.25% (2.74 mV), 0.25% (2.65 mV)

The sign-off command's own IR analysis of the workload window fell by
0.2 mV at both grades with the new decap cells. It was not analysed why;
the grid metal is unchanged.

Project checks
--------------

Every project check passed. The chains check gave 16 chains of 260 to 261
cells, the longest hop 141.8 um and 10 lockup latches. The pin check
gave 241 of 241 ports equal to release 1.1, utilization 53.11% (aspect
1.602:1) and the hold share 1.15% (506 cells), all as in r22. The new fill
check and the finish stage's report both gave ``fill: PASS, every one of
1560274 row sites holds a cell``. The decap check gave ``decap
capacitance: PASS block total 5.637 nF between VDD and VSS (165698 decap
cells ...)``. At both periods, scan shift passed 16 of 16 chains, scan exit
8 of 8 and ``trst_n`` 9 of 9 in both simulators, the reset check passed,
and MBIST through the TAP took 175.9 us and 169.9 us and reported the
injected fault (fail bits 00001000000000). The scan-shift IR check of
release 2.2 printed:

.. code-block:: text

   ir shift: total power 35.94 mW at the slow corner (internal 23.11, switching 12.73, leakage 0.098 mW)
   ir shift: PASS VDD as built worst drop 2.74 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_69_clock_south_root_x_regs at 337.9, 654.4)
   ir shift: PASS VSS as built worst drop 2.59 mV, 0.24% of 1.08 V, limit 2% (clkbuf_leaf_80_clock_south_root_x_regs at 447.8, 657.4)
   ir shift: 196490 spacer cells taken out
   ir shift: PASS VDD without spacer cells worst drop 2.74 mV, 0.25% of 1.08 V, limit 2% (clock_tck_delay_3121401 at 31.2, 18.4)
   ir shift: PASS VSS without spacer cells worst drop 2.65 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_80_clock_south_root_x_regs at 447.8, 657.4)

Hand-off set
------------

The abstract, the 10 SDC files, the 10 timing reports, ``chains.json`` and
``tap.json`` equal r22's byte for byte. The 22 Liberty files differ from
r22's only in the block's ``area`` attribute (4,754,843 against
4,642,275 um2), which counts the new cells. The three SPEF files differ in
the date and the name map, and their ``D_NET`` sections, with names
resolved through each file's map, hash equal to r22's
(6133c360208514bed89e08a621322e61cb640fb8 at every corner). The netlist,
the DEF and the GDS carry 165,698 decap cells against 156,690.
``check_views.py`` read both grades' sets back.

Release runs
------------

Both release runs gave SIGNOFF PASS: ``keitele_tlc: 31 passed`` in
54:39 and ``keitele_tlc_125: 31 passed`` in 53:40 (frozen, rebuilt and
levels not applicable), with faults 10 of 10 and record 19 of 19 at each.
Every planted fault was caught with the text its entry gives, the new
``empty_row_sites`` with ``the command exited with 2 and printed 'row
sites (127.0 um2) hold no cell'``.

``.ci/run`` on a clean clone of commit 13e18c7 (b2bece4 with run records
only) with an empty HOME passed its 12 targets in 1,004 s, at nice 19
beside r24.
