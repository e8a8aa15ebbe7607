Verification
============

The top-level testbench (``tb/keitele_tlc_tb.sv``) drives only the block's
ports and compares every residual beat, bit for bit and in order, with the
reference model (``model/keitele_tlc_model.sv``). The model is a
transaction-level description of the specification. It takes each accepted
beat with the edge that accepted it, together with the MBIST, mode and
reset events, and predicts each residual. It never needs a macro word that
was not written, and it reports an error if it ever would. The bench and
the model were written from the specification and the interface document,
not from the RTL.

The bench has its own models of the two macros, with the kit's port names
and behaviour from the kit's datasheets. They start with random contents,
flag a port A and port B access to one word in one cycle, flag a write
that does not follow a read of the same word by the pipeline's distance,
flag an operation around a ``BIST_EN`` change, flag any access while the
bench marks the block as in scan mode, and inject a stuck bit in the
instance whose path contains the text given by ``+mbist_fault``. Both
macro models are wrappers of one parameterized model
(``tb/models/tlc_sram_2p_model.sv``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - 36 full-rate chirps (three passes of 12 angles) with strong and weak
       bins, detector always ready; prints ``chirp_cycles``,
       ``latency_cycles`` and the power window (one chirp at angle 6)
   * - ``backpressure``
     - random gaps on the input and random ``res_out_ready`` with stall
       bursts
   * - ``config``
     - packets in mid-chirp, with ``spec_in_first`` high, two before one
       chirp, angle counts 0, 13, 15, 1, 5 and 3, steps 0, 15 and 1,
       restarts at a chirp start and in mid-chirp
   * - ``bypass``
     - 12 bypass chirps from power-up and then off, and bypass after
       adaptation
   * - ``malformed``
     - beats before the first ``spec_in_first``, chirps of 1, 4, 9, 10, 5,
       255 and 300 beats at angle count 1, the alignment error through the
       TAP
   * - ``resets``
     - each reset alone in mid-traffic, an access in the first cycle after
       each, both resets at their minimum length from random states and at
       each of 28 ``clk_core`` cycles after an MBIST start
   * - ``tap``
     - IDCODE after ``trst_n`` and Test-Logic-Reset, register lengths, every
       unknown opcode, ``tdo`` edges, ``trst_n`` in Shift-DR, ``tdo`` low
       after ``trst_n`` with ``tck`` held low, ``spec_in_ready`` low at the
       first two ``clk_core`` edges after the Update-IR that leaves scan
       mode, the MBIST wait against a running input, with both clocks at
       20 ns
   * - ``mbist``
     - a run with a stuck-at-0 bit in every macro that only background 1
       finds, then a clean run without reset, BIST mode in mid-chirp with
       traffic offered, function before and after, status reads around a
       start, ``rst_core_n`` during a run
   * - ``mbist_fault``
     - one macro fault, only its status bit set, ``rst_core_n`` before a
       status read
   * - ``scan``
     - SCAN through the TAP, then a configuration of 12 angles and 12
       chirps with random ``scan_en`` while no macro may be accessed, exit
       by BYPASS and by ``trst_n``, ``spec_in_ready`` low at the first two
       ``clk_core`` edges after the Update-IR that leaves scan mode,
       traffic after
   * - ``first_chirps``
     - residual power after reset and after a restart against bypass
       (design review R3), second chirp at angle count 1 (R12)
   * - ``credits``
     - 558 configuration packets and stray beats under back-pressure, then
       two chirps 512 cycles apart with ready always high

In every run the bench also checks that no transfer takes place in reset,
that outputs are low in reset, that ``spec_in_ready`` stays low in BIST
mode and for two edges after the release of ``rst_core_n``, that at most
12 beats are in flight, that the IR captures ``0101`` and that the fail
bits read zero while done is zero.

Results
-------

The figures below come from the full sign-off run of run r08 on commit
2d64c3e, whose gatesim check also passed every run on the synthesized and
the final netlist, from three random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - runs passing
     - 12 of 12, about 2 s of simulation together
   * - ``chirp_cycles``
     - 256
   * - ``latency_cycles``
     - 6
   * - line coverage
     - 100% (527 of 527)
   * - branch coverage
     - 100% (241 of 241)
   * - mutants, all modules
     - 28 of 30
   * - mutants, control logic
     - 19 of 20, with 2 proved equivalent and 2 set aside by rule

Surviving mutants
-----------------

Three mutants survive, and no sequence at the ports shows them.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``u_power0.u_collar.bist_read`` stuck at 1 in the capture enable
       of the power macro
     - The capture flops then load ``A_DOUT`` in every cycle. The macro
       holds ``A_DOUT`` between reads, so they reload the word they hold.
   * - ``u_mbist.acknowledge_q`` not reset
     - The flop loads its next value at every edge, and the synchronized
       request that it follows is cleared by the same reset, so it is 0
       from the first edge in reset. The TAP's synchronizer of it is held
       in reset until two ``tck`` cycles after the release.
   * - ``u_mbist.done_q`` not reset
     - A stale done survives ``rst_core_n``, but the reset clears the TAP's
       copy of done, which is set again only after a new acknowledge, and
       the start that raises that acknowledge clears the core's done.

Gate-level and scan checks
--------------------------

The project's own scripts run on the final netlist of run r08, which also
holds fill, antenna, tie, clock-tree and hold cells. The Icarus runs use
the kit's cell models, each flop with a 0.1 ns clock-to-output delay, and
the Verilator runs take the cells from Liberty.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result on r08
   * - scan shift through every chain, SCAN loaded through the TAP,
       ``rst_core_n`` low throughout, every listed cell checked in place
     - ``make scan-sim``
     - 16 of 16 chains, 0 wrong or unknown bits at ``scan_out``, 131,520
       cell states right, no macro access in 14,364 macro clock edges
   * - scan mode left by BYPASS after the chains held ones
     - ``make scan-exit-sim``
     - done reads 0 after 200.6 us in BIST mode, no macro access
   * - ``trst_n`` in mid-shift, then a chirp
     - ``make trst-shift-sim``
     - 256 residual beats for 256, none wrong
   * - scan mode left by BYPASS, four-state (Icarus)
     - ``make scan-exit-sim-4state``
     - as in Verilator, no unknown output at 23,816 ``clk_core`` edges, no
       unknown macro enable at 7,196 macro clock edges in scan mode and 34
       after it, 8 of 8 checks, 71 s
   * - ``trst_n`` in mid-shift, four-state (Icarus)
     - ``make trst-shift-sim-4state``
     - as in Verilator, no unknown output at 323 ``clk_core`` edges, no
       unknown macro enable at 3,584 macro clock edges in scan mode and
       2,104 after it, 9 of 9 checks, 102 s
   * - four-state run (Icarus): no control output unknown after reset
     - ``make gate-sim``
     - 211 ``clk_core`` edges checked, no unknown
   * - MBIST through the TAP, clean and with a fault in
       ``u_lane1.u_coef3``
     - ``make mbist-gate-sim``
     - fail bits 0, then only bit 10

The scan-mode runs mark scan mode for the macro models from four
``clk_core`` cycles after SCAN is loaded until just before it is left, and
fail on any macro access or unknown enable in that window. The scan-exit
and ``trst_n`` runs also fail on an unknown macro enable at any macro clock
edge after that window, and on an unknown ``spec_in_ready`` or
``res_out_valid``, or an unknown ``res_out_data`` or ``res_out_first``
while ``res_out_valid`` is high, at a falling edge of ``clk_core``. The
scan-exit run watches the outputs from the end of the chain load, the
``trst_n`` run from the release of ``trst_n``. These checks can fail only
in the four-state runs. The run times above are for the final netlist of
r08, build included, with one Icarus process per run.

The table gives the results on r08, where each run was first taken.
``make signoff`` runs all of them on the final netlist of its own layout.
On run r17, the sign-off run of release 1.0, each passed: scan shift 16
of 16 chains, scan exit 8 of 8 and ``trst_n`` in mid-shift 9 of 9 checks
in both Verilator and Icarus, no unknown control output after reset, and
MBIST done after 175.9 us with fail bits ``00000000000000``, then
``00001000000000`` (status ``0401``) with the injected fault
(``runs/r16_r17_release.rst``).

Release 2.4: SRAM input diodes and the strict antenna check
-----------------------------------------------------------

Sign-off's antenna check and the flow's ``check_antennas`` read the
routed database, where each SRAM is its abstract, so neither counts the
SRAM's own wire from an input pin to its gates. The project's strict
antenna check, ``make antenna-strict`` (``scripts/check_antenna_strict.py``),
writes a copy of the kit's antenna deck into its output folder with three
edits: each net's diode flag is 0, so every ratio is held to the limits
without a diode (200 on metal, 20 on vias), and each layer's ratio is 0
for a gate whose partial net up to that layer holds more than 0.16 um2 of
diode or source-drain area. A driver or diode then counts only from the
metal layer that joins it. KLayout runs the deck on the final GDS, and
the script groups the markers by gate: a metal ratio over 220, a via
ratio over 20, a marker of another rule or one without its ratio fails,
and a metal ratio over 200 and up to 220 is listed as standing, as the
acceptance of this check allows. A deck whose lines no longer match the
three edits, a missing tool, GDS or report, a report without the
categories of every layer, and a deck that logs an error fail it.

Its bad input, in CI as ``make antenna-check-test``, is a GDS written by
``tests/antenna/make_fixture.py``: three ``sg13g2_inv_1`` from the kit's
layout, each with a Metal2 wire on its input whose area gives a ratio of
300, 210 and 20. The check failed with the first inverter's two gates
over (300.2 on Metal2), listed the second's as standing (210.2) and left
out the third, and the test passed. Run on release 2.3's layout, rebuilt
byte for byte from its flow (``6_final.odb`` c45911231e..., the hash of
runs r29 and r30), it failed (the whole output is in
runs/r31_release_2_4.rst):

.. code-block:: text

   antenna strict: .../6_final.gds (keitele_tlc), 108 markers in 18.8 min, report .../antenna_strict.lyrdb
   antenna strict: stands (up to 220): keitele_tlc gate at (839.170, 714.980): 214.2 on Metal4, against 200 (4 markers)
   ...
   antenna strict: over: keitele_tlc gate at (839.170, 182.380): 233.6 on Metal4, against 200 (4 markers)
   antenna strict: over: keitele_tlc gate at (839.170, 180.780): 233.6 on Metal4, against 200 (4 markers)
   antenna strict: FAIL, 2 gates over the limits, 22 gates standing

The gates over the limit lie inside ``u_lane1.u_coef0.u_macro``, and 20
of the 22 standing ones inside SRAMs too.
On release 2.4's GDS, in run r32's ``make signoff``, it passed in 18.8
minutes at one thread, with 20 markers on four gates of two nets, all
standing:

.. code-block:: text

   antenna strict: stands (up to 220): keitele_tlc gate at (222.025, 972.180): 201.8 on Metal3, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (221.140, 973.910): 201.8 on Metal3, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (2262.670, 1155.350): 200.7 on Metal3, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (2262.410, 1153.620): 200.7 on Metal3, against 200 (5 markers)
   antenna strict: PASS, no ratio over 220 on metal or 20 on vias, 4 gates standing

The gates lie in ``u_aligner.shadow_angle_count[2]`` and
``u_lane0.u_collar5.bist_addr[7]`` (both ``sg13g2_sdfrbpq_1``); which of
each cell's inputs they belong to was not traced. Every input of both
cells is driven by a logic cell, so no SRAM input and no gate that an
SRAM output drives is among them.

Run r32, the clean ``make signoff THREADS=8`` of commit 37e48c5
(runs/r32_release_2_4_clean.rst), built release 2.4's layout and ran
every project check of ``make release-signoff``, and all passed: chains
(16 of 260 to 261 cells, longest hop 147.7 um, 8 lockup latches), hold
share 1.10%, utilization 53.41%, pins 241 of 241, fill, scan-shift IR,
decap capacitance 5.593 nF, the strict antenna check, and at each grade
on the final netlist scan shift 16 of 16 chains, scan exit 8 of 8 and
``trst_n`` in mid-shift 9 of 9 in Verilator and in Icarus four-state, no
unknown control output after reset, and MBIST through the TAP with and
without the injected fault. The release runs of 37e48c5 on r32's build
folder gave ``SIGNOFF PASS keitele_tlc: 31 passed`` and ``SIGNOFF PASS
keitele_tlc_125: 31 passed``: bench 16 of 16, gate-level simulation 24
of 24, coverage 535 of 535 lines and 242 of 242 branches, 28 of 30
mutants caught (19 of 20 in control), faults 10 of 10 and record 19 of
19 at each grade. ``.ci/run`` on a clean clone of commit 14caa1b (37e48c5
with documents only) with an empty HOME, beside r32's layout stages,
passed its 13 targets in 868 s (``real 14m27.299s``),
``antenna-check-test`` among them.

Known gaps
----------

* The hold-off of ``rst_core_n`` in scan mode is seen only in the
  gate-level scan simulations, because the RTL has no chains.
* X checks cannot fail in Verilator's two-state simulation. The four-state
  check, the shift run and the ``-4state`` scan-exit and ``trst_n`` runs
  use Icarus. ``make scan-exit-sim`` and ``make trst-shift-sim`` stay in
  Verilator and do not see an unknown.
* In the four-state scan-exit run ``res_out_valid`` stays low after the
  exit, so ``res_out_data`` is checked for unknowns only in the cycles
  between the end of the load and the exit.
* ``scan_out`` is left out of the four-state check: each bit is a chain's
  last cell, mostly a data register without reset.
* The gate-level scan-exit run checks that ``spec_in_ready`` falls and
  rises after the Update-IR, not the cycle in which it rises. The cycles
  after each scan exit are checked by the bench on the RTL (``scan`` and
  ``tap`` runs, the first two edges after the Update-IR) and were printed
  by run s01 on the RTL. The exit through Test-Logic-Reset is simulated
  only in run s01, on the RTL; no bench run or gate-level run takes it.
* ``LANES`` = 1 is specified but not built, so it is not simulated.
* The strict antenna check is seen failing on a GDS of three inverters
  and on release 2.3's layout; no doctored copy of the block's own GDS
  with a diode removed was checked.
* The MBIST wait before ``BIST_EN`` matters only when ``tck`` is close to
  the ``clk_core`` period, so one run uses 20 ns for both clocks.

Project checks
--------------

The project's own checks cover what ``signoff`` does not measure. Every
check was seen to fail once on a doctored input (Project checks seen
failing, Release 2.0: two speed grades, Release 2.1: decap cells,
Release 2.2: every row site filled, and Release 2.4: SRAM input diodes
and the strict antenna check), and ten of them fail on the planted
faults of every release run
(``[[fault]]`` in ``signoff/keitele_tlc.shared.toml``).

.. list-table::
   :header-rows: 1

   * - check
     - script
     - release 2.2, r24
   * - floorplan: utilization of the outline and of the placed design,
       aspect, keep-outs, pin sides, macro rows and orientation, routing
       layers
     - ``scripts/check_floorplan.tcl``
     - pass (placement)
   * - scan chains: count, balance, hops, lockup latches, chain ends
     - ``scripts/check_chains.py``
     - pass, 16 chains of 260 to 261 cells, hop 141.8 um, 10 lockup
       latches
   * - scan shift through every chain on the final netlist, no macro
       access in scan mode
     - ``tests/scan/run_scan_sim.py``
     - pass, 16 of 16 chains, at both grades
   * - scan exit by BYPASS and ``trst_n`` in mid-shift on the final
       netlist, two-state and four-state
     - ``tests/scan/run_scan_sim.py --test exit``, ``--test trst``
     - pass, 8 of 8 and 9 of 9, both simulators, at both
       grades
   * - control outputs known after reset, final netlist
     - ``tests/gates/run_gate_sim.py reset``
     - pass, at both grades
   * - MBIST through the TAP on the final netlist
     - ``tests/gates/run_gate_sim.py mbist``
     - pass (175.9 us at 8.51 ns, 169.9 us at 8.0 ns), and
       reports the injected fault (fail bits 00001000000000) at both
       grades
   * - hold-buffer share: every cell marked by hold repair, every kit delay
       cell and every hold cell name
     - ``scripts/check_hold_share.tcl``
     - pass, 1.15% (506 cells; release 1.1: 1.72%, 748 cells
       as counted now)
   * - pins equal to release 1.1's committed table
       (``flow/pins_release_1_1.csv``, written by
       ``scripts/write_pin_table.tcl``)
     - ``scripts/check_pins.tcl``
     - pass, 241 of 241
   * - utilization and aspect ratio, 52.5% to 53.5%
     - ``scripts/check_utilization.tcl``
     - pass, 53.11%, 1.602:1
   * - every row site holds a cell (logic, decap or fill), empty sites by
       column and placement blockage
     - ``scripts/check_fill.tcl``
     - pass, every one of 1,560,274 row sites holds a cell (release 2.1: 62,991 empty, 114,291 um2)
   * - IR drop at scan-shift activity, with the kit's resistances, as
       built and without spacer cells
     - ``scripts/check_ir_shift.tcl``
     - pass, as built 0.25% on VDD (2.74 mV) and 0.24% on VSS (2.59 mV), without spacer cells 0.25% (2.74 mV) and 0.25% (2.65 mV)
   * - hand-off set read back
     - ``scripts/check_views.py``
     - pass, both grades
   * - antenna ratios of the final GDS with the gates and wire inside the
       SRAMs, a driver or diode counted only from the metal layer that
       joins it (release 2.4, run r32)
     - ``scripts/check_antenna_strict.py``
     - pass, no ratio over 220; two nets over 200 stand, at 201.8 and
       200.7 on Metal3 (release 2.3's layout, built again: fail, two gates
       inside ``u_lane1.u_coef0.u_macro`` at 233.6 on Metal4)
   * - decap capacitance between VDD and VSS, from the kit's cell netlists
       in ngspice and the placed counts in the final DEF
     - ``scripts/decap_capacitance.py``
     - pass, 5.637 nF in 165,698 cells (17.92 fF per ``sg13g2_decap_4``,
       35.47 fF per ``sg13g2_decap_8``; release 2.1: 5.319 nF)

Planted faults
--------------

Six faults of the sign-off configuration plant a doctored input for one of
the project's own checks in every release run. Each is a script in
``tests/faults`` that alters one file of the layout folder in the run's own
copy of the project. The check then runs on that copy, and the fault is
caught when the same check passes on a clean copy and fails on the doctored
one with the text that the entry gives.

.. list-table::
   :header-rows: 1

   * - fault
     - doctored input
     - check
     - what it printed in the release run of release 1.0
   * - ``cut_scan_chain``
     - scan input of chain 5, position 100
       (``u_lane1.u_residual.carry_q_q[22]``) tied low in the final netlist
     - ``make scan-sim``
     - ``chain 5, 257 flops, ... 128 wrong, 0 unknown, 8224 cell states
       checked, 2456 wrong``, ``15 passed, 1 failed``
   * - ``stuck_mbist_compare``
     - compare enable of ``u_lane1.u_collar3`` (``compare[1]``) tied low
       in the final netlist
     - ``make mbist-gate-sim``
     - clean run passed, then ``MBIST done after 175.9 us and 29 status
       reads, status 0001, fail bits 00000000000000, expected
       00001000000000``
   * - ``missing_lockup_latch``
     - ``scan_lockup_4_0`` left out of the chain description
     - chain check
     - ``chain 4: u_lane1.x_2[20]$_DFF_P_ (clk_core) to
       u_tap.data_shift_q[16]$_SDFFCE_PP1P_ (tck) with 0 lockup latches``
   * - ``long_scan_hop``
     - chain 9, position 100 described 400 um east of its place
     - chain check
     - ``chain 9: hop of 414.6 um``, ``chain 9: hop of 378.9 um``
   * - ``shrunk_outline``
     - die and core of the final database 4% smaller in each direction
     - ``make utilization``
     - ``FAIL utilization 57.61% outside 52.5 to 53.5%``
   * - ``hold_cells_over_limit``
     - 6,000 unplaced delay cells named ``hold900000`` and up added to the
       final database
     - ``make hold-share``
     - ``hold share: FAIL 13.56% of cell area, limit 10%``

The release run of release 1.0 (``signoff run signoff/keitele_tlc.toml
-D layout=build/keitele_tlc -j 8 --release`` on run r17's build folder)
caught all six (``PASS faults 6 of 6 items passed``), and the same command
with ``-j 6`` on run r16's folder printed the lines above. The layout must
be named from the project's root: given as an absolute path, every fault's
build stopped with ``give the path from the project's root`` and the
faults check failed (0 of 6), which was seen once on a trial.

The faults were first run on run r08's layout folder with only the faults
group selected and the release setting taken out of a working copy of the
configuration, since a release run cannot be narrowed to one group. All six
were caught, in 505 s on four cores. A release run on the same folder, with
every check, then caught all six again (``PASS faults 6 of 6 items passed,
513 s``) and printed the same lines as that first run. Its verdict was ``SIGNOFF FAIL``, from
the lock check alone, because the limits file in that copy of the project
was older than the locked one. In both runs the utilization check was given
the band of 52.5 to 53.5% through its environment variables, and it passed
on the clean copy at 53.21%.

The faults alter built files, not the flow, so they show that each check can
fail, not that the flow would produce such a file. The stuck compare is
planted only in the collar of the macro that ``mbist-gate-sim`` faults, and
its expected text holds that macro's status bit. A script that no longer
finds its cell or chain position stops with an error, and a fault whose
build fails counts as not caught.

Project checks seen failing
---------------------------

Each of the project's own checks was run once on a doctored input, kept
outside the repository, and failed as shown.

.. list-table::
   :header-rows: 1

   * - check
     - doctored input
     - what it printed
   * - floorplan check
     - run r09's placed outline grown by 40 rows at the north edge
     - ``FAIL outline gives 48.81% at the frozen cell area, outside 52.5 to
       53.5%``, ``FAIL aspect ratio 1.476:1 outside 1.55 to 1.65``
   * - floorplan check
     - keep-out widened to 14 um
     - ``FAIL _40138_ lies in the keep-out of u_lane1.u_coef5.u_macro``
   * - floorplan check
     - west column set to 500 um
     - ``FAIL u_lane0.u_coef0.u_macro at x 494.96, expected 514.88``
   * - flow: constraint that matches nothing
     - a pin name changed in the SDC
     - ``Error: ... 1 constraints match nothing``
   * - flow: unconstrained endpoint
     - residual output delays removed
     - ``Error: report_place.tcl, 11 func: 66 untimed items``
   * - flow: illegal macro
     - a coefficient macro moved by 30 um
     - ``Error: macros u_lane0.u_coef0.u_macro and u_lane0.u_coef1.u_macro overlap``
   * - flow: unconnected supply
     - a placed cell added without a supply
     - ``Error: extra_buffer/VDD has no supply net``
   * - flow: IR tap off its strap
     - a tap moved by 16 um
     - ``Error: VDD source at (1423.44, 1785.94) is not on a TopMetal1 strap of VDD``
   * - scan replacement
     - one flop held out of replacement
     - ``Error: flops left without scan``
   * - chain check
     - a lockup latch removed; a chain ending on a synchronizer's first
       stage; 15 chains; the r01 placement's hops
     - ``check_chains: FAIL`` with the fault named
   * - scan shift simulation
     - two cells of chain 5 swapped in the chain description (run r04)
     - ``chain 5 position 100 ... holds 1 ... expected 0``, ``15 passed, 1
       failed``
   * - scan exit simulation
     - the core reset synchronizer's clear tied high (run r04 netlist)
     - ``spec_in_ready did not fall and rise after the exit``, ``3 passed,
       2 failed``
   * - trst_n in mid-shift
     - the same netlist
     - 258 residual beats for 256, 256 of them wrong
   * - four-state simulation
     - the same netlist
     - ``unknown control output: spec_in_ready x res_out_valid x``, 211
       errors
   * - four-state scan exit and ``trst_n`` runs
     - r08's final netlist with port A enable of ``u_lane0.u_coef0`` tied
       to ``1'bx``
     - exit: ``enable unknown at 257``, ``macro enables unknown at 1 of 34
       clock edges after scan mode: FAIL``, ``6 passed, 2 failed``.
       ``trst_n``: ``enable unknown at 128``, ``macro enables unknown at
       258 of 2104 clock edges after scan mode: FAIL``, 256 macro model
       errors
   * - four-state scan exit and ``trst_n`` runs
     - r08's final netlist with the output buffer of ``res_out_data[5]``
       driven by ``1'bx``
     - exit: ``outputs unknown at 7 of 23816 clk_core edges: FAIL``.
       ``trst_n``: ``outputs unknown at 256 of 323 clk_core edges: FAIL``,
       ``256 residuals differ from the signal: FAIL``
   * - gate-level MBIST
     - TAP description with status bits 10 and 11 swapped
     - ``MBIST fail bits 00001000000000, expected 00010000000000``
   * - scan-mode macro check (shift, exit and ``trst_n`` runs)
     - run r04's netlist, which lacks the enable gating
     - 13,194 macro-model errors in the shift run, first ``port A enabled
       in scan mode``
   * - hold-buffer share
     - 4,500 delay cells named as hold buffers added
     - ``hold share: FAIL 10.25% of cell area, limit 10%``
   * - utilization and aspect ratio
     - run r08's routed outline grown by 40 rows at the north edge
     - ``FAIL utilization 49.00% outside 52.5 to 53.5%``, ``FAIL aspect
       ratio 1.476:1 (core)``
   * - IR drop at scan-shift activity
     - all five VDD taps on one strap; a tap off its strap; run r04's
       netlist
     - ``FAIL VDD worst drop 23.35 mV, 2.16%``; ``not on a TopMetal1
       strap``; ``56 macro enables not held low in shift mode``
   * - TAP description writer
     - MBIST_RUN opcode changed in a copy of the interface document
     - ``opcode 0110 in the interface document, 0100 in the package``
   * - strict antenna check
     - ``tests/antenna/make_fixture.py``: three ``sg13g2_inv_1`` whose input
       wires give ratios of 300, 210 and 20 (``make antenna-check-test``,
       in CI)
     - ``antenna strict: over: antenna_fixture gate at (0.650, 0.590):
       300.2 on Metal2, against 200 (6 markers)``, the second inverter's
       two gates as standing at 210.2, and ``antenna strict: FAIL, 2 gates
       over the limits, 2 gates standing``; with a relative report path
       that the deck could not write, ``antenna strict: FAIL, the deck
       logged 1 errors``

The doctored netlists of the four-state runs were made from r08's final
netlist and run with the chain description of r08, for example:

.. code-block:: text

   sed "346826s/\.A_MEN(net17569)/.A_MEN(1'bx)/" build/r08/6_final.v > build/sims/doctored/6_final_men_x.v
   make scan-exit-sim-4state SCAN_NETLIST=build/sims/doctored/6_final_men_x.v \
     CHAINS=build/r08/handoff/chains.json DFT_WORK=build/sims/doctored

   scan_exit: macros watched to 5660000 ps, 7196 macro clock edges, enable unknown at 257
   scan_exit: macro enables known at 7196 clock edges in scan mode: FAIL
   scan_exit: macro enables unknown at 1 of 34 clock edges after scan mode: FAIL
   scan_exit: 6 passed, 2 failed
   scan_exit: icarus, build 9 s, run 63 s, log .../scan_exit_sim_4state/scan_exit.log
   scan_exit: FAIL
   make: *** [flow/dft.mk:41: scan-exit-sim-4state] Error 1

The second copy replaces ``.A(net21916)`` of the output buffer
``output21917`` (line 332455) with ``.A(1'bx)``. Its ``trst_n`` run
printed:

.. code-block:: text

   scan_trst: unknown output at 3216780 ps: spec_in_ready 1, res_out_valid 1, res_out_first 1, res_out_data 7a249cf45cef6cX9
   scan_trst: 256 residuals differ from the signal: FAIL
   scan_trst: outputs unknown at 256 of 323 clk_core edges: FAIL
   scan_trst: 7 passed, 2 failed
   scan_trst: FAIL
   make: *** [flow/dft.mk:45: trst-shift-sim-4state] Error 1

A bench that Icarus cannot compile fails the run in the same way
(``scan_exit: FAIL: icarus build failed``).

The read-back of the hand-off views (``make views-check``, the last step
of ``make views``) compares the LEF and the GDS with the block's size and
the netlist's ports, and loads each Liberty in OpenSTA, which must give a
pin for every port and an arc for every port group that the mode times.
It also requires the mean clock-to-output of each mode's models to fall
from the slow corner to the fast one.
It was run with ``$PYTHON_EXE scripts/check_views.py --build`` on a copy
of the views in which the LEF had lost pin ``tdo`` and the fast func
Liberty the clock-to-output arc from ``tck`` to ``tdo``. It exited with
status 1 and printed ``check_views: FAIL LEF: no pin tdo``,
``check_views: FAIL keitele_tlc_func_fast: no clock_to_output arc from
tck to tdo`` and ``check_views: FAIL, 2 faults``. With the slow func
model copied in as the fast one it printed ``mean clock-to-output not
slowest at slow and fastest at fast: slow 3.492 ns, typ 2.232 ns, fast
3.492 ns``. On the views written from the layout of run r08 it printed
``check_views: PASS``.

Release 1.1: adaptation freeze
------------------------------

The freeze patch (``eco/freeze.patch``) changes the bench and the model
with the RTL, and is judged on the patched copy by
``signoff/keitele_tlc_freeze.toml``. The model takes bit 10 into the
shadow settings and copies it into the active ones at each chirp start.
A beat adapts only if its chirp is neither bypassed nor frozen. Release
1.0's bench filled the unused packet bits at random, which sets bit 10 on
release 1.1 (design review R24), so the bench now sets it only on purpose.

The macro models keep a copy of every macro's contents and count the
function reads and writes, in their shared package. The bench checks each
macro write against the model's expected write (macro, word, edge and
data), and compares all 14 macros before and after each run of frozen
chirps.

The sign-off command allows twelve runs, and release 1.0 had twelve. A run
may therefore take further tests after its own (``+then=a,b``), each
after both resets and with a fresh bench. Release 1.0's ``backpressure``
and ``credits`` run so in one run, and the freeze cases in another:

.. list-table::
   :header-rows: 1

   * - case (run ``+test=freeze +then=...``)
     - covers
   * - ``freeze``
     - 12 angles at full rate: one adapting pass, two frozen passes and
       two passes after the freeze is released. The stores are unchanged
       over the 24 frozen chirps (0 writes, against 1,024 in an adapting
       chirp). Residual power by pass: 1.000, 0.462, 0.462, 0.462, 0.199.
   * - ``freeze_bypass``
     - freeze and bypass together (residual equals the signal, no read and
       no write), frozen chirps after that, restart with bypass and freeze
   * - ``freeze_restart``
     - angle count 2: restart with freeze, an adapting chirp ended after
       100 beats, then freeze and adaptation in turn over two passes (R20);
       an MBIST run with freeze set
   * - ``freeze_malformed``
     - angle count 1: chirps of 1, 4, 9, 10 and 300 beats each followed at
       once by a frozen chirp, back to back and with gaps and stalls, with
       the same-word assertion of every macro model (R19); a frozen chirp
       ended early and the alignment error read through the TAP
   * - ``freeze_midchirp``
     - bit 10 set in mid-chirp, just before the last beat, in a packet
       with ``spec_in_first`` high and cleared in mid-chirp, and two
       packets before one chirp start (R23)
   * - ``freeze_reset``
     - ``rst_core_n`` idle with freeze set, during a frozen chirp and with
       only the shadow freeze set, then a beat and a freeze packet in the
       first cycle after it

The release 1.1 figures come from the ECO's sign-off run f04 (runs/f01_f04_freeze_eco.rst),
whose gatesim check passed every run on the patched copy's synthesized
netlist and on the ECO's final netlist, from three random starts and from
all ones.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - runs passing
     - 12 of 12, freeze cases included
   * - line coverage
     - 100% (531 of 531)
   * - branch coverage
     - 100% (241 of 241)
   * - mutants, all modules
     - 28 of 30
   * - mutants, control logic
     - 19 of 20, with 2 proved equivalent and 2 set aside by rule

The draw holds no mutant in the freeze logic, and its three survivors are
release 1.0's. Three mutants of the freeze logic were made by hand and run
against the freeze cases: flags set in a frozen chirp (caught by
``freeze_bypass``, ``freeze_restart`` and ``freeze_reset``; ``freeze``
alone misses it, since every flag is already set there), the freeze one
cycle late in the lanes (caught by every case) and the shadow freeze
without reset (caught by ``freeze_reset``). The six freeze cases fail at
their first frozen chirp on release 1.0's RTL, which ignores bit 10.

On the ECO's final netlist the project's gate-level checks passed (runs
f04 and r19): scan shift 16 of 16 chains, scan exit 8 of 8 and ``trst_n`` in
mid-shift 9 of 9 checks in both simulators, control outputs known after
reset, and MBIST through the TAP passing and then reporting the injected
fault (``fail bits 00001000000000, expected 00001000000000``).

The release run on f04's folder (``signoff run
signoff/keitele_tlc_freeze.toml ... --release``) caught the six planted
faults on the ECO's layout, with the messages that release 1.0's release
run gave: ``15 passed, 1 failed`` (cut chain), ``fail bits
00000000000000, expected 00001000000000`` (stuck MBIST compare), ``with 0
lockup latches``, ``FAIL: chain 9: hop of``, ``utilization: FAIL
utilization`` and ``hold share: FAIL``.

Release 2.0: two speed grades
-----------------------------

The locked bench and model are release 1.1's, and each grade's sign-off
configuration runs them at its own period (``period_ns`` 8.51 or 8.0).
In the sign-off run r21 (commit 80e826e) both grades passed bench 16 of
16 items, coverage 100% of lines and branches, and mutants 28 of 30 and
19 of 20 in control, the survivors being release 1.1's three. CI runs
the bench with coverage and mutants at 117.5 MHz and the bench at 125 MHz,
in two streams side by side with the flow through placement: ``.ci/run``
on a clean clone of commit b86059b with an empty HOME passed its 12
targets in 907 s (bench stream 906 s; 125 MHz bench 424 s, then the flow
and the early runs 471 s), against 1,871 s one after another on commit
b99f776.

The project's gate-level and scan checks ran on r21's final netlist at
both periods (``CORE_PERIOD_NS_CHECK`` 8.51 and 8.0): scan shift 16 of 16
chains, scan exit 8 of 8 and ``trst_n`` in mid-shift 9 of 9 in both
simulators, control outputs known after reset, and MBIST through the TAP
(done after 175.9 us at 8.51 ns and 169.9 us at 8.0 ns), reporting the
injected fault in ``u_lane1.u_coef3`` as ``fail bits 00001000000000,
expected 00001000000000`` at both. The Icarus runs take release 1.0's
macro core model (``tests/models/tlc_sram_2p_icarus.sv``), since Icarus
does not build the locked model's same-word check; the Verilator runs
take the locked model.

Two checks are new for release 2.0, and each was seen to fail on a planted
input in the release runs: the pin check against release 1.1's table
(``moved_pin``) and the hold-share count of cells that hold repair marks,
whatever their names (``renamed_hold_cells_over_limit``).
In r21's release runs at both grades (``signoff run signoff/<grade>.toml
-j 7 --release``) all eight planted faults were caught: ``15 passed, 1
failed`` (cut chain), ``fail bits 00000000000000, expected
00001000000000`` (stuck MBIST compare), ``with 0 lockup latches``,
``FAIL: chain 9: hop of``, ``utilization: FAIL utilization``, ``hold
share: FAIL`` for both hold faults, and ``pins: DIFF clk_core box`` for the
moved pin.

