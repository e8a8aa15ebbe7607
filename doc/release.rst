Keitele-TLC releases
====================

Each release is named by the commit whose clean build it is. Release 2.4
is the current one.

Release 2.4
-----------

Release 2.4 is release 2.3 with an antenna diode beside each SRAM input
that logic drives, in a layout that is new from global routing on. It is
commit 37e48c5 with the layout of run r32
(runs/r32_release_2_4_clean.rst), the clean ``make signoff THREADS=8`` of
that commit. RTL, constraints, floorplan, outline, ports, pin positions,
supply taps, and the flow up to chain stitching and the clock tree are
release 2.3's.

Release 2.3's GDS broke the antenna rule at one SRAM input when read with
the gates and wire inside the SRAMs: ``u_lane1.u_coef0.u_macro/A_ADDR[4]``
at 235 on Metal4, against the technology LEF's 200, while sign-off's
antenna check and the flow's ``check_antennas`` passed. The SRAM views
state each input's own wire (``ANTENNAPARTIALMETALAREA``: 14.73 um2 of
Metal2 at ``A_ADDR[4]``, a ratio of 74 over its 0.20085 um2 of gate, and
up to 41% of the limit over all inputs), and ``check_antennas`` passed
on release 2.3's routed database, so it did not add that wire to the
block's; a driver protects a gate only from the metal layer that joins
it. The changes are these:

* After the global-route repairs, every SRAM input whose net logic drives
  gets an ``sg13g2_antennanp`` in the first row outside the macro's 10 um
  halo, under its pin, and the diodes are legalized and routed with the
  rest (``flow/scripts/sram_diodes.tcl``, commit 260527c). Inputs on a
  tie cell's net are left out, since each has its own tie cell within
  60 um whose output joins the net on Metal1. Each ECO round places a
  diode again for an input whose net its edits split (named
  ``sram_diode_<stage>_N``). In r32: 1,384 diodes at global route, 98 in
  the first ECO round and 28 in the second, 8,219 um2 in all; every one
  of the 1,468 driven inputs has one 10 to 40 um from its pin.
* A project check, ``make antenna-strict`` (``scripts/check_antenna_strict.py``),
  runs the kit's antenna deck on the final GDS in a stricter form that
  counts a driver or diode only from the metal layer that joins it, and
  fails on a metal ratio over 220, a via ratio over 20 or any other
  marker. ``make signoff`` runs it beside the two sign-off runs, and CI
  runs it on its bad input (``make antenna-check-test``).

Run r32 ran ``make signoff THREADS=8`` in one piece on a clean clone of
commit 37e48c5 into an empty build folder: the layout, the GDS and the
hand-off set of both grades, both grades' sign-off runs with the strict
antenna check beside them, and every project check, which all passed.
The release runs of 37e48c5 on r32's build folder (``signoff run
signoff/<grade>.toml -j 7 --release --out build/release/<grade>`` in a
clone whose ``build/keitele_tlc`` is r32's) gave:

.. code-block:: text

   SIGNOFF PASS keitele_tlc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS keitele_tlc_125: 31 passed; not applicable: frozen, rebuilt, levels

with faults 10 of 10 and record 19 of 19 at each grade (against r29's
figures in ``runs/signoff.csv``). The layout is run r31's byte for byte
(runs/r31_release_2_4.rst), so the figures below are both runs'.
Release 2.4 is signed off by run r32 and these release runs.

Release 2.3's layout, built again byte for byte from its flow for the
purpose, fails the strict check: two gates inside
``u_lane1.u_coef0.u_macro`` at 233.6 on Metal4, and 20 more gates inside
SRAMs between 201.8 and 214.2. In release 2.4 no gate inside an SRAM has
a marker.

.. list-table:: Release 2.4 against release 2.3
   :header-rows: 1

   * - figure
     - release 2.3 (r29)
     - release 2.4 (r32)
   * - strict antenna check of the GDS, gates over 220 / from 200 to 220
     - 2 / 22 (20 of them inside SRAMs)
     - 0 / 4 (two nets of standard cells, 201.8 and 200.7)
   * - antenna diodes: at SRAM inputs, from antenna repair
     - none, and those of antenna repair not counted
     - 1,510 (8,219 um2), 145
   * - worst setup at slow, func, capture, bist, jtag, 8.51 ns and 8.0 ns
     - +0.760 ns, +0.250 ns
     - +0.668 ns, +0.158 ns
   * - worst setup at typ / fast, the same modes, 8.51 ns
     - +1.535 / +1.937 ns
     - +1.561 / +1.958 ns
   * - worst hold at fast / typ / slow, func, bist, jtag
     - +0.034 / +0.047 / +0.091 ns
     - +0.042 / +0.059 / +0.107 ns
   * - worst hold at fast / typ / slow, shift
     - +0.032 / +0.124 / +0.209 ns
     - +0.036 / +0.128 / +0.216 ns
   * - shift at 20 ns, setup slow / typ / fast
     - +4.803 / +5.525 / +5.927 ns
     - +4.840 / +5.551 / +5.948 ns
   * - ``scan_en`` in shift, setup / hold, slow / typ / fast
     - +6.380 / +7.638 / +8.361, +0.339 / +0.203 / +0.130 ns
     - +6.364 / +7.627 / +8.376, +0.340 / +0.203 / +0.130 ns
   * - standard cells placed, cell area
     - 50,744, 722,204 um2
     - 52,355, 732,319 um2
   * - utilization, hold share
     - 53.20%, 1.10% (483 cells)
     - 53.41%, 1.10% (486 cells)
   * - scan chains, longest hop, lockup latches
     - 16 of 260 to 261 cells, 147.7 um, 8
     - the same
   * - clock pin slew at typ
     - 133.8 ps
     - 128.9 ps
   * - wire length
     - 3,354,305 um
     - 3,370,580 um
   * - power in the workload window, 8.51 ns and 8.0 ns
     - 79.03 mW, 84.06 mW
     - 79.10 mW, 84.12 mW
   * - IR drop in the workload window, 8.51 ns and 8.0 ns
     - 0.67% (7.20 mV), 0.71% (7.65 mV)
     - 0.67% (7.21 mV), 0.71% (7.66 mV)
   * - IR drop at scan shift, VDD and VSS, without spacer cells
     - 0.25% (2.75 mV), 0.25% (2.70 mV)
     - 0.26% (2.76 mV), 0.25% (2.71 mV)
   * - decap cells, capacitance
     - 165,456, 5.623 nF
     - 164,605, 5.593 nF
   * - LVS, instances compared
     - 247,036
     - 248,104
   * - DRC, LVS, routing, antenna
     - 3, 11, 6 and 1 items passed, 0 DRC markers
     - the same

