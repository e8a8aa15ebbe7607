Design review
=============

The plan was read against the requirements by reviewers who had no part in
it. Each row below is a fault that they showed with a concrete case. The
plan and this specification carry the fix, and the last column names the
testbench run (``+test=NAME``) or flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Angle count 12, a chirp at angle 1 and then one at angle 2. The last
       beats of the first chirp write after the select has moved to the
       next macro, so their updates are lost or land on the other angle.
     - The angle and pair index travel with each beat. Port A and port B
       each have their own enable, clock gate and address, taken from the
       stage that uses them.
     - ``workload`` (three passes of 12 angles, every residual against
       the model); assertion in the lane that each port B write lands on the
       address that port A read for that beat
   * - R2
     - high
     - A 4-beat chirp followed by ``spec_in_first``. The new beat reads
       power word 0 in the cycle in which the broken chirp writes it, a
       collision that the macro does not handle and the kit's model hides.
     - Writes of the broken chirp that have not reached their macro when
       the new first beat is accepted are cancelled. Beats past the 256th
       are dropped. Both set the sticky alignment error.
     - ``malformed`` (chirps of 1, 4, 9, 10 and 300 beats at angle count
       1); collision assertion in the bench's macro models
   * - R3
     - high
     - With ``P`` forced to zero after reset, the first step is
       ``mu * r / delta``, thousands of times too large, and the
       coefficient saturates.
     - While the P flag is clear, ``P`` is loaded with the beat's own
       power and the coefficient is written as zero.
     - ``first_chirps`` (residual power against bypass after reset and
       after a restart)
   * - R4
     - high
     - MBIST fails on one macro, then ``rst_core_n`` alone. The TAP's copy
       of done stays set while the fail flags are already clear, so a
       status read shows a pass.
     - The TAP clears its copy of done when it raises a start and reports
       done only after the acknowledge. ``rst_core_n`` clears the copy
       asynchronously.
     - ``mbist`` (status read in each ``tck`` cycle around a start),
       ``mbist_fault``; the gate-level MBIST run through the TAP
   * - R5
     - high
     - MBIST leaves its background in every word while the flags stay set.
       ``trst_n`` in mid-shift lifts the reset bypass, and the core runs on
       from the last pattern.
     - An MBIST start clears all flags. Leaving scan mode resets the
       ``clk_core`` domain.
     - ``mbist`` (function, MBIST, function, against the model),
       ``scan``; ``make trst-shift-sim`` (``trst_n`` in mid-shift on the
       stitched netlist, then a chirp)
   * - R6
     - high
     - Hold was cut on every path between the clocks. In shift those are
       scan hops, and a missing lockup latch would show only on the tester.
     - In shift the two clocks are one synchronous pair with no crossing
       exception. The bounded crossings apply in the other modes only.
     - shift-mode timing in every sign-off run; the chain description
       lists each change of domain with its latch
   * - R7
     - high
     - The IR check was fed at five taps per rail on each edge. With five
       per rail in all the same grid drops about 2.3 times more.
     - The grid is sized for five taps per rail in all, at fixed
       positions, and exactly those are the sources of the IR check.
     - sign-off ``ir`` with those sources; the placed IR estimate
   * - R8
     - medium
     - A workload at angle count 1 loads only macros beside the taps. One
       full-rate chirp at a centre angle drops 2.4% where the average
       passed.
     - The power window is one full-rate chirp at an angle from 6 to 11.
     - ``workload`` prints the window as ``FIGURE`` lines that the power
       check uses
   * - R9
     - medium
     - ``tdo`` changes on the falling edge. A half-period output delay
       counted from the rising edge leaves about -0.8 ns.
     - The budget of ``tdo`` counts from its falling launch edge
       (``-clock_fall``), with the reason in the SDC.
     - ``tdo`` slack in jtag and shift at both corners
   * - R10
     - medium
     - With one lane both bins of a beat map to one word.
     - The one-lane map uses bin bit 0 to select the north or south macro
       group. Two lanes are built, so the case does not arise.
     - applies only with ``LANES`` = 1, which is not built
   * - R11
     - medium
     - The cell estimate had no row for the power update.
     - Row added. The locked cell count stays a ceiling of twice the
       planned size.
     - cell count by unit at the first synthesis
   * - R12
     - low
     - At angle count 1 the flag was set when the last write of the first
       chirp landed, after the second chirp's first beats had read zero.
     - The flag is set when the last beat of the first complete chirp is
       accepted.
     - ``first_chirps`` (second chirp after reset at angle count 1)
   * - R13
     - low
     - Row N2 was drawn 219 um tall for a 219.77 um macro, and the scan
       flop's setup at slow is 0.32 ns, not 0.15 ns.
     - Coordinates and the read budget corrected.
     - placed timing of the read path at slow; the floorplan check
   * - R14
     - high
     - Configuration packets and beats past the 256th are accepted but give
       no residual. If they take a credit, twelve of them empty the credit
       count with the FIFO empty, and ``spec_in_ready`` stays low until
       reset.
     - A credit is taken only by a beat that gives a residual.
     - ``credits`` (many packets and extra beats in a long run)
   * - R15
     - high
     - The angle flag is set when beat 255 is accepted but applied three
       edges later at the bank select, so beats 253 to 255 of the first
       chirp read random contents. The P flag and a restart have the same
       fault.
     - Each beat samples both flags when it is accepted and carries them
       through the bank select, the power update and the write-back.
     - ``workload`` and ``first_chirps`` with random macro contents in
       the bench's models
   * - R16
     - high
     - Traffic accepted during an MBIST run completes chirps that set the
       flags again while the March test overwrites the macros.
     - ``spec_in_ready`` is held low in BIST mode, the run waits for the
       writes in flight, the flags stay clear until it ends, and beats are
       dropped until the next ``spec_in_first``.
     - ``mbist`` (traffic offered during the run)
   * - R17
     - high
     - Bypass chirps set the flags while the stores are not written, so
       after bypass random contents are used as coefficients and powers.
     - A bypass chirp neither reads nor writes the stores and sets no flag.
     - ``bypass`` (bypass from power-up for 12 chirps, then off)
   * - R18
     - high
     - The MBIST start request is a scanned ``tck`` flop. A last scan
       pattern that leaves it at 1 starts a run after scan mode is left by
       instruction.
     - Leaving scan mode at Update-IR also clears the start request and
       the copy of done.
     - ``scan``; ``make scan-exit-sim`` (all chains loaded with the
       request and the copy of done at 1, exit by BYPASS, no run after
       200 us in BIST mode)

