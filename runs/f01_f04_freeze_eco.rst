f01 to f04: the freeze ECO on release 1.0's final database
==========================================================

The freeze ECO (doc/eco_freeze.rst) was built and judged on release 1.0's
final database as rebuilt in run r18: ``make final THREADS=8`` on commit
28d3fe5 into an empty build folder, without the sign-off command. Runs f01
to f04 were made stage by stage in that folder. They are trials, not the
clean run that signs release 1.1 off.

f01: edit and route on a copy of the first ECO round's database
---------------------------------------------------------------

The edit script ran on a copy of r18's ``6_eco.odb``, with its extraction,
to try the edit and the incremental route before the final database
existed. Four starts stopped on the script itself and were mended: an
unknown ``-corner`` flag of ``report_worst_slack``, the port's hold delay
cell ahead of the ``spec_in_data[10]`` buffer, the clock tree's dummy
loads (buffers with no output net), and the escaped brackets of bus bits
in instance names. The fifth added 6 cells, rerouted the 19 nets on their
pins in 3 min 6 s, and ended with no violation::

    eco: flags gated at _77832_/A
    eco: 1 update[1] D nets gated
    eco: u_aligner.shadow_freeze$_DFFE_PN0P_ into chain 4 after u_aligner.shadow_angle_count\[0\]$_DFFE_PN0P_, 0.0 um longer
    eco: u_sequencer.active_freeze$_DFFE_PN0P_ into chain 6 after u_aligner.credits_q\[1\]$_DFF_PN0_, 202.4 um longer
    eco: 6 cells added, 19 nets on their pins routed again
    [INFO DRT-0199]   Number of violations = 0.

The chain check passed on its description: 16 chains of 256 to 258 cells,
longest hop 136.4 um, 8 lockup latches.

f02: the first ``make eco-freeze``
----------------------------------

The start extraction, the edit and the extraction of the edit ran as in
f01. The timing round found the one pin that the plan expected, the scan
input of the active freeze register, fed from ``u_aligner.credits_q[1]``
about 100 um away::

    flow  u_sequencer.active_freeze$_DFFE_PN0P_/SCD  fast  -0.017618  slow  0.061450

It then stopped, because ``insert_buffer`` adds a number to the name that
it is given. The round now finds the new cell by its name's prefix. Its
fast-corner target was also lowered from 0.040 to 0.030 ns, since three
existing scan and shadow registers on a rerouted reset net read +0.033 to
+0.050 ns in shift mode and would have taken delay cells without need.
Release 1.0's worst hold at fast is +0.024 ns.

f03: the complete ECO and its first sign-off
--------------------------------------------

``make eco-freeze THREADS=8``: the timing round delayed the one scan input
(1 cell, 2 nets), and the finishing stage filled and streamed the layout.
The ECO took 3 min 50 s for the edit and route, 3 min 25 s for the timing
round, 1 min for fill and GDS, and 28 s for each extraction.

The sign-off command, with the function group left out because the patch
then held only the RTL, passed 21 checks. ``frozen`` passed all five items
and the goals on the change held::

    PASS  frozen       5 of 5 items passed, 167 s
    pass cells_added: 7 (at most 40)
    pass cells_removed: 0 (at most 0)
    pass cells_moved: 0 (at most 0)
    pass cells_resized: 0 (at most 0)
    pass nets_rerouted: 62 (at most 100)

``power`` and ``ir`` failed because release 1.0's bench, run on the
patched netlist, sets bit 10 at random and expected adaptation::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL (20 errors), after: 28563.815 ns ERROR chirp 13 pair 0 angle 1 ...

This is R24 of the design review: the patch now carries the bench and
model change with the RTL. ``record`` failed since ``runs/signoff.csv``
had no row for the ECO's configuration.