Known limitations of release 2.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Two nets of standard cells are over 200 in the GDS, at 201.8 (a gate of
  ``u_aligner.shadow_angle_count[2]``) and 200.7 (a gate of
  ``u_lane0.u_collar5.bist_addr[7]``) on Metal3. They stand within the
  220 that the strict check allows. ``check_antennas`` on the routed
  database puts them under 200, so ``repair_antennas`` leaves them.
* The gates that the SRAM outputs drive have no diode of their own. The
  SRAM views state each output's driver diffusion, which
  ``check_antennas`` counts, and the strict check found none of those
  gates over 200 in release 2.4's GDS; only that check would show one
  that a new route puts over.
* The diode is placed beside its pin, but nothing makes the router join
  it to the pin below the layer of the long wire. The strict check of the
  GDS is what shows that it did.
* The standard cells take 732,319 um2 of the 736,964 um2 that the outline
  allows at 53.5%; 4,645 um2 remain.
* The strict check is the project's own, run by ``make signoff`` and not
  by the ``signoff`` command, so the release runs do not include it.
* Release 2.3's limitations hold unchanged.

Release 2.3
-----------

Release 2.3 mends two defects of release 2.2 and times ``scan_en`` at
sign-off, in a new layout of the same floorplan, outline, ports, pin
positions and supply taps, and its stitch stage keeps every scan hop
within the limit. It is commit 66446db with the layout of run r29, which
run r30, the clean ``make signoff THREADS=8`` of 66446db's flow, built
again byte for byte. The changes are these:

* Leaving scan mode by instruction or through Test-Logic-Reset reset the
  ``clk_core`` domain only once the cleared mode bit had crossed the
  two-flop synchronizer, so ``spec_in_ready`` stayed high for the first two
  ``clk_core`` cycles after the exit and a beat accepted there was cleared
  by the reset. The core reset synchronizer now takes its test mode from
  the synchronized bit and the TAP's own mode register together
  (``rtl/keitele_tlc.sv``), so the exit asserts the reset at once and
  ``spec_in_ready`` rises at the third ``clk_core`` edge after the mode
  register clears, after every exit (run s01, runs/s01_scan_exit_ready.rst).
  The crossing of the mode register into the reset is listed in the
  sign-off configuration's crossings.
* The ``tdo`` flop had no reset, so after ``trst_n`` with ``tck`` held low
  ``tdo`` showed the flop's last value. ``trst_n`` now clears it
  (``rtl/tlc_tap.sv``).
* No sign-off mode timed ``scan_en``: every mode held it by case analysis,
  and the flow cut its setup paths from the clock tree on. Shift mode now
  leaves it free, so its paths into every scan multiplexer and clock-gate
  test enable are timed for setup and hold against its 10.0 ns budget at
  20 ns, the shift mode's Liberty models carry its arcs, and the shift
  mode's timing reports list its endpoints and worst path. The flow's own
  mode times it against the grade budget into the ``clk_core`` registers
  and clock gates; its setup paths into the ``tck`` registers are left to
  shift mode there, because with the flow mode's clocks they are a
  crossing (``constraints/keitele_tlc.sdc``).

* Placement can leave a scan cell with no other within the 150 um hop
  limit, and the stitch stage then printed the hop and went on (run r28,
  runs/r28_release_2_3_candidate.rst: one hop of 152.2 um, so its chain
  check failed). The stitch stage now moves such a cell toward its
  nearest chain cell until that lies 20 um inside the limit, legalizes it
  with every other cell locked, and stops if one is still alone
  (``flow/scripts/scan_stitch.tcl``, commit 1937fbc).

The mends change synthesis, so every cell is placed and routed anew by
the unchanged flow. The database before fill is new, and so are the scan
chains' order, the clock tree, the hold buffers and the fill.

``make signoff THREADS=8`` on a clean clone of commit b5191f7 (the flow
of 1937fbc, documents since) into an empty build folder, run r29
(runs/r29_release_2_3.rst), built the layout of release 2.3. Its stitch
stage moved ``u_lane0.c_3[6]`` by 21.5 um, and the chains came out with
a longest hop of 147.7 um. Its 117.5 MHz sign-off gave ``SIGNOFF PASS
keitele_tlc: 30 passed``. Its 125 MHz sign-off passed every check but
the record, which compares the main figures with those recorded from
r27's layout: ``fail setup_slack_ns: 0.24998, recorded as 0.41777
(within 0.16)``, so ``make signoff`` of b5191f7 ended with a failure.
Every project check of r29 passed. Commit b757b9d records r29's figures
(``runs/signoff.csv``, from ``signoff run --only ... --record`` on r29's
build folder) and changes nothing that the flow reads.

The release runs of commit b757b9d on r29's build folder failed their
faults check, 9 of 10, because the planted fault ``missing_lockup_latch``
looked for a lockup latch in chain 4, which has none in r29's layout;
commit 66446db makes the fault take the first chain that has one. The
release runs of commit 66446db on r29's build folder (``signoff run
signoff/<grade>.toml -j 7 --release --out build/release/<grade>`` in a
checkout whose ``build/keitele_tlc`` is r29's) gave:

.. code-block:: text

   SIGNOFF PASS keitele_tlc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS keitele_tlc_125: 31 passed; not applicable: frozen, rebuilt, levels

with faults 10 of 10 and record 19 of 19 at each grade, in 55:06 and
52:53.

``make signoff THREADS=8`` on a clean clone of commit 385c274, which is
66446db with documents only, into an empty build folder, run r30
(runs/r30_release_2_3_clean.rst), took 192:31 and ended with exit status
0. Its final database, DEF and netlist are r29's byte for byte, its GDS
and hand-off SPEF differ from r29's only in their dates, and its
sign-off runs gave:

.. code-block:: text

   release-signoff: keitele_tlc: SIGNOFF PASS keitele_tlc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release-signoff: keitele_tlc_125: SIGNOFF PASS keitele_tlc_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every figure of both sign-off reports but the RTL simulation time
equal to r29's, and the record check 19 of 19 at each grade. Every
project check passed. The release
runs of 66446db on r30's build folder gave:

.. code-block:: text

   SIGNOFF PASS keitele_tlc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS keitele_tlc_125: 31 passed; not applicable: frozen, rebuilt, levels

