r30: the clean sign-off run of release 2.3
==========================================

``make signoff THREADS=8`` on a clean clone of commit 385c274 into an
empty build folder, started at 00:28:45. Commit 385c274 is release 2.3's
commit 66446db with documents only (the README, the releases, the
verification and integration notes and the run records), so it has the
flow, RTL, constraints and sign-off configuration of 66446db. Nothing
else ran on the machine until the sign-off runs had ended.

Layout
------

Every stage was built anew, and the layout came out equal to run r29's
(runs/r29_release_2_3.rst) byte for byte:

.. code-block:: text

   c45911231e79f1462f6d176cc118a0aef391b43a  6_final.odb   (r29: the same)
   7cfb4e88035377284252d816584d0a455d97c1db  6_final.def   (r29: the same)
   578ad7023d1073be9f745d37945c586a80409e5a  6_final.v     (r29: the same)

``1_synth.odb``, ``3_scan.odb``, ``4_stitch.odb``, ``5_cts.odb``,
``6_route.odb`` and ``6_eco.odb`` were equal to r29's too. ``6_grt.odb``
was not, though its log differed from r29's only in run times; the
detailed router's output from it was equal again. The GDS (``6_final.gds``
and the hand-off copy) differs from r29's only in the dates of its
library and structure records: with those 342 records set to zero, both
files hash to c9d653548ea596ae876d3bfb511388333c4d7929. The hand-off
SPEF files differ from r29's only in their ``*DATE`` line, and every other
file of the hand-off set, the timing reports and the Liberty models
included, is equal to r29's.

.. list-table:: Wall time by stage
   :header-rows: 1

   * - stage
     - r29
     - r30
   * - synthesis (units, then the block)
     - 44 s, 62 s
     - 38 s, 53 s
   * - floorplan, scan, power grid
     - 8 s
     - 8 s
   * - placement, stitching
     - 3:54, 1:35
     - 3:05, 1:10
   * - clock tree and repair
     - 3:20
     - 2:53
   * - global route and repair
     - 10:24
     - 9:02
   * - detailed route
     - 14:04
     - 14:23
   * - ECO 1 (extraction, round)
     - 0:34, 16:49
     - 0:36, 17:08
   * - ECO 2 (extraction, round)
     - 0:33, 4:02
     - 0:31, 4:00
   * - decap, fill and GDS
     - 4:30
     - 4:30
   * - picture, hand-off views of both grades, read-back, stage reports
     - 21 min
     - 21 min (01:28 to 01:49)
   * - sign-off, both grades side by side
     - 66:43 (117.5 MHz), 70:50 (125 MHz)
     - 65:24 (117.5 MHz), 58:08 (125 MHz)

Sign-off
--------

.. code-block:: text

   release-signoff: keitele_tlc: SIGNOFF PASS keitele_tlc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release-signoff: keitele_tlc_125: SIGNOFF PASS keitele_tlc_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 19 of 19 items at both grades against
``runs/signoff.csv`` of commit b757b9d, which holds r29's figures. Every
figure in both grades' sign-off reports equals r29's but the RTL
simulation time: setup slack +0.760 ns at 8.51 ns and +0.250 ns at
8.0 ns, hold +0.032 ns, cell area 722,204 um2, wire length 3,354,305 um,
power 79.03 mW and 84.06 mW, IR drop 0.667% and 0.709%, clock pin slew
at typ 133.8 ps, 0 DRC markers, 0 router violations, 100% of lines and
branches, 28 of 30 mutants caught (19 of 20 in control). The worst slack
by mode and corner is therefore r29's (runs/r29_release_2_3.rst, Sign-off
figures, and ``runs/r29/timing_summary.txt``).

Project checks
--------------

The project checks ran after the sign-off runs, from 02:54 to 03:41, and
every one passed, with r29's figures:

.. code-block:: text

   check_chains: 16 chains, lengths 260 to 261, longest hop 147.7 um (chain 4: u_lane1.u_residual.sum_q_q[4]$_DFF_P_ to u_lane1.u_coef0.rd_data[1]$_DFF_P_), 8 lockup latches
   hold share: 483 hold cells, 7914.4 um2 of 720799.4 um2 of standard cells (no macros, fill, decap, tap or antenna cells)
   hold share: PASS 1.10% of cell area, limit 10%
   utilization: PASS utilization 53.20%, limit 52.5 to 53.5%
   pins: PASS 241 of 241 ports equal to release 1.1, die 0.000 0.000 2852.160 1791.720 um equal
   fill: PASS, every one of 1560274 row sites holds a cell
   ir shift: PASS VDD as built worst drop 2.73 mV, 0.25% of 1.08 V, limit 2% (clkbuf_0_clk_core at 271.9, 654.4)
   ir shift: PASS VSS as built worst drop 2.66 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_189_clock_north_root_x_regs at 456.0, 1134.3)
   ir shift: PASS VDD without spacer cells worst drop 2.75 mV, 0.25% of 1.08 V, limit 2% (clock_tck_delay_2923440 at 24.0, 18.4)
   ir shift: PASS VSS without spacer cells worst drop 2.70 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_185_clock_north_root_x_regs at 449.7, 1134.3)
   decap capacitance: PASS block total 5.623 nF between VDD and VSS (165456 decap cells, build/keitele_tlc/6_final.def)

At each grade, on the final netlist, in Verilator and in Icarus
four-state: scan shift passed, ``scan_exit: spec_in_ready rose in cycle 3
after the exit, res_out_valid 0: ok`` and ``scan_trst: spec_in_ready high
in cycle 1 after the release of trst_n: ok``; MBIST through the TAP done
after 175.9 us at 8.51 ns and 169.9 us at 8.0 ns, with fail bits
``00000000000000``, and ``00001000000000`` (status ``0401``) with the
injected fault.

``make signoff`` ended at 03:41:17 with exit status 0, in 192:31
(``real 192m31.095s``).

Release runs
------------

From 02:54:51, beside r30's project checks, ``signoff run
signoff/<grade>.toml -j 7 --release --out build/release/<grade>`` ran in
a clone of release 2.3's commit 66446db whose ``build/keitele_tlc`` links
to r30's build folder:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 800 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS keitele_tlc: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       10 of 10 items passed, 794 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS keitele_tlc_125: 31 passed; not applicable: frozen, rebuilt, levels

They took 65:02 (117.5 MHz) and 62:13 (125 MHz), side by side, and ended
at 03:59:53.