Slack in ns, r17 (release 1.0) against f03 (the ECO), from the sign-off
command on the extracted layouts:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup r17
     - setup f03
     - hold r17
     - hold f03
   * - func, capture, bist, jtag, slow
     - +0.162
     - +0.162
     - +0.100 (capture +0.113)
     - +0.100 (capture +0.113)
   * - func, capture, bist, jtag, typ
     - +1.525
     - +1.525
     - +0.052 (capture +0.078)
     - +0.052 (capture +0.078)
   * - func, capture, bist, jtag, fast
     - +1.962
     - +1.962
     - +0.024
     - +0.024
   * - shift, slow, typ, fast
     - +4.737, +5.515, +5.952
     - +4.738, +5.515, +5.952
     - +0.113, +0.078, +0.024
     - +0.113, +0.078, +0.024

The figures agree within 1 ps (shift setup at slow reads +4.7376 ns
against r17's +4.737). No worst path moved: the change lies in the west
column, away from
the lane 1 update and residual paths that set the setup figures and the
macro input that sets hold at slow.

f04: the ECO's full sign-off
----------------------------

With the bench and model in the patch (commit c8c79d9), the ECO's bench
passed on the patched copy (16 of 16 items). The patched copy's synthesis
ran again and gave the same netlist byte for byte, so the layout of f03
stood. ``signoff run signoff/keitele_tlc_freeze.toml -D
layout=build/keitele_tlc_freeze -j 8 --record`` then passed every check::

    PASS  frozen       5 of 5 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  coverage     3 of 3 items passed, 1615 s
    PASS  gatesim      24 of 24 items passed, 1711 s
    PASS  ir           2 of 2 items passed, 1788 s
    PASS  mutants      2 of 2 items passed, 1850 s
    PASS  drc          3 of 3 items passed, 2370 s
    SIGNOFF PASS keitele_tlc-freeze: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are the ECO configuration's rows of ``runs/signoff.csv``
(commit 1699bf9, written by a shorter ``--record`` run on the same layout
that gave the same values). Static drop in the workload window was 0.69%
on VDD and 0.68% on VSS at 79.17 mW. Mutants: 28 of 30, and 19 of 20 in
control logic, with release 1.0's three survivors. Coverage: 531 of 531
lines and 241 of 241 branches.

The project checks were run on f04's final netlist and layout, as
``make eco-signoff`` runs them. All passed but the scan-shift drop check,
which stopped at once::

    ir shift: FAIL, build/keitele_tlc_freeze/6_final_slow.spef not found

Release 1.0's ``make signoff`` writes that copy of the extraction in its
stage reports, which the ECO's sign-off did not run. Commit 43f0615 makes
``eco-signoff`` time the ECO's final layout in func and shift first, and
the check then passed: 0.32% on VDD and 0.25% on VSS. The clean run r19
was started again from that commit. The other checks: the chain check
(16 chains of 256 to 258 cells, longest hop 136.4 um, 8 lockup latches),
scan shift 16 of 16 chains, scan exit 8 of 8 and ``trst_n`` in mid-shift 9
of 9 in both simulators, control outputs known after reset, MBIST through
the TAP with and without the injected fault, hold cells 1.72% and
utilization 53.10% at 1.602:1.

The release run on f04's folder, ``signoff run
signoff/keitele_tlc_freeze.toml -D layout=build/keitele_tlc_freeze -j 6
--release``, gave SIGNOFF PASS in about 30 minutes (32 passed; rebuilt
and levels not applicable), with the record check 19 of 19 against the
ECO's rows and the six planted faults caught::

    PASS  faults       6 of 6 items passed, 372 s
    cut_scan_chain         printed '15 passed, 1 failed'
    stuck_mbist_compare    printed 'fail bits 00000000000000, expected 00001000000000'
    missing_lockup_latch   printed 'with 0 lockup latches'
    long_scan_hop          printed 'FAIL: chain 9: hop of'
    shrunk_outline         printed 'utilization: FAIL utilization'
    hold_cells_over_limit  printed 'hold share: FAIL'
    SIGNOFF PASS keitele_tlc-freeze: 32 passed; not applicable: rebuilt, levels