with faults 10 of 10 and record 19 of 19 at each grade, in 65:02 and
62:13.

.. list-table:: Release 2.3 against release 2.2
   :header-rows: 1

   * - figure
     - release 2.2 (r24)
     - release 2.3 (r29)
   * - worst setup at slow, func, capture, bist, jtag, 8.51 ns and 8.0 ns
     - +0.674 ns, +0.304 ns
     - +0.760 ns, +0.250 ns
   * - worst setup at typ / fast, the same modes, 8.51 ns
     - +1.464 / +1.917 ns
     - +1.535 / +1.937 ns
   * - worst setup at typ / fast, the same modes, 8.0 ns
     - +1.254 / +1.707 ns
     - +1.325 / +1.727 ns
   * - worst hold at fast / typ / slow, func, bist, jtag
     - +0.055 / +0.105 / +0.178 ns
     - +0.034 / +0.047 / +0.091 ns
   * - worst hold at fast / typ / slow, capture
     - +0.066 / +0.124 / +0.178 ns
     - +0.044 / +0.125 / +0.209 ns
   * - worst hold at fast / typ / slow, shift
     - +0.066 / +0.124 / +0.178 ns
     - +0.032 / +0.124 / +0.209 ns
   * - shift at 20 ns, setup slow / typ / fast
     - +4.664 / +5.454 / +5.907 ns
     - +4.803 / +5.525 / +5.927 ns
   * - ``scan_en`` in shift, setup slow / typ / fast
     - not timed
     - +6.380 / +7.638 / +8.361 ns, 4,225 endpoints
   * - ``scan_en`` in shift, hold slow / typ / fast
     - not timed
     - +0.339 / +0.203 / +0.130 ns
   * - cells at synthesis, standard cells placed
     - 45,516, 50,600
     - 45,564, 50,744
   * - utilization, hold share
     - 53.11%, 1.15% (506 cells)
     - 53.20%, 1.10% (483 cells)
   * - scan chains, longest hop, lockup latches
     - 16 of 260 to 261 cells, 141.8 um, 10
     - 16 of 260 to 261 cells, 147.7 um, 8
   * - clock pin slew at typ
     - 136.9 ps
     - 133.8 ps
   * - power in the workload window, 8.51 ns and 8.0 ns
     - 79.31 mW, 84.34 mW
     - 79.03 mW, 84.06 mW
   * - IR drop in the workload window, 8.51 ns and 8.0 ns
     - 0.66%, 0.70%
     - 0.67% (7.20 mV), 0.71% (7.65 mV)
   * - IR drop at scan shift, VDD and VSS, as built
     - 0.25% (2.74 mV), 0.24% (2.59 mV)
     - 0.25% (2.73 mV), 0.25% (2.66 mV)
   * - IR drop at scan shift, VDD and VSS, without spacer cells
     - 0.25% (2.74 mV), 0.25% (2.65 mV)
     - 0.25% (2.75 mV), 0.25% (2.70 mV)
   * - decap cells, capacitance
     - 165,698, 5.637 nF
     - 165,456, 5.623 nF
   * - row sites free of logic
     - 2,113,308 um2, 96.1% decap, none empty
     - 2,108,757 um2, 96.0% decap, none empty
   * - LVS, instances compared
     - 247,104
     - 247,036
   * - DRC, LVS, routing, antenna
     - 3, 11, 6 and 1 items passed, 0 DRC markers
     - the same, 0 DRC markers

The worst setup slack at 8.0 ns is 0.054 ns below release 2.2's; the
path, from ``u_lane1.r_5[17]`` to ``u_lane1.u_update.carry_q_6[17]`` in
lane 1's coefficient update, is a different one from r28's. The worst
hold slack at fast fell from +0.055 to +0.032 ns, in shift mode, with
the flow's hold margin unchanged.

The timed endpoints of the sign-off configuration rose from 48,967 to
53,208, about the 4,225 ``scan_en`` endpoints that shift mode now times.
The endpoints under an exception rose from 475 to 1,817. The 1,342 more
are close to twice the 673 reset pins of the core that the TAP's mode
bit now reaches in jtag mode, each under the crossing's maximum delay and
its hold cut; the count was not broken down further.

Known limitations of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The gate-level scan-exit run checks that ``spec_in_ready`` falls and
  rises after the Update-IR, and prints the cycle in which it rises; the
  bench checks that cycle on the RTL. The exit through Test-Logic-Reset
  was simulated only on the RTL (run s01), in no bench or gate-level run.
* The flow's own mode does not time ``scan_en`` into the ``tck``
  registers for setup, since with the flow mode's clocks that path is a
  crossing; shift mode times it at sign-off (+6.380 ns at slow).
* IDCODE is unchanged, so it does not tell release 2.3 from 2.2.
* The stitch stage's stop on a cell that stays alone was seen only with a
  20 um limit put in by hand; in r29 the move sufficed.
* Release 2.2's limitations hold unchanged, and those of 2.1 and 2.0 were
  not revisited.

Release 2.2
-----------

Release 2.2 is release 2.1's layout with every row site filled. The rows
of the north-west pocket above lane 0's power macro and of the 20 um
centre strip in the west and east columns carry placement blockages from
the floorplan, and in every earlier release the filler respected them as
the placer does, so 114,291 um2 of row sites held no cell (62,991 sites,
98,299 um2 in the pocket and 15,992 um2 in the strip). The finish stage
now deletes the placement blockages before the fill, since no logic is
placed after it, and stops when a row site is left empty. The same count
runs as the project check ``make fill-check``. Nothing before fill
changes: the database that enters the finish stage is release 2.0's and
2.1's byte for byte (``6_eco2.odb``, SHA-1 671b1bcd43a979050547c744568c4a82acac222d), so every logic
cell, signal wire and timing figure is release 2.1's. The trial d03
(runs/d03_fill_all_sites.rst) ran the new stage on release 2.1's database
before the clean run.

The decap cells take the new sites wherever four sites or more are free,
and plain fill stays only in gaps and remainders of one to three sites,
for which the kit has no decap cell. No rule of the command's DRC is
broken by the cells in the centre strip, whose straps lie on Metal4,
Metal5 and TopMetal1, above the cells' Metal1.