Adaptation freeze ECO
---------------------

The freeze ECO's plan was read against the requirements and release 1.0's
design by reviewers who had no part in it, in two rounds. The first round
(R19 to R23) led to the rules for writes in flight, restart and the
configuration bit. The second round read the plan of ``doc/eco_freeze.rst``
against release 1.0's stitched netlist and chain description (R24 to R31).
The plan was fixed as each row gives before any RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R19
     - high
     - Angle count 1. An adapting chirp's beats 0 to 8, then a frozen
       chirp's first beat. If the broken chirp's writes were made in full,
       beat n would write word n in the cycle in which the frozen chirp
       reads it (R2's collision, on the power store with a 4-beat chirp).
     - Writes in flight follow release 1.0's rules whatever the new
       chirp's freeze: a complete chirp's writes are made, an early-ended
       chirp's pending writes are cancelled.
     - ``freeze`` run, case ``freeze_malformed`` (chirps of 1, 4, 9, 10 and 300 beats at angle count 1, each followed by a frozen chirp); same-word assertion in the bench's macro models
   * - R20
     - medium
     - Restart with freeze at angle count 2, then freeze off: the first
       complete adapting chirp at angle 0 writes zero coefficients and
       sets the flags. With freeze again, angle 0 still reads zeros.
     - The interface gives the outcome: at an angle, frozen chirps read
       zeros until one complete adapting chirp has run there with the P
       flag set, and an early-ended chirp counts for nothing.
     - ``freeze`` run, case ``freeze_restart`` (restart with freeze at angle count 2, then freeze and adaptation in turn)
   * - R21
     - medium
     - The timing round upsizes a driver on a new net, or legalization
       moves a start cell by a site. The placement comparison fails.
     - Start cells are locked during legalization and the stage fails if
       one moves. The timing round only inserts cells. Goals bound cells
       removed, moved and resized at 0, and ``frozen.except`` is empty.
     - ECO sign-off (``frozen``, ``goals``)
   * - R22
     - medium
     - Release 1.0's ECO routing clears every macro and port net (about
       4,600) before each route. A small ECO would report thousands of
       rerouted nets and reopen the macro read path and the slow-corner
       ``B_DIN`` hold.
     - Only the nets on the new cells' pins lose their wires, after an
       extraction in a session of its own. The stage fails if one of them
       is a macro or port net.
     - ECO sign-off (``goals`` on nets rerouted, ``slack``)
   * - R23
     - low
     - Release 1.0 documents bits 127:10 as ignored. A packet source that
       writes data there freezes chirps at random on 1.1.
     - The interface and integration notes mark bit 10 as changed from
       1.0 and require it to be 0 except to freeze.
     - ``freeze`` run, case ``freeze_midchirp`` (a packet with bit 10 set in mid-chirp); integration notes, changes from release 1.0
   * - R24
     - high
     - The release bench fills the unused configuration bits at random, so
       about half its packets set bit 10 on the patched RTL, and its model
       keeps adapting.
     - The ECO patch changes the bench and the model with the RTL. The
       bench sets bit 10 only on purpose, and the model has the freeze.
     - every bench run on the patched copy
   * - R25
     - high
     - Four new registers in the west column (shadow, active and two lane
       copies): 129 of the 140 scan cells within 150 um are on chain 4
       (257 cells). The nearest link of a 256-cell chain gives hops of 262
       to 337 um, and the nearest link of any chain takes chain 4 to 261.
     - No lane copy (R27). The two new registers go into the nearest link
       of a chain, at most one a chain, so the chains stay 256 to 258.
     - ``make chains-check`` on the ECO's chain description; ECO
       ``scan-sim``
   * - R26
     - high
     - ``6_final.odb`` is filled, so it has no free site for a new cell.
     - The ECO removes the fill before the edit and places it again at the
       finish stage, as release 1.0 does.
     - ECO sign-off (``placement``, ``frozen``, ``goals``)
   * - R27
     - medium
     - The lane copies rest on a long net to each lane that does not
       exist. Both lanes' ``update[1]`` registers sit within about 150 um
       of the sequencer and already share one D net.
     - One active freeze register in the sequencer, and one ``nor2b`` on
       the shared D net of the four ``update[1]`` registers.
     - ECO equivalence
   * - R28
     - medium
     - The active freeze would drive its mux, 13 flag gates, the power
       units' gate and a scan input (16 loads against the fan-out limit of
       8), and three select and scan enable nets that the plan named have 8
       loads already.
     - The flags are gated at the one gate input through which the active
       bypass reaches all 13 of them (one ``or2``). A new pin goes on a net
       of the same buffer tree with room.
     - ECO sign-off (``electrical``)
   * - R29
     - medium
     - The endpoint count leaves out the scan inputs of the flops after
       each new register, new shift paths of 15 to 25 um against a shift
       hold margin of +0.024 ns at fast.
     - The timing round watches the data and scan pins of every register
       on a rerouted net, the chain successors included.
     - ECO sign-off (``slack`` in shift mode)
   * - R30
     - medium
     - Equivalence after a functional change needs the patched RTL's
       netlist, which the plan did not build.
     - The patched copy is synthesized by release 1.0's synthesis script,
       and that netlist is the ECO configuration's ``files.synth``.
     - ECO sign-off (``equiv``)
   * - R31
     - low
     - Most reset nets on scan flops carry one load, a register's own tie.
       A new register on a neighbour's reset net could stay unreset.
     - The new registers' resets are nets of the reset tree that reaches
       the reference register, which has the core reset.
     - ECO ``gate-sim`` (reset run); ``scan-exit-sim-4state``

