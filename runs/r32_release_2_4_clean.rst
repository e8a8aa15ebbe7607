r32: the clean sign-off run of release 2.4
==========================================

``make signoff THREADS=8`` on a clean clone of commit 37e48c5, release
2.4's commit, into an empty build folder, in one piece: started at
22:42:19 and ended at 01:26:05 (``real 163m45.458s``), and make printed
no error. The clone's working tree held no edit (``git status`` empty
before the start), and its ``build`` linked to a new, empty folder.
Beside it ran only ``.ci/run`` on a clean clone of commit 14caa1b, which
differs from 37e48c5 in documents and run records only (22:43 to 22:57),
and, from 00:46:49, the release runs below.

Layout
------

Every stage was built anew. The layout equals run r31's
(runs/r31_release_2_4.rst, after its second pass) byte for byte:

.. code-block:: text

   d9a5016e63cf77bec8916029d8103d15f5d19f82  6_final.odb   (r31: the same)
   8b2573a2e354e1f08dee3450f834a99c5960d0df  6_final.def   (r31: the same)
   7b810eff152e9b03ef4d7ca870fffcc3813c1d9e  6_final.v     (r31: the same)

``1_synth.odb``, ``3_scan.odb``, ``4_stitch.odb``, ``5_cts.odb``,
``6_route.odb``, ``6_eco.odb``, ``6_eco2.odb`` and the layout picture
are equal to r31's too. ``6_grt.odb`` is not, as in the clean run of
release 2.3, and the detailed router's output from it is equal again.
The GDS (``6_final.gds`` and the hand-off copy) differs from r31's only
in the dates of its library and structure records: with those 342
records set to zero (``runs/r32/gds_hash_without_dates.py``), all four
files hash to 133640d937cd8c9191a2d348aa29d63a71a47b1e (the script
stopped with exit status 1 on a copy cut at 1,000 bytes). The three
hand-off SPEF files and the three final ones differ from r31's only in
their ``*DATE`` line. The other 46 files of the hand-off set, the timing
models and timing reports of both grades among them, and the 22 stage
reports are equal to r31's. So every figure of r31's layout stands for
r32, and the timing summary of ``runs/r31/timing_summary.txt`` is r32's.

Both ECO rounds made edits, as in r31:

.. code-block:: text

   eco: setup -0.215 ns, hold 0.027 ns, 62 slew, capacitance or fanout violations
   sram diodes: 98 added, 1370 inputs already had one, 2580 inputs on tie cells left out     (ECO 1)
   eco: 5 SRAM inputs and 0 macro outputs buffered at the pin                                (ECO 1)
   sram diodes: 28 added, 1440 inputs already had one, 2580 inputs on tie cells left out     (ECO 2)

.. list-table:: Wall time by stage, from the end times of the stage logs
   :header-rows: 1

   * - stage
     - r32
   * - synthesis, floorplan, scan, power grid
     - 1:00
   * - placement, stitching
     - 2:40, 1:12
   * - clock tree and repair
     - 2:26
   * - global route and repair
     - 7:20
   * - detailed route
     - 13:52
   * - ECO 1 (extraction, round)
     - 0:24, 8:08
   * - ECO 2 (extraction, round)
     - 0:26, 3:37
   * - decap, fill and GDS
     - 4:18
   * - picture, hand-off views of both grades, read-back, stage reports
     - 23:27 to 23:46
   * - sign-off, both grades side by side, strict antenna check beside them
     - 56:21 (117.5 MHz), 55:04 (125 MHz), 18:45 (strict check)
   * - project checks
     - 00:42 to 01:26

Sign-off
--------

.. code-block:: text

   release-signoff: keitele_tlc: SIGNOFF PASS keitele_tlc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release-signoff: keitele_tlc_125: SIGNOFF PASS keitele_tlc_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

Record 19 of 19 at each grade against ``runs/signoff.csv`` (run r29's
figures). The figures line of the 117.5 MHz run:

.. code-block:: text

   figures: bench_chirp_cycles=256 bench_latency_cycles=6 bench_window_start_ns=39397 bench_window_end_ns=41576 synth_cells=45564 die_area_um2=5.1103e+06 core_area_um2=4.9716e+06 cell_area_um2=7.3232e+05 wire_length_um=3.3706e+06 power_mw=79.095 period_ns=8.51 setup_slack_ns=0.66775 hold_slack_ns=0.035938 timed_endpoints=53208 exceptions=10 excepted_endpoints=1817 max_delays_ns=8