The scan-shift IR check changed as well (run i01,
runs/i01_scan_shift_ir.rst). Release 2.1's rise from 2.83 to 5.13 mV on
VDD came from the grid analysis, not from the layout. The solver merges a
decap cell's Metal1 fingers with the rail and cuts the polygon into
slices, and where the fingers of two rows overlap by a few nanometres, a
slice of up to 390 ohm lies in series with the rail. Removing the decap
cells from release 2.1's database gave release 2.0's figures, and adding
them to release 2.0's gave release 2.1's to the digit. The same runs
showed that the check's resistances never reached the solver, which took
the flow's signal-wire values (Metal1 at ten times the kit's sheet
resistance). The check now sets the kit's resistances where the solver
reads them and solves the grid twice, as built and without spacer cells,
both against the unchanged 2% limit. The figure without spacer cells
stands for the silicon, because the decap fingers only add metal beside a
rail that stays whole and the cells draw only leakage.

``make signoff THREADS=8`` on a clean clone of commit b2bece4 into an
empty build folder, in one piece (run r24, 12,474 s, 3 h 28 min), gave SIGNOFF PASS at
both grades, ``keitele_tlc: 30 passed`` and ``keitele_tlc_125:
30 passed``, and every project check passed, ``fill-check``
included. The release runs on r24's build folder gave SIGNOFF PASS for
both, ``keitele_tlc: 31 passed`` and ``keitele_tlc_125: 31
passed``, with the ten planted faults caught. The run record is
runs/r24_release_2_2.rst. Release 2.2 is rebuilt from a clean checkout of
commit b2bece4 with the commands of release 2.0 (Release 2.0,
Rebuilding). Later commits change only ``doc/``, ``runs/``, the README and
its picture. Release 2.1 stays rebuildable from commit dd542ac and
release 2.0 from commit 80e826e.

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1

   * - figure
     - release 2.1 (r22)
     - release 2.2 (r24)
   * - row sites free of logic, 2,113,308 um2
     - 90.7% decap, 3.9% plain fill, 5.4% empty
     - 96.1% decap, 3.9% plain fill, none empty
   * - decap cells
     - 156,690 (143,047 ``sg13g2_decap_8``, 13,643 ``sg13g2_decap_4``)
     - 165,698 (151,990 ``sg13g2_decap_8``, 13,708 ``sg13g2_decap_4``)
   * - decap capacitance, VDD to VSS
     - 5.319 nF
     - 5.637 nF
   * - worst setup at slow, 8.51 ns and 8.0 ns
     - +0.674 ns, +0.304 ns
     - the same
   * - worst hold at fast, typ, slow
     - +0.055, +0.105, +0.178 ns
     - the same
   * - power in the workload window, 8.51 ns and 8.0 ns
     - 79.31 mW, 84.34 mW
     - 79.31 mW, 84.34 mW (0.031 mW of decap leakage)
   * - IR drop in the workload window, 8.51 ns and 8.0 ns
     - 0.67%, 0.72%
     - 0.66%, 0.70%
   * - IR drop at scan shift, VDD and VSS, as built
     - 0.47%, 0.26% (check of release 2.1)
     - 0.25% (2.74 mV), 0.24% (2.59 mV)
   * - IR drop at scan shift, VDD and VSS, without spacer cells
     - 0.25%, 0.25% (check of release 2.2 on r22's database)
     - 0.25% (2.74 mV), 0.25% (2.65 mV)
   * - utilization, hold share
     - 53.11%, 1.15%
     - 53.11%, 1.15%
   * - LVS, instances compared
     - 238,031
     - 247,104
   * - DRC, LVS, routing, antenna
     - 3, 11, 6 and 1 items passed, 0 DRC markers
     - the same, 0 DRC markers

Known limitations of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The final database carries no placement blockage. An ECO that places
  logic on it must create the floorplan's blockages again
  (``flow/scripts/floorplan.tcl``, keep-outs) after removing the fill.
* The scan-shift IR figures rest on the solver's network as seen in its
  SPICE netlists. The OpenROAD source is not on this machine, so the
  slicing of merged Metal1 was read from the netlists and not from the
  code. Slices between the fingers of logic cells remain in both
  analyses (9 resistors over 300 ohm on release 2.1's VDD net without
  decap cells).
* No dynamic IR analysis is run, because the specification's IR limit is
  static, so the benefit of the decap capacitance is not quantified here.
* The kit's density rules are left out of DRC, as in every release. The
  decap capacitance is simulated at the typical corner and 1.2 V only.
* Release 2.1's and 2.0's other limitations hold unchanged.

Release 2.1
-----------

Release 2.1 is release 2.0's layout with decoupling capacitor (decap)
cells in the free row area, where release 2.0 has plain fill cells only.
The finish stage places ``sg13g2_decap_8``, ``sg13g2_decap_4``,
``sg13g2_fill_2`` and ``sg13g2_fill_1``, widest first, so every free gap
of four sites or more holds decap cells and only gaps and remainders of
one to three sites keep plain fill. Nothing before fill changes: the
database that enters the finish stage equals release 2.0's byte for byte
(``6_eco2.odb``, SHA-1 671b1bcd...), so the function, every logic cell and
every signal wire, and therefore every timing figure, are release 2.0's.
Release 2.0 filled with plain cells because the decap cells were said to
break Metal1 spacing (M1.b). The trial d01 put them on release 2.0's
routed database, and the sign-off DRC found no marker
(runs/d01_decap_fill.rst). Every cell keeps its inner Metal1 at least
0.105 um inside its edge, and signal Metal1 is only the Via1 enclosures at
the pins, the closest of them 0.415 um from a decap cell's metal.

``make signoff THREADS=8`` on a clean clone of commit dd542ac into an
empty build folder, in one piece (run r22, 10,257 s, 2 h 51 min), gave SIGNOFF PASS
at both grades, ``keitele_tlc: 30 passed`` and ``keitele_tlc_125: 30
passed`` (frozen, rebuilt, levels and faults not applicable), and every
project check passed. The release runs on r22's build folder, ``signoff
run signoff/<grade>.toml -j 7 --release --out build/release/<grade>`` side
by side, gave SIGNOFF PASS for both in 50:59 and 51:19, ``keitele_tlc: 31
passed`` and ``keitele_tlc_125: 31 passed``, with the nine planted faults
caught and record 19 of 19 at each (frozen, rebuilt and levels not
applicable). The run record is runs/r22_release_2_1.rst.

Release 2.1 is rebuilt from a clean checkout of commit dd542ac with the
commands of release 2.0 (Release 2.0, Rebuilding). Later commits change
only the routed picture's colours (``flow/scripts/picture.py``, commit
f31e48d), ``doc/``, ``runs/`` and the README. Release 2.0 stays
rebuildable from commit 80e826e.

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - figure
     - release 2.0 (r21)
     - release 2.1 (r22)
   * - free row area, 1,999,017 um2
     - plain fill, 174,321 cells
     - 95.8% decap (156,690 cells), 4.2% plain fill (30,727 cells, 83,190 um2)
   * - decap capacitance, VDD to VSS
     - none
     - 5.319 nF (35.47 fF per ``sg13g2_decap_8``, 17.92 fF per ``sg13g2_decap_4``)
   * - worst setup at slow, 8.51 ns and 8.0 ns
     - +0.674 ns, +0.304 ns
     - the same
   * - worst hold at fast, typ, slow
     - +0.055, +0.105, +0.178 ns
     - the same
   * - power in the workload window, 8.51 ns and 8.0 ns
     - 79.28 mW, 84.31 mW
     - 79.31 mW, 84.34 mW (0.030 mW of decap leakage)
   * - IR drop in the workload window, 8.51 ns and 8.0 ns
     - 0.68%, 0.72%
     - 0.67%, 0.72%
   * - IR drop at scan shift, VDD and VSS
     - 0.26%, 0.25%
     - 0.47%, 0.26%
   * - utilization, hold share
     - 53.11%, 1.15%
     - 53.11%, 1.15%
   * - LVS, instances compared
     - 224,935
     - 238,031
   * - DRC, LVS, routing, antenna
     - 3, 11, 6 and 1 items passed
     - the same, 0 DRC markers