Release 2.1: decap cells
------------------------

Release 2.1 changes only the fill stage, so the bench, coverage and
mutants of run r22 repeat release 2.0's (16 of 16 items at each grade,
533 of 533 lines and 241 of 241 branches, mutants 28 of 30 and 19 of 20),
and every gate-level and scan check passed on r22's final netlist at both
periods as on r21's. The hold share and utilization checks leave the
decap cells out by master, as they leave out fill, and gave 1.15% and
53.11% on the 2.1 layout.

One check is new. ``make decap-capacitance`` (``scripts/decap_capacitance.py``)
simulates each decap cell's subcircuit from the kit's cell netlist in
ngspice at the typical MOS corner, 25 C and 1.2 V, takes the capacitance
from the imaginary part of the supply current at 1 MHz, and multiplies it
by the cells placed in the final DEF. It fails when a file, a subcircuit,
a device or an ngspice result is missing, and when the DEF holds no decap
cell. It was seen to fail three times on bad inputs:

.. list-table::
   :header-rows: 1

   * - input
     - printed
   * - release 2.0's final DEF (run r21), fill cells only
     - ``decap capacitance: FAIL .../r21/keitele_tlc/6_final.def: no decap
       cell (sg13g2_decap_4, sg13g2_decap_8) is placed``
   * - a netlist whose ``sg13g2_decap_4`` subcircuit holds no device
     - ``decap capacitance: FAIL sg13g2_decap_4: the subcircuit has no
       devices``
   * - the planted fault ``fill_without_decap``, every decap cell of the
       final DEF renamed to a fill cell (``tests/faults/plain_fill_def.py``)
     - ``no decap cell (sg13g2_decap_4, sg13g2_decap_8) is placed``, in
       the release runs of r22