The strict antenna check of the GDS, beside the sign-off runs, at one
thread:

.. code-block:: text

   antenna strict: .../build/keitele_tlc/6_final.gds (keitele_tlc), 20 markers in 18.8 min, report .../build/keitele_tlc/checks/antenna/antenna_strict.lyrdb
   antenna strict: stands (up to 220): keitele_tlc gate at (222.025, 972.180): 201.8 on Metal3, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (221.140, 973.910): 201.8 on Metal3, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (2262.670, 1155.350): 200.7 on Metal3, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (2262.410, 1153.620): 200.7 on Metal3, against 200 (5 markers)
   antenna strict: PASS, no ratio over 220 on metal or 20 on vias, 4 gates standing

These are the gates of ``u_aligner.shadow_angle_count[2]`` and
``u_lane0.u_collar5.bist_addr[7]`` that stand in r31 too.

Project checks
--------------

Every project check passed, with r31's figures:

.. code-block:: text

   check_chains: 16 chains, lengths 260 to 261, longest hop 147.7 um (chain 4: u_lane1.u_residual.sum_q_q[4]$_DFF_P_ to u_lane1.u_coef0.rd_data[1]$_DFF_P_), 8 lockup latches
   hold share: PASS 1.10% of cell area, limit 10%
   utilization: 52355 standard cells 732319 um2, 14 macros 1922843 um2
   utilization: PASS utilization 53.41%, limit 52.5 to 53.5%
   utilization: PASS aspect ratio 1.602:1 (core), 1.592:1 (die), limit 1.55 to 1.65
   pins: PASS 241 of 241 ports equal to release 1.1, die 0.000 0.000 2852.160 1791.720 um equal
   fill: PASS, every one of 1560274 row sites holds a cell
   ir shift: PASS VDD as built worst drop 2.74 mV, 0.25% of 1.08 V, limit 2% (clkbuf_0_clk_core at 271.9, 654.4)
   ir shift: PASS VSS as built worst drop 2.67 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_185_clock_north_root_x_regs at 449.7, 1134.3)
   ir shift: PASS VDD without spacer cells worst drop 2.76 mV, 0.26% of 1.08 V, limit 2% (clock_tck_delay_3423445 at 33.1, 19.4)
   ir shift: PASS VSS without spacer cells worst drop 2.71 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_189_clock_north_root_x_regs at 456.0, 1134.3)
   decap capacitance: PASS block total 5.593 nF between VDD and VSS (164605 decap cells, build/keitele_tlc/6_final.def)

At each grade, on the final netlist: scan shift of the 16 chains; scan
exit (``scan_exit: spec_in_ready rose in cycle 3 after the exit,
res_out_valid 0: ok``) and ``trst_n`` in mid-shift (``scan_trst: 9
passed, 0 failed``), in Verilator and in Icarus four-state; no unknown
control output after reset; MBIST through the TAP done after 175.9 us at
8.51 ns and 169.9 us at 8.0 ns, with fail bits ``00000000000000``, and
``00001000000000`` (status ``0401``) with the injected fault.

Release runs
------------

From 00:46:49, beside r32's project checks, ``signoff run
signoff/<grade>.toml -j 7 --release --out build/release/<grade>`` ran in
a clean clone of commit 37e48c5 whose ``build/keitele_tlc`` links to
r32's build folder (``make grade-designs`` first):

.. code-block:: text

   PASS  faults       10 of 10 items passed, 516 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS keitele_tlc: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       10 of 10 items passed, 554 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS keitele_tlc_125: 31 passed; not applicable: frozen, rebuilt, levels

They took 53:01 (117.5 MHz) and 56:13 (125 MHz), side by side, and ended
at 01:43:01. Their figures lines equal those of r32's sign-off runs and
r31's release runs: setup slack +0.668 ns at 8.51 ns and +0.158 ns at
8.0 ns, hold +0.036 ns, cell area 732,319 um2, wire length 3,370,580 um,
power 79.10 mW and 84.12 mW; IR drop 0.668% (7.21 mV) and 0.709% (7.66
mV); clock pin slew at typ 128.9 ps. Every check passed at both grades:
DRC 3 of 3, LVS 11 of 11, routing 6 of 6, antenna 1 of 1, slack 99 of
99, bench 16 of 16, gate-level simulation 24 of 24, coverage 3 of 3,
mutants 2 of 2, faults 10 of 10 and record 19 of 19.

ECO scripts
-----------

No ECO script or patch became unneeded: both ECO rounds of the flow made
edits in this layout, and both run in ``make signoff``.