For the chip team the abstract, the SDC and the timing reports are
release 2.0's byte for byte, and the Liberty models differ only in the
block's ``area`` attribute, a rounding of the model writer (Keitele-TLC
integration, Changes from release 2.0, and Decoupling).

Known limitations of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The scan-shift IR drop on VDD rose from 0.26% to 0.47% with the same
  power and the same average drop. The rise sits in one pocket of the rail
  at (450 to 465, 321) um. Run i01 traced it to the grid analysis, which
  cuts the decap cells' Metal1 merged with the rail into slices of up to
  390 ohm, and the check changed in release 2.2 (Release 2.2).
* No dynamic IR analysis is run, because the specification's IR limit is
  static, so the benefit of the decap capacitance is not quantified here.
* The kit's density rules are left out of DRC, as in every release.
* The decap capacitance is simulated at the typical corner and 1.2 V only.
* Run r22's first 25 minutes ran beside trial d01's sign-off runs, so its
  early stage times are longer than alone. The results do not depend on
  it, since the thread count is fixed.
* Release 2.0's limitations hold unchanged.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's function for two speed
grades, signed off at 117.5 MHz against the specification's limits
(``signoff/keitele_tlc.toml``) and at 125 MHz
(``signoff/keitele_tlc_125.toml``) on the same database. It is a drop-in
for release 1.1, with the same outline, ports and port positions, supply
taps, chain count, scan ports, TAP and MBIST status map (Keitele-TLC
integration, Changes from release 1.1). The freeze is folded into the
sources. The layout takes the ``g`` adder as a carry-select adder over
edges 6 to 8, fixes the capture flops at the macros' pins and places the
macros' clock pins 0.7 ns ahead of the mean register clock arrival. The
grades' budgets, the path classes at 8.0 ns and these changes are given in
125 MHz speed grade (Budgets, Paths at 8.0 ns, Changes), and their review
in Design review, 125 MHz speed grade (rows R32 to R41).

``make signoff THREADS=8`` on a clean clone of commit 80e826e into an
empty build folder, in one piece (run r21, 9,372 s, 2 h 36 min), gave
SIGNOFF PASS at both grades, ``keitele_tlc: 30 passed`` and
``keitele_tlc_125: 30 passed`` (frozen, rebuilt, levels and faults not
applicable). Every project check passed, and those that depend on the
clk_core period passed at both grades (Verification, Release 2.0: two
speed grades). The release runs on r21's build folder, ``signoff run
signoff/<grade>.toml -j 7 --release --out build/release/<grade>`` side by
side, gave SIGNOFF PASS for both in 38:11 and 38:20, ``keitele_tlc: 31
passed`` and ``keitele_tlc_125: 31 passed``, with the eight planted faults
caught and record 19 of 19 at each (frozen, rebuilt and levels not
applicable).

r21's final database equals that of the trial t01 (commit 02dd51d) byte
for byte, so the routed picture of release 2.0
(``doc/images/keitele_tlc_2_0_routed.png``), drawn from t01's final DEF,
serves for r21 as well. Commits after 80e826e change only the CI target's
scheduling (the two streams of ``make ci`` side by side), the writing of
the 125 MHz design file (only when its text changes), README, ``doc/`` and
``runs/``. No flow input changes. The run record is
runs/r21_release_2_0.rst.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit 80e826e, with the tools that the README
lists::

    make signoff THREADS=8
    signoff run signoff/keitele_tlc.toml -j 7 --release --out build/release/keitele_tlc
    signoff run signoff/keitele_tlc_125.toml -j 7 --release --out build/release/keitele_tlc_125

The thread count is part of the recipe, since the flow repeats exactly
only at a fixed count (Release 1.0, Rebuilding).

Figures
~~~~~~~

Every slack below meets its limit. Release 1.1's figures are from run r19
(commit 43f0615), release 2.0's from r21's sign-off runs and project
checks (commit 80e826e).

.. list-table:: Worst slack (ns), run r21, extracted layout
   :header-rows: 1

   * - check
     - release 1.1 (r19) at 8.51 ns
     - r21 at 8.51 ns
     - r21 at 8.0 ns
   * - setup, slow, func, capture, bist, jtag
     - +0.162
     - +0.674
     - +0.304
   * - setup, typ / fast, the same modes
     - +1.525 / +1.962
     - +1.464 / +1.917
     - +1.254 / +1.707
   * - setup, slow / typ / fast, shift
     - +4.738 / +5.515 / +5.952
     - +4.664 / +5.454 / +5.907
     - +4.664 / +5.454 / +5.907
   * - hold, fast / typ / slow, func, bist, jtag
     - +0.024 / +0.052 / +0.100
     - +0.055 / +0.105 / +0.178
     - +0.055 / +0.105 / +0.178
   * - hold, fast / typ / slow, capture and shift
     - +0.024 / +0.078 / +0.113
     - +0.066 / +0.124 / +0.178
     - +0.066 / +0.124 / +0.178

Release 1.1's shift figures at typ and fast and its capture and shift hold
figures are release 1.0's (run r17), which r19 matched within 1 ps in
every mode and corner.

