Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at the slow corner in mode func (bist gave the same figures),
with 5% OCV and 0.25 ns uncertainty, and hold the worst over all modes and
corners. Before the clock tree the clocks are ideal, so hold is not given.
The routed run's figures come from the sign-off run on the extracted
layout. Area is the standard-cell area without fill.
A record of each run is in the file named in the first column.
``runs/signoff.csv`` holds the main figures of run r29's layout and is
written by ``signoff run --record``, which later runs are compared with.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - ``r01_first_placement``
     - 3ded9d0
     - detailed placement
     - +0.144
     - 0
     - not timed
     - not routed
     - not routed
     - 628,935
   * - ``r02_placement_density``
     - 1c2715f
     - detailed placement, chains stitched
     - -0.282
     - -0.38
     - not timed
     - not routed
     - not routed
     - 633,331
   * - ``r03_first_route``
     - f87eafc
     - GDS, full sign-off run
     - -0.769
     - -5.08
     - -0.165
     - 0
     - 0
     - 677,785
   * - ``r04_eco_stage_scripts``
     - 9603ff2
     - GDS, timing checks of sign-off only
     - -0.040
     - -0.07
     - -0.004
     - 0
     - not run
     - 676,009
   * - ``r05_kept_registers``
     - 87e40ec
     - global route, stopped on overflow
     - not routed
     - not routed
     - not routed
     - 22
     - not routed
     - not routed
   * - ``r06_full_pass``
     - abce7af
     - GDS, full sign-off run
     - -0.395
     - -2.02
     - -0.031
     - 0
     - 0
     - 711,395
   * - ``r07_r08_targeted_eco`` (r07)
     - 2d64c3e, before its route fix
     - GDS, sign-off run stopped before DRC
     - +0.110 (flow's extraction)
     - 0
     - not judged, 7 nets unrouted
     - 0
     - not run
     - 712,030
   * - ``r07_r08_targeted_eco`` (r08)
     - 2d64c3e
     - GDS, full sign-off run
     - +0.107
     - 0
     - +0.008
     - 0
     - 0
     - 711,992
   * - ``r09_r14_frozen_outline`` (r09)
     - d38eff9
     - detailed route, stopped by hand
     - -0.85 (estimate at global route, before repair)
     - not judged
     - not judged
     - 0
     - not routed
     - 706,099 at global route
   * - ``r09_r14_frozen_outline`` (r10)
     - 1f002fc
     - global route, stopped on GRT-0267
     - -0.250 (estimate, after setup repair)
     - not judged
     - not judged
     - 0
     - not routed
     - not written
   * - ``r09_r14_frozen_outline`` (r11)
     - a320a8f
     - global route
     - -0.273 (estimate)
     - -0.48 (estimate)
     - +0.050 (estimate, fast)
     - 0
     - not routed
     - 713,415
   * - ``r09_r14_frozen_outline`` (r12)
     - a320a8f
     - first ECO round, stopped on DRT-0206
     - +0.106 (extraction, before the ECO rounds)
     - 0
     - -0.015
     - 0
     - 0 after detailed routing
     - not written
   * - ``r09_r14_frozen_outline`` (r13, r14)
     - 2d771f6, 2d6c806
     - detailed route, stopped by hand
     - not judged
     - not judged
     - not judged
     - 0
     - not routed
     - not written
   * - ``r15_clean_signoff``
     - 340cd1e
     - GDS, clean ``make signoff``, full sign-off run
     - +0.088
     - 0
     - -0.003
     - 0
     - 0
     - 716,800
   * - ``r15_clean_signoff`` (second round rerun)
     - 42cfb5e, on a copy of r15
     - GDS, timing group of the sign-off run only
     - +0.162
     - 0
     - +0.024
     - 0
     - not run
     - not measured
   * - ``r16_r17_release`` (r16)
     - 055e523
     - GDS, clean ``make signoff``, full sign-off run
     - +0.162
     - 0
     - +0.024
     - 0
     - 0
     - 716,828
   * - ``r16_r17_release`` (r17, release 1.0)
     - 447b22a
     - GDS, clean ``make signoff``, full sign-off run, release run
     - +0.162
     - 0
     - +0.024
     - 0
     - 0
     - 716,828
   * - ``f01_f04_freeze_eco`` (r18)
     - 28d3fe5
     - GDS by ``make final``, the start of the freeze ECO; sign-off not run
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
   * - ``f01_f04_freeze_eco`` (f01)
     - before 5238f32
     - freeze ECO edit and route on a copy of r18's first ECO round
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - not measured
   * - ``f01_f04_freeze_eco`` (f02)
     - before 5238f32
     - freeze ECO on r18's final database, stopped in the hold round
     - not timed
     - not timed
     - -0.018 at the new scan input
     - 0
     - 0 (router)
     - not measured
   * - ``f01_f04_freeze_eco`` (f03)
     - 5238f32
     - freeze ECO to GDS, sign-off without the function group
     - +0.162
     - 0
     - +0.024
     - 0
     - 0
     - 717,025
   * - ``f01_f04_freeze_eco`` (f04)
     - c8c79d9
     - f03's layout, full ECO sign-off with the patched bench, release run
     - +0.162
     - 0
     - +0.024
     - 0
     - 0
     - 717,025
   * - ``r19_freeze_release`` (r19, release 1.1)
     - 43f0615
     - GDS of release 1.0 and of the freeze ECO, clean ``make signoff``, both sign-off runs
     - +0.162
     - 0
     - +0.024
     - 0
     - 0
     - 717,025
   * - ``p01_p05_125_placement`` (p01)
     - 5c24766
     - release 1.1's sources at 8.0 ns, placement and clock tree
     - -0.17 placed, +0.166 after the tree's repair (estimate)
     - -0.64 placed
     - not timed
     - not routed
     - not routed
     - 705,829 after the tree
   * - ``p01_p05_125_placement`` (p02)
     - 5c24766 and a synthesis change
     - adders kept apart until mapping, placement
     - -0.78
     - -4.87
     - not timed
     - not routed
     - not routed
     - 664,241 placed
   * - ``p01_p05_125_placement`` (p03)
     - 5c24766 and an adder change
     - carry-select adders, placement
     - -0.19
     - -0.68
     - not timed
     - not routed
     - not routed
     - 660,046 placed
   * - ``p01_p05_125_placement`` (p04)
     - before 02dd51d
     - ``g`` split with the high half after edge 7, placement
     - -1.34
     - -64.87
     - not timed
     - not routed
     - not routed
     - 664,417 placed
   * - ``p01_p05_125_placement`` (p05)
     - 02dd51d
     - carry select at edge 7, capture flops fixed at their pins, placement
     - -0.21
     - -2.87
     - not timed
     - not routed
     - not routed
     - 662,913 placed
   * - ``t01_r20_release_2_0`` (t01)
     - 02dd51d, sign-off from f2bb616
     - GDS, both grades' sign-off with ``--record``
     - +0.304 at 8.0 ns, +0.674 at 8.51 ns
     - 0
     - +0.055
     - 0
     - 0
     - 717,653
   * - ``t01_r20_release_2_0`` (r20)
     - e22db19
     - clean ``make signoff``, stopped at the power grid stage after 93 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - ``r21_release_2_0`` (r21, release 2.0)
     - 80e826e
     - clean ``make signoff``: GDS, hand-off views, both grades' sign-off,
       project checks; then both release runs
     - +0.304 at 8.0 ns, +0.674 at 8.51 ns
     - 0
     - +0.055
     - 0
     - 0
     - 717,653
   * - ``d01_decap_fill`` (d01, d02)
     - db05fca, dd542ac
     - finish stage with decap cells on r21's ``6_eco2.odb``, then the
       command's drc, lvs and layout checks
     - r21's (same routed wires)
     - 0
     - r21's
     - 0
     - 0
     - 717,653
   * - ``r22_release_2_1`` (r22, release 2.1)
     - dd542ac
     - clean ``make signoff``: decap cells at fill, GDS, hand-off views,
       both grades' sign-off, project checks; then both release runs
     - +0.304 at 8.0 ns, +0.674 at 8.51 ns
     - 0
     - +0.055
     - 0
     - 0
     - 717,653
   * - ``i01_scan_shift_ir`` (i01a to i01i)
     - 8110155
     - the scan-shift IR check on r21's and r22's final databases and
       scratch copies of them (decap cells removed, added, left out)
     - r21's and r22's
     - 0
     - r21's
     - 0
     - not run
     - 717,653
   * - ``d03_fill_all_sites`` (d03)
     - db03db3, b2bece4
     - finish stage filling every row site on r22's ``6_eco2.odb``, the
       command's drc, lvs and layout checks, the new IR check
     - r22's (same routed wires)
     - 0
     - r22's
     - 0
     - 0
     - 717,653
   * - ``r24_release_2_2`` (r24, release 2.2; r23 stopped)
     - b2bece4
     - clean ``make signoff``: every row site filled, GDS, hand-off views,
       both grades' sign-off, project checks with the new fill check and
       IR check; then both release runs
     - +0.304 at 8.0 ns, +0.674 at 8.51 ns
     - 0
     - +0.055
     - 0
     - 0
     - 717,653
   * - ``s01_scan_exit_ready`` (s01)
     - ad6fa3e, 03cc4ba
     - RTL only: ``spec_in_ready`` after each scan exit, and the locked
       bench before and after the mends
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
   * - ``r28_release_2_3_candidate`` (r28; r25 stopped, r26 cut off, r27
       the layout for the record)
     - 90aea40 (r27: f5a9c13)
     - clean ``make signoff``: new layout of the mended RTL, ``scan_en``
       timed in shift, GDS, hand-off views, both grades' sign-off passed;
       the chain check failed on one hop of 152.2 um, so not a release
     - +0.418 at 8.0 ns, +0.873 at 8.51 ns
     - 0
     - +0.036
     - 0
     - 0
     - 722,400
   * - ``r29_release_2_3`` (r29, the layout of release 2.3)
     - b5191f7 (record: b757b9d; release runs: 66446db)
     - clean ``make signoff``: new layout from the stitch stage on, every
       hop within 150 um, GDS, hand-off views, every project check passed;
       117.5 MHz sign-off passed, 125 MHz failed only the record against
       r27's figures; recording runs; release runs of b757b9d failed
       one planted fault, those of 66446db passed
     - +0.250 at 8.0 ns, +0.760 at 8.51 ns
     - 0
     - +0.032
     - 0
     - 0
     - 722,204
   * - ``r30_release_2_3_clean`` (r30, the clean sign-off run of release
       2.3)
     - 385c274 (release runs: 66446db)
     - clean ``make signoff``: r29's layout again byte for byte, GDS,
       hand-off views, both grades' sign-off passed, every project check
       passed; release runs of 66446db on its build folder
     - +0.250 at 8.0 ns, +0.760 at 8.51 ns
     - 0
     - +0.032
     - 0
     - 0
     - 722,204
   * - ``r31_release_2_4`` (r31, the layout and sign-off run of release
       2.4)
     - 260527c (ECO stages again with 37e48c5; release runs: 37e48c5)
     - ``make signoff`` from an empty build folder with a diode at each
       driven SRAM input; first pass stopped in sign-off on ECO diode names
       starting with a digit; ECO stages, GDS and views again; release runs
       and project checks on that layout; strict antenna check passed
     - +0.158 at 8.0 ns, +0.668 at 8.51 ns
     - 0
     - +0.036
     - 0
     - 0
     - 732,319
   * - ``r32_release_2_4_clean`` (r32, the clean sign-off run of release
       2.4)
     - 37e48c5 (release runs: 37e48c5)
     - clean ``make signoff`` in one piece: r31's layout again byte for
       byte, GDS, hand-off views, both grades' sign-off passed, strict
       antenna check and every project check passed; release runs of
       37e48c5 on its build folder
     - +0.158 at 8.0 ns, +0.668 at 8.51 ns
     - 0
     - +0.036
     - 0
     - 0
     - 732,319