In r22's release runs at both grades all nine planted faults were caught,
the eight of release 2.0 with the same texts as in r21.

``.ci/run`` on a clean clone of commit db7645e with an empty HOME passed
its 12 targets in 876 s.

Release 2.2: every row site filled
----------------------------------

Release 2.2 changes only the fill stage and one project check, so the
bench, coverage and mutants repeat release 2.1's, and every gate-level and
scan check passed on r24's final netlist at both periods.

``make fill-check`` (``scripts/check_fill.tcl``) is new. It reads a final
database, subtracts every placed cell from every row, and prints the empty
sites by column (west of the coefficient macros, between them, east of
them) and by the placement blockage that they touch. It fails when any
site is empty or the block has no rows. The finish stage runs the same
code (``flow/scripts/empty_sites.tcl``) into ``reports/6_fill.rpt`` and
stops on an empty site. The check and the stage were seen to fail:

.. list-table::
   :header-rows: 1

   * - input
     - printed
   * - release 2.1's final database (run r22)
     - ``fill: FAIL, 62991 of 1560274 row sites (114290.9 um2) hold no
       cell``, after one line for each of the three regions
   * - the finish stage on release 2.1's pre-fill database with the
       blockages kept by a wrapper
     - ``finish: row sites left empty, see build/d03f/reports/6_fill.rpt``
   * - the planted fault ``empty_row_sites``, ten decap cells taken out of
       the final database (``tests/faults/remove_decap.tcl``)
     - ``fill: FAIL, 70 of 1560274 row sites (127.0 um2) hold no cell``