.. list-table:: Other figures, release 1.1 and release 2.0
   :header-rows: 1

   * - figure
     - limit
     - release 1.1 (r19)
     - r21 at 117.5 MHz
     - r21 at 125 MHz
   * - standard cells
     - at most 736,964 um2 (the outline's budget)
     - 717,025 um2
     - 717,653 um2
     - the same
   * - utilization
     - 52.5 to 53.5%
     - 53.10%
     - 53.11%
     - the same
   * - IR drop, workload window
     - 1.6%
     - 0.69% at 79.17 mW
     - 0.68% (7.35 mV) at 79.28 mW
     - 0.72% (7.81 mV) at 84.31 mW
   * - IR drop, scan shift (VDD, VSS)
     - 2%
     - 0.32%, 0.25%
     - 0.26% (2.83 mV), 0.25% (2.71 mV)
     - the same, as the shift clocks do not depend on the grade
   * - clock insertion, skew at slow
     -
     - 2.944 ns, 0.654 ns
     - 2.729 ns, 0.668 ns
     - the same
   * - clock-pin slew, typical
     - 150 ps
     - 113.7 ps
     - 136.9 ps
     - the same
   * - chains, longest hop, lockup latches
     - 16 within 2, 150 um
     - 256 to 258, 136.4 um, 8
     - 260 to 261, 141.8 um, 10
     - the same
   * - hold cells
     - under 10%
     - 1.72%
     - 1.15% (506 cells, every one marked by hold repair)
     - the same
   * - pins against release 1.1
     - equal
     -
     - 241 of 241 equal
     - the same
   * - DRC, LVS, routing, antenna
     - clean
     - clean
     - clean (3 of 3, 11 of 11, 6 of 6 and 1 of 1 items)
     - the same
   * - bench, coverage, mutants
     - 12 runs, 90%, 26 of 30 and 14 of 20
     - pass, 100%, 28 of 30 and 19 of 20
     - 16 of 16 items, 100% of lines and branches, 28 of 30 and 19 of 20
     - 16 of 16 items, 100%, 28 of 30 and 19 of 20

r21 gave 45,516 cells at synthesis, 50,600 placed and 36,377 logic cells.
The three surviving mutants are release 1.1's.

Known limitations of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The Icarus runs of the project's gate-level and scan checks take release
  1.0's model of the macro core (``tests/models/tlc_sram_2p_icarus.sv``),
  since Icarus 13 does not build the locked model's same-word check. The
  Verilator runs and every sign-off run keep the locked model.
* IDCODE is unchanged from release 1.0, so it does not tell the releases
  apart.
* The residual's final adder and the power update are still mapped as
  carry chains by synthesis; repair closes them (+0.363 and +0.304 ns at
  8.0 ns on the release layout), and the power update is the block's
  worst path at 125 MHz.
* ``scan-sim`` and the scan-shift IR check do not depend on the core
  period; ``make signoff`` runs ``scan-sim`` at each grade and the IR check
  once.
* The 125 MHz design file is generated into ``build/grades``, so a
  sign-off run by hand needs ``make grade-designs`` first.
* Two sign-off runs side by side, with other jobs on the machine, ran out
  of memory once on a trial of the plumbing. ``make signoff`` runs the two
  side by side with nothing else; r21's release runs ran beside its
  project checks (simulations) without running out.
* Release 1.0's and 1.1's limitations below were not revisited for 2.0.

Release 1.1
-----------

Release 1.1 adds the adaptation freeze (Keitele-TLC specification,
Freeze, and Keitele-TLC interface). Bit 10 of the configuration packet,
taken at the next chirp start, stops every store write and flag change
while every bin is cancelled as before. The freeze is an ECO on release
1.0's final routed database (Adaptation freeze ECO). Release 1.0's RTL,
testbench, constraints and flow scripts are unchanged. The RTL, model and
bench change is the patch ``eco/freeze.patch``, which ``make`` applies to
a copy of the sources, and a script edits the routed database. The
changes from release 1.0 for the chip team are in Keitele-TLC
integration, Changes from release 1.0.

``make signoff THREADS=8`` on a clean checkout of commit 43f0615 into an
empty build folder, in one piece (run r19, 8,728 s, 2 h 25 min), gave
SIGNOFF PASS for release 1.0 (``signoff/keitele_tlc.toml``, 30 passed)
and for the ECO (``signoff/keitele_tlc_freeze.toml``, 31 passed, with
rebuilt, levels and faults not applicable), and every project check
passed on both final netlists. The release run on the ECO, ``signoff run
signoff/keitele_tlc_freeze.toml -D layout=build/keitele_tlc_freeze -j 6
--release``, gave SIGNOFF PASS (32 passed, faults 6 of 6, record 19 of
19) on the folder of trial run f04, whose ECO database, final netlist,
DEF and chain description equal r19's byte for byte. Commits after
43f0615 change only the README, ``doc/`` and ``runs/``. The run records
are in ``runs/f01_f04_freeze_eco.rst`` and ``runs/r19_freeze_release.rst``.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit 43f0615, with the tools that the README
lists::

    make signoff THREADS=8
    signoff run signoff/keitele_tlc_freeze.toml -D layout=build/keitele_tlc_freeze -j 8 --release

The first command builds and signs off release 1.0 into
``build/keitele_tlc``, then applies the ECO into ``build/keitele_tlc_freeze``
and signs it off while release 1.0's project checks run, and runs every
project check on both final netlists. It fails at its end if any of them
failed. The hand-off set of release 1.1 is written into
``build/keitele_tlc_freeze/handoff`` and read back. The second command is
the release run on the ECO. As for release 1.0, the thread count is part
of the recipe.

The change
~~~~~~~~~~

The ECO adds two scan registers (the shadow and the active freeze), their
hold muxes, an ``or2`` on the one gate input through which the active
bypass reaches the 13 flag registers, and a ``nor2b`` on the shared D net
of the four ``update[1]`` registers. The timing round added one delay cell
at the scan input of the active freeze register. The goals were set from
the plan before the first run, and the ECO's sign-off configuration
(``signoff/keitele_tlc_freeze.toml``) holds them.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 1.1 (r19, commit 43f0615)
   * - cells added
     - at most 40
     - 7
   * - cells removed, moved, resized
     - 0
     - 0, 0, 0
   * - nets rerouted
     - at most 100
     - 62, of which 21 are on the new cells' pins and the rest are the
       router's neighbours
   * - ports, pins, pin order, outline, placement
     - as release 1.0
     - unchanged (``frozen``, 5 of 5)

Worst slack in ns, from the sign-off command on the extracted layouts
(release 1.0: run r17; release 1.1: r19). The two agree within
1 ps, since no worst path passes the change. Shift setup at slow reads
+4.737 ns for release 1.0 and +4.738 ns for release 1.1.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func, bist, jtag (1.0 and 1.1)
     - +0.162
     - +1.525
     - +1.962
     - +0.100
     - +0.052
     - +0.024
   * - capture (1.0 and 1.1)
     - +0.162
     - +1.525
     - +1.962
     - +0.113
     - +0.078
     - +0.024
   * - shift (1.0 and 1.1)
     - +4.737 (1.1: +4.738)
     - +5.515
     - +5.952
     - +0.113
     - +0.078
     - +0.024

Other figures of release 1.1 (r19): 16 chains of 256 to 258 cells
(chains 4 and 6 took the new registers), longest hop 136.4 um, 8 lockup
latches; utilization 53.10% and 717,025 um2 of standard cells; static IR
drop 0.69% on VDD and 0.68% on VSS in the workload window (79.17 mW), and
0.32% on VDD and 0.25% on VSS at scan shift; clock insertion 2.944 ns and
skew 0.654 ns at slow, clock-pin slew 113.7 ps at typical; hold cells
1.72% of cell area; DRC and LVS clean, no routing or antenna violation. On the patched
copy the bench passes its 12 runs, with 100% of lines (531) and branches
(241) covered and 28 of 30 mutants caught (19 of 20 in control logic, the
three survivors of release 1.0).

.. list-table:: the hand-off set of release 1.1 (``build/keitele_tlc_freeze/handoff``)
   :header-rows: 1

   * - file
     - size (bytes)
   * - ``keitele_tlc.gds``
     - 59,424,278
   * - ``keitele_tlc.lef``
     - 57,128
   * - ``keitele_tlc.v``
     - 11,702,136
   * - ``keitele_tlc_{func,bist,jtag}_{slow,fast}.lib``, ``_func_typ.lib``
     - 178,033 each; 178,031
   * - ``keitele_tlc_capture_{slow,fast}.lib``; ``_shift_{slow,fast}.lib``
     - 177,703 each; 177,701 each
   * - ``keitele_tlc_{slow,typ,fast}.spef``
     - 44,259,172; 44,259,169; 44,259,172
   * - ``keitele_tlc_{func,capture,bist}.sdc``; ``_jtag.sdc``; ``_shift.sdc``
     - 85,543 each; 85,301; 85,264
   * - ``keitele_tlc_<mode>_timing.rpt``
     - 31,917 (func, bist, jtag), 31,890 (capture), 26,106 (shift)
   * - ``chains.json``; ``tap.json``
     - 1,125,109; 2,859

Closed and open
~~~~~~~~~~~~~~~

Release 1.1 closed the freeze's specification, interface and integration
notes, its design review (R19 to R31), the patch with the bench's six
freeze cases, the gate-level change with its chain insertion, the
incremental route of the touched nets, the targeted hold round, fill, GDS,
the hand-off set of release 1.1 with its read-back, and the ECO's sign-off
configuration with its frozen table and goals. Nothing of the ECO is left
open against its goals or the limits. The known limitations below and
those of release 1.0 remain open.

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No lane keeps its own copy of the active freeze. The lanes' ``update[1]``
  registers sit within about 150 um of the sequencer and share one D net,
  and four new registers could not be stitched within the chain rules
  (design review R25, R27). One register in the sequencer serves both
  lanes and both power units.
* The bench allows twelve runs, and release 1.0 had twelve. The release's
  ``backpressure`` and ``credits`` now run one after the other in one run
  (``+then``), and the six freeze cases in another. ``credits`` draws other
  random values inside that run than alone.
* The sign-off command's draw of 30 mutants holds none in the freeze
  logic. Three mutants made by hand there (flags set in a frozen chirp,
  the freeze one cycle late in the lanes, the shadow freeze without reset)
  were each caught by the freeze run.
* The hold-share check counts cells named ``hold<N>`` and
  ``eco_hold_<N>``. The ECO's delay cell ``eco_freeze_hold_0`` (one cell) is
  not counted; the share stays 1.72%.
* The chain description of release 1.1 is release 1.0's trace with the two
  registers inserted and every cell at its place in the ECO's database, not
  a new trace. The scan shift run checks it against the final netlist.
* IDCODE is unchanged and does not tell the releases apart.
* A duplicate-code search pairs the ECO's route retry with release 1.0's
  (which also clears every macro and port net, so it could not be reused),
  and two of the ECO script's lookup procedures with those of the chain
  stitching script.
* Release 1.0's limitations below hold for release 1.1 as well.

Release 1.0
-----------

Release 1.0 is the layout that ``make signoff THREADS=8`` builds from a
clean checkout of commit 447b22a into an empty build folder: run r17,
which gave SIGNOFF PASS with every project check passing. The release run,
``signoff run signoff/keitele_tlc.toml -D layout=build/keitele_tlc -j 8
--release`` on r17's build folder, gave SIGNOFF PASS with nothing pending.
The documents of release 1.0 are those of commit 28d3fe5. The commits
between 447b22a and 28d3fe5 change only the README, ``doc/`` and
``runs/``, which no stage of the flow reads. The run records are in
``runs/r16_r17_release.rst``.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit 447b22a, with the tools that the README
lists::

    make signoff THREADS=8
    signoff run signoff/keitele_tlc.toml -D layout=build/keitele_tlc -j 8 --release

``build`` may be a link to an empty folder elsewhere. The first command
builds every stage from the committed files, writes the hand-off set into
``build/keitele_tlc/handoff`` and reads it back, runs the sign-off command
and then every project check, and fails at its end if any of them failed.
The second applies the release bars and plants the six faults of the
configuration, each in a copy of the project, so the layout must be named
from the project's root.

The thread count is part of the recipe. At 8 threads, the clean runs r15,
r16 and r17 gave the same clock-tree, detailed-route and first-ECO
databases byte for byte, and r16 and r17 the same final database, with
GDS files whose geometry ``strmcmp`` finds equal (they differ only in
their time stamps). A rebuild at another thread count may give another
routed layout, which would then have to pass sign-off again.

Contents
~~~~~~~~

.. list-table:: the repository at commit 28d3fe5
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - the RTL of ``keitele_tlc`` and its units, frozen at commit 8beeda7
   * - ``model/``, ``tb/``, ``tests/``
     - the reference model, the self-checking testbench, the gate-level
       and scan benches, and the planted faults (``tests/faults``)
   * - ``constraints/``
     - the SDC of the five modes
   * - ``flow/``, ``Makefile``
     - synthesis, floorplan, scan, placement, stitching, clock tree,
       routing, both ECO rounds, fill, GDS and the hand-off views
   * - ``scripts/``
     - the project's own checks and the TAP description writer
   * - ``signoff/``
     - the sign-off configuration, the locked limits and the pending list
       (empty)
   * - ``doc/``
     - specification, interface, floorplan and clocking, design review,
       integration notes, verification, and this document
   * - ``runs/``
     - a record of every run that decided something, and
       ``runs/signoff.csv``, the figures that the record check compares
       with (written by ``signoff run --record`` on run r08)

.. list-table:: the hand-off set of run r17 (``build/keitele_tlc/handoff``)
   :header-rows: 1

   * - file
     - size (bytes)
   * - ``keitele_tlc.gds``
     - 59,411,278
   * - ``keitele_tlc.lef``
     - 57,128
   * - ``keitele_tlc.v``
     - 11,701,291
   * - ``keitele_tlc_func_{slow,typ,fast}.lib``
     - 178,033; 178,031; 178,033
   * - ``keitele_tlc_{bist,jtag}_{slow,fast}.lib``
     - 178,033 each
   * - ``keitele_tlc_capture_{slow,fast}.lib``
     - 177,703 each
   * - ``keitele_tlc_shift_{slow,fast}.lib``
     - 177,701 each
   * - ``keitele_tlc_{slow,typ,fast}.spef``
     - 44,244,029; 44,244,026; 44,244,029
   * - ``keitele_tlc_{func,capture,bist}.sdc``; ``_jtag.sdc``;
       ``_shift.sdc``
     - 85,543 each; 85,301; 85,264
   * - ``keitele_tlc_<mode>_timing.rpt``
     - 31,917 (func, bist, jtag), 31,900 (capture), 26,116 (shift)
   * - ``chains.json``
     - 1,124,598
   * - ``tap.json``
     - 2,859

What each file holds, the target that writes it and how the chip team
uses it are in Keitele-TLC integration, Hand-off files.

Figures by run
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what it is
     - result
   * - r17, commit 447b22a
     - ``make signoff THREADS=8``, clean checkout, empty build folder
     - SIGNOFF PASS; every project check passed
   * - release run on r17
     - ``signoff run ... --release``
     - SIGNOFF PASS; faults 6 of 6
   * - r16, commit 055e523
     - the same command one commit earlier
     - SIGNOFF FAIL only on the stale pending row of r15; every timing
       item and every project check passed
   * - r15, commit 340cd1e
     - the first clean ``make signoff`` at the frozen outline
     - SIGNOFF FAIL on one hold miss of 2.7 ps, mended by commit 42cfb5e
   * - r08, commit 2d64c3e
     - sign-off of a layout built stage by stage at the earlier outline
     - SIGNOFF PASS; its figures are ``runs/signoff.csv``

Run r17's figures: setup +0.162 ns at slow and hold +0.024 ns at fast in
every mode, +0.100 ns at slow; shift setup +4.737 ns at slow; core
2,822.40 x 1,761.48 um, die 2,852.16 x 1,791.72 um (5,110,272 um2);
utilization 53.09%; 44,929 cells at synthesis and 716,828 um2 of standard
cells after routing; static IR drop 0.69% in the workload window (79.2 mW)
and 0.32% at scan shift; 16 chains of 256 to 257 cells, longest hop
136.1 um, 8 lockup latches; hold buffers 1.72% of cell area; clock pin
slew 113.7 ps at typical; DRC and LVS clean, no routing or antenna
violation. The README of commit 28d3fe5 holds release 1.0's full targets
table and the slack of every mode and corner.

Known limitations
~~~~~~~~~~~~~~~~~

* Hold at the slow corner is +0.100 ns in func and +0.113 ns in shift,
  below run r08's +0.120 and +0.242 ns. No hold repair aims at the slow
  corner; the coefficient macros' data-input hold time (0.794 ns at slow)
  sets the func figure.
* The wire estimate before routing is pessimistic by 0.37 ns on average,
  and by up to 0.52 ns, on the 50 worst setup paths of the routed block
  (``make rc-compare`` on run r15). Repair before routing does more than
  sign-off needs; the cause is not traced to a layer or net class.
* func, bist and jtag give one timing model at each corner: the mode bits
  change no path from or to a port (Keitele-TLC integration, Hand-off
  files). Each is still written in its own session.
* The hand-off SDC carries no ``set_driving_cell``, so the chip's own
  drivers must be set at the top.
* The timing models carry a combinational arc from ``trst_n`` to ``tdo``,
  although the SDC sets a false path on it.
* The read-back of the Liberty views skips arcs without a related pin,
  since ``report_lib_cell`` crashes on them.
* The planted faults alter built files, not the flow: they show that each
  project check can fail, not that the flow could produce such a file.
* The four-state scan-exit run checks ``res_out_data`` for unknowns only
  between the end of the chain load and the exit (Verification, Known
  gaps).
* Three mutants survive (Verification, Surviving mutants).
* ``LANES`` = 1 is specified but not built.
* A duplicate-code search reports the second ECO round's
  hold loop as a near copy of its shift-hold loop, and the session setup
  of the views as a near copy of the timing summary's. Both are left as
  run.

RTL freeze
----------

The RTL is frozen at commit 8beeda7. Its last changes had these reasons.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - every macro enable held low in scan mode
     - the testbench's scan run on the final netlist flagged macro writes
       made by the shifting chains (run r03)
   * - every register kept apart in synthesis (a flow setting, the RTL is
       unchanged)
     - the rtl check found 238 registers without a partner, and one merged
       collar register drove both lanes' macros (run r04)

Standard cells take 711,992 um2 after routing in run r08 (without fill,
decap and tap cells), and the macros 1,922,843 um2. The outline is fixed
from these figures at 53% utilization and 1.6:1, with a core of 5,880
sites by 466 rows (2,822.40 x 1,761.48 um) and a die of 2,852.16 x
1,791.72 um (5.110 mm2), which the limits hold as the ``die_area_um2``
goal. The derivation is given in Floorplan and clocking, Outline. Later
RTL changes need a reason from a report, a review or a failing test.