125 MHz speed grade
-------------------

The speed grade's plan was read against the requirements and release 1.1's
design by a reviewer who had no part in it (R32 to R35). The plan was fixed
as each row gives. The timing plan of ``doc/speed_grade.rst`` was then read
the same way, by another reviewer, before any RTL change (R36 onwards).

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R32
     - high
     - One more update stage for the ``g`` adder. Angle count 1, a 10-beat
       chirp and a new first beat: beat 0's coefficient write falls due one
       edge late. Cancelled, the next chirp reads the old word where the
       model holds the new one; kept, it lands on the edge at which the new
       beat 0 reads the same word. A 5-beat chirp does the same to the
       power store.
     - Every edge of the pipeline table stays: residual at 6, power writes
       at 5, coefficient writes at 10. The update is rebalanced inside
       edges 1 to 4 and 6 to 9, not made deeper.
     - ``malformed`` and ``freeze`` runs (chirps of 1, 4, 5, 9, 10 and
       300 beats) at both grades, with the same-word assertion at every
       macro
   * - R33
     - medium
     - The SDC bounds the resets and both crossings with 8.51 ns. The fast
       grade's limits allow 8.0 at most, and an 8.3 ns start request would
       reach the first synchronizer stage one ``clk_core`` edge late.
     - The bounds are 8.0 ns in the one SDC for both grades, and the
       integration notes give 8.0 ns.
     - ``sdc`` and ``slack`` checks of both configurations
   * - R34
     - medium
     - The outline is fixed. 4,971,601 um2 of core at 53.5%, less the
       macros, leaves 736,964 um2 of standard cells against 1.1's 717,025,
       about 300 scan flops. One more 170-bit update stage in both lanes
       gives 53.53%. A new placement also reorders the chains.
     - The plan states the standard-cell budget of the fixed outline for
       every change together, and the same chain count and scan ports,
       not the same chains.
     - ``make utilization`` and ``make chains-check`` on release 2.0's
       final layout
   * - R35
     - low
     - The gate-level testbench fixes 8.51 ns, and neither the bench list
       nor the power workload passes the period. The fast grade's MBIST
       run would measure 175.9 us instead of about 164 us, and its IR would
       come from 79 mW over 2.18 us instead of about 84 mW over 2.05 us.
     - Each grade's period reaches the bench runs, the power workload and
       the gate-level testbench.
     - the fast grade's bench, power and IR, and MBIST runs through the
       TAP, each printing the period it ran at
   * - R36
     - high
     - The ``g`` split adds the high half at the start of the normalizing
       shift. The carry from bit 16 to bit 32 takes 3.42 ns in release
       1.1's adder, and the shift and clamp stage has +2.95 ns at 8.0 ns,
       so ``ti_8`` and ``tq_8`` would miss by about 0.4 ns. (Run p04 placed
       that split: -1.34 ns at ``tq_8``.)
     - Carry select at edge 7: the high half is added for both carries in
       the same stage as the low half, and edge 7 registers both sums, so
       the next stage starts with a 16-bit multiplexer on the registered
       carry. The flop count is the same (50 bits a component).
     - placed timing at 8.0 ns on ``gi_*_7``, ``gq_*_7``, ``ti_8`` and
       ``tq_8``; every bench run at both grades; the split's arithmetic
       proved equal to the 33-bit sum
   * - R37
     - medium
     - The power update is left to repair, but its cause is placement.
       Lane 1's power macro (MX) has its ``A_DOUT`` pins on its top edge,
       and its capture bank sat below the macro, so the read path went
       round the macro twice (0.89 and 0.50 ns of wire). Lane 0's bank is
       on its pin side and has +0.076 ns.
     - The capture flops of all 14 macros are fixed at their ``A_DOUT``
       pins through global placement, so that the decode and smoothing
       logic is placed on the pin side.
     - placed timing at 8.0 ns on ``p_new_3``; slack check of the 125 MHz
       sign-off
   * - R38
     - low
     - The residual's final adder is spread too. Lane 0's edge 4
       carry-save registers lie over x 577 to 1,553 um and ``res_data``
       at x 1,601 to 1,709 um, and the -0.049 ns path carries about
       0.5 ns of repeated wire.
     - The residual stage is left to repair at 8.0 ns, and a placement
       region for each lane's edge 4 to 5 stage is the next step if it
       misses.
     - placed and routed timing at 8.0 ns on ``res_data``
   * - R39
     - medium
     - The 125 MHz configuration shares ``design.json``, whose first clock
       gives every bench run and the power workload ``+period_ns=8.51``,
       so its bench, gate-level runs and IR would all run at 117.5 MHz.
     - The 125 MHz configuration reads its own design description, made
       from ``design.json`` with ``clk_core`` at 8.0 ns.
     - the 125 MHz bench and power runs (``+period_ns=8.0`` in each run's
       command)
   * - R40
     - medium
     - ``make signoff`` still runs the freeze ECO, which patches a copy of
       sources that already carry the patch and compares against a
       database that is no longer release 1.0's.
     - The ECO's targets, patch and configuration leave main with the fold,
       and release 1.1 is rebuilt from its own commit.
     - ``make signoff`` on a clean checkout gives the verdicts of the two
       grades and nothing else
   * - R41
     - low
     - The hand-off set and the documents stay single-grade: one SDC and
       one set of Liberty views at 8.51 ns, and the MBIST run time of
       174 us in the integration notes.
     - The hand-off set gives SDC and timing views for each grade with
       read-back, and the specification, interface and integration notes
       give both grades.
     - ``make views`` and its read-back for both grades