``make ir-shift`` changed. Run i01 (runs/i01_scan_shift_ir.rst) showed
that the solver took the slow corner's signal-wire resistances from
``set_layer_rc`` and not the kit's values that the check wrote into the
database, and that it cuts decap cells' Metal1 merged with the rail into
slices of up to 390 ohm in series with the rail. The check now sets the
kit's sheet and cut resistances with ``set_layer_rc -corner slow`` on the
13 grid layers and cuts, and solves the grid as built and, in a session of
its own, with the spacer cells taken out of the block in memory. Both
analyses must meet the 2% limit, and the one without spacer cells stands
for the silicon. It was seen to fail:

.. list-table::
   :header-rows: 1

   * - input
     - printed
   * - a technology LEF without the resistance of Via2
     - ``ir shift: FAIL, kit resistances found for 12 of the 13 grid layers
       and cuts``
   * - no analysis named (``IR_SPACERS`` unset)
     - ``ir shift: FAIL, IR_SPACERS must be kept or removed, not ''``

.. list-table:: Scan-shift IR drop by check and database, mV
   :header-rows: 1

   * - database
     - check of release 2.1
     - check of release 2.2, as built
     - check of release 2.2, without spacer cells
   * - release 2.0 (r21)
     - VDD 2.83, VSS 2.71
     - VDD 2.74, VSS 2.65
     - VDD 2.74, VSS 2.65
   * - release 2.1 (r22)
     - VDD 5.13, VSS 2.80
     - VDD 2.82, VSS 2.59
     - VDD 2.74, VSS 2.65
   * - release 2.2 (r24)
     - VDD 5.10, VSS 2.80 on trial d03, whose final database is r24's
     - VDD 2.74, VSS 2.59
     - VDD 2.74, VSS 2.65

