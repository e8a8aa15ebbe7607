r21: the sign-off run of release 2.0
====================================

``make signoff THREADS=8`` on a clean clone of commit 80e826e into an empty
build folder, from 14:00:34 to 16:36:46 (9,372 s, 2 h 36 min; ``rc=0``). The clone's sources and
flow are those of the trial t01 (commit 02dd51d) with the power grid
stage's fix of b99f776, and the final database equals t01's byte for byte
(``6_final.odb``, SHA-1 b64d0d547dcb8009599dc4c6b56a6a9b0b2f3ec9 in both).
The release runs followed on r21's build folder:
``signoff run signoff/keitele_tlc.toml -j 7 --release --out
build/release/keitele_tlc`` and the same for ``keitele_tlc_125``, side by
side.

.. list-table:: Wall time by stage
   :header-rows: 1

   * - stage
     - t01
     - r21
   * - synthesis (units, then the block)
     - 43 s
     - 29 s, 39 s
   * - floorplan, scan, power grid
     - 7 s
     - 5 s
   * - placement, stitching
     - 2:47, 1:07
     - 2:29, 1:00
   * - clock tree and repair
     - 5:47
     - 4:28
   * - global route and repair
     - 9:24
     - 6:03
   * - detailed route
     - 14:49
     - 16:18
   * - ECO 1 (extraction, round)
     - 0:30, 15:30
     - 0:33, 17:02
   * - ECO 2 (extraction, round)
     - 0:36, 3:47
     - 0:32, 4:31
   * - fill and GDS
     - 1:00
     - 1:17
   * - picture, hand-off views of both grades, read-back
     - not run
     - 16 min (14:56 to 15:12)
   * - sign-off, both grades side by side
     - 2,726 s, 3,308 s (recording runs)
     - 46:11 (117.5 MHz), 47:41 (125 MHz)
   * - project checks
     - run by hand
     - 36 min (16:00 to 16:36), beside the release runs
   * - release runs, side by side
     - stopped
     - 38:11 (117.5 MHz), 38:20 (125 MHz)

Both sign-off runs gave SIGNOFF PASS: ``keitele_tlc: 30 passed`` and
``keitele_tlc_125: 30 passed``, with frozen, rebuilt, levels and faults
not applicable, and ``record`` 19 of 19 against ``runs/signoff.csv`` at
both grades. DRC 3 of 3, LVS 11 of 11, routing 6 of 6 and antenna 1 of 1
items passed at both.

.. list-table:: Worst slack (ns) by mode and corner, r21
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

Release 1.1 (r19) had +0.162 ns of setup at slow in func, capture, bist
and jtag, +4.738 ns in shift, and +0.024 ns of hold at fast in every mode.
The path classes at 8.0 ns are t01's (runs/t01_r20_release_2_0.rst), since
the database is the same.

Other figures of the sign-off runs: 717,653 um2 of standard cells against
736,964 um2, utilization 53.11%, 45,516 cells at synthesis and 50,600
placed; clock insertion at slow 2.729 ns, skew 0.668 ns, clock-pin slew
at typical 136.9 ps; power 79.28 mW (8.51 ns) and 84.31 mW (8.0 ns), IR
drop in the workload window 0.68% (7.35 mV) and 0.72% (7.81 mV); bench 16
of 16 items at each grade, coverage 100% of lines and branches, mutants
28 of 30 and 19 of 20 (control) at both.

Every project check of ``make signoff`` passed on the final netlist:

* once: chain check (16 chains of 260 to 261 cells, longest hop 141.8 um
  in chain 14, 10 lockup latches), TAP description, hold share (PASS,
  1.15% of cell area), utilization (53.11%, aspect 1.602:1 core and
  1.592:1 die), pins (241 of 241 ports and the die equal to release
  1.1's table) and scan-shift IR (VDD 2.83 mV, 0.26%; VSS 2.71 mV, 0.25%;
  limit 2%)
* at 8.51 ns and again at 8.0 ns: scan shift 16 of 16 chains, scan exit 8
  of 8 and ``trst_n`` in mid-shift 9 of 9, each in two-state and
  four-state simulation, control outputs known after reset, and MBIST
  through the TAP (done after 175.9 us and 29 status reads at 8.51 ns,
  169.9 us and 28 reads at 8.0 ns, status 0001), then with the injected
  fault ``status 0401, fail bits 00001000000000, expected
  00001000000000``
* the hand-off set of both grades was written and read back
  (``check_views: PASS``). Both grades' shift models and shift SDCs are
  equal but for their names (``diff`` after renaming), as the shift
  clocks do not depend on the grade.

Both release runs gave SIGNOFF PASS: ``keitele_tlc: 31 passed`` and
``keitele_tlc_125: 31 passed`` (frozen, rebuilt and levels not
applicable), with ``faults`` 8 of 8 and ``record`` 19 of 19 at each. The
planted faults printed the same at both grades:

.. list-table::
   :header-rows: 1

   * - fault
     - what the check printed
   * - ``cut_scan_chain``
     - ``15 passed, 1 failed``
   * - ``stuck_mbist_compare``
     - ``fail bits 00000000000000, expected 00001000000000``
   * - ``missing_lockup_latch``
     - ``with 0 lockup latches``
   * - ``long_scan_hop``
     - ``FAIL: chain 9: hop of``
   * - ``shrunk_outline``
     - ``utilization: FAIL utilization``
   * - ``hold_cells_over_limit``
     - ``hold share: FAIL``
   * - ``moved_pin``
     - ``pins: DIFF clk_core box``
   * - ``renamed_hold_cells_over_limit``
     - ``hold share: FAIL``