In r24's release runs at both grades all ten planted faults were caught,
the nine of release 2.1 with the same texts as in r22, and
``empty_row_sites`` with ``row sites (127.0 um2) hold no cell``.

``.ci/run`` on a clean clone of commit 13e18c7 with an empty HOME passed
its 12 targets in 1,004 s, run at nice 19 beside r24. On a clean clone of commit c13b4f2, run alone with an empty
HOME, it passed its 12 targets in 989 s.

Release 2.3: scan exits, ``tdo`` reset and ``scan_en`` timing
--------------------------------------------------------------

The locked bench of release 2.3 adds two checks. In the ``scan`` and
``tap`` runs, ``spec_in_ready`` must be low at the first two ``clk_core``
edges after the Update-IR that leaves scan mode, and in the ``tap`` run
``tdo`` must stay low after ``trst_n`` with ``tck`` held low. On the RTL
of release 2.2 both runs failed with seven ERROR lines, and on the mended
RTL the bench passed 16 of 16 (run s01, runs/s01_scan_exit_ready.rst).
Run s01 also printed ``spec_in_ready`` in the cycles after each of the
three scan exits on the RTL, before and after the mend.

Run r29, the clean ``make signoff THREADS=8`` of commit b5191f7, built
release 2.3's layout (runs/r29_release_2_3.rst). Its sign-off gave
SIGNOFF PASS at 117.5 MHz, and at 125 MHz every check passed but the
record (setup slack 0.250 ns against the 0.418 ns recorded from r27's
layout, 0.16 ns allowed); commit b757b9d records r29's figures. Its
bench passed 16 of 16 runs and its gate-level simulation 24 of 24 at
both grades, coverage was 100% of lines (535 of 535) and branches (242
of 242), and 28 of 30 mutants were caught, 19 of 20 in control, with
release 2.2's three survivors. Every project check passed: chains (16
of 260 to 261 cells, longest hop 147.7 um, 8 lockup latches), TAP
description, hold share 1.10%, utilization 53.20%, pins 241 of 241,
fill, scan-shift IR and decap capacitance 5.623 nF, and at each grade on
the final netlist: scan shift 16 of 16 chains; scan exit by BYPASS 8 of
8 with ``spec_in_ready rose in cycle 3 after the exit``, counted in
falling ``clk_core`` edges from the ``tck`` edge that leaves Update-IR,
and ``trst_n`` in mid-shift 9 of 9 with ``spec_in_ready high in cycle 1
after the release of trst_n``, in Verilator and in Icarus four-state; no
unknown control output after reset; MBIST through the TAP done after
175.9 us at 8.51 ns and 169.9 us at 8.0 ns with fail bits ``00000000000000``, and ``00001000000000`` with
the injected fault. The release runs of b757b9d on r29's build folder
failed their faults check, 9 of 10: the planted fault
``missing_lockup_latch`` removed the first lockup latch of chain 4, which
has none in r29's layout, and its build stopped (``StopIteration``), which
is no catch. Commit 66446db makes it take the first chain that has a
lockup latch; on a copy of r29's ``chains.json`` the chain check then
printed ``chain 3: u_lane1.p_flag[6]$_DFF_PN0_ (clk_core) to
u_tap.data_shift_q[8]$_DFFE_PP_ (tck) with 0 lockup latches`` and
FAIL. The release runs of 66446db on r29's build folder
gave ``SIGNOFF PASS keitele_tlc: 31 passed`` and ``SIGNOFF PASS
keitele_tlc_125: 31 passed``, faults 10 of 10 at each grade.

Run r30, the clean ``make signoff THREADS=8`` of commit 385c274 (66446db
with documents only), built r29's layout again byte for byte
(runs/r30_release_2_3_clean.rst). Its sign-off gave SIGNOFF PASS at both
grades, 30 passed each, with every figure of the sign-off reports but
the RTL simulation time equal to r29's and the record check 19 of 19;
bench, gate-level simulation, coverage and mutants gave r29's results,
and every project check passed with r29's figures, in 192:31 with exit
status 0. The release runs
of 66446db on r30's build folder gave ``SIGNOFF PASS keitele_tlc: 31
passed`` and ``SIGNOFF PASS keitele_tlc_125: 31 passed``, faults 10 of 10
at each grade.

Run r28, the clean ``make signoff THREADS=8`` of commit 90aea40, gave
SIGNOFF PASS at both grades, but its chain check failed on a hop of
152.2 um (runs/r28_release_2_3_candidate.rst); its four-state ``trst_n``
run, reset check and MBIST runs at 8.0 ns were ended unfinished.

The hand-off timing reports have a new section for each corner and check,
``paths from scan_en``, with the number of endpoints, the worst slack by
endpoint clock and cell pin, and the worst path. Shift mode times
``scan_en``, and the other modes hold it low, so their sections list no
endpoint. ``make views-check`` (``scripts/check_views.py``) reads the
sections back: it fails when one is missing, when shift mode lists no
endpoint or no path, and when another mode lists one. It was seen to
fail:

.. list-table::
   :header-rows: 1

   * - input
     - printed
   * - r27's hand-off set, whose timing reports were written before the
       section existed
     - ``check_views: FAIL keitele_tlc_func_timing.rpt: no section 'slow
       corner, func mode: paths from scan_en, setup'`` and the same for
       every mode, corner and check of both grades, 60 in all
   * - r27's reports written again with the section, the 117.5 MHz func
       report's slow setup count changed from 0 to 5
     - ``check_views: FAIL keitele_tlc_func_timing.rpt: scan_en setup at
       slow: 5 endpoints timed, func mode holds it low``

The same reports written again on r27's layout passed the read-back, with
4,225 ``scan_en`` endpoints in shift mode at each corner of both grades,
and so did r28's and r29's own hand-off sets.

The stitch stage now moves a chain cell that has no other chain cell
within the 150 um hop limit (commit 1937fbc) and stops if one is still
alone after legalization. With the limit set to 20 um by hand in a copy
of the stage, run on r28's placement, it stopped with lines such as
``scan_stitch: FAIL, u_lane1.c_3\[0\]$_DFF_P_ still has no chain cell
within 20 um after the move (24.5 um)``. With the real limit it moved
``u_lane0.c_3[6]`` by 21.5 um, and ``scripts/check_chains.py`` passed on
the chains it wrote (longest hop 147.7 um). In r29 the stage made the
same move, and the chain check passed on the final layout's chains.

``.ci/run`` on a clean clone of commit 90aea40 with an empty HOME failed:
``ci: chains-check FAILED``, 10 passed and 1 failed, on the same hop of
152.2 um at the stitch stage. On a clean clone of commit 1937fbc it
passed its 12 targets in 1,411 s, with ``check_chains: PASS`` and a
longest hop of 147.7 um, beside r28's project checks.
On a clean clone of commit b757b9d with an empty HOME, run at nice 19
beside the first release runs of r29, it passed its 12 targets in 941 s.
