r07 and r08: a targeted ECO round on run r06
============================================

Runs r07 and r08 start from r06's ``6_eco.odb`` and add a second ECO stage
(``flow/scripts/eco_targets.tcl``). The first round repairs on estimated
parasitics, which gave lane 1's power update about 0.5 ns more slack than
the extraction did, so its long nets were never buffered. The second round
reads every miss on the extracted parasitics and places each fix by hand:

.. list-table::
   :header-rows: 1

   * - miss in r06
     - fix in r07
     - cells
   * - setup, -0.395 ns at slow, lane 1's power update
     - ``sg13g2_buf_8`` after every non-register driver that takes more
       than 0.3 ns on a failing path, beside the driver
     - 4
   * - slew on SRAM inputs at slow, 0.715 ns against 0.595
     - ``sg13g2_buf_8`` at every SRAM input pin over 0.55 ns
     - 13
   * - load on macro outputs, 64.21 fF against 64
     - ``sg13g2_buf_2`` at every macro output that drives more than 60 fF
     - 3
   * - hold in shift at fast, -0.031 ns on the MBIST fail bits into the TAP
     - ``sg13g2_dlygate4sd3_1`` at every crossing endpoint with less than
       0.03 ns of shift-mode hold slack
     - 10

Only the new cells were legalized, and the 1,438 nets that touch them were
routed again, with no violation and no antenna violation, in 6 min 30 s.
The flow's own extraction after the round gave setup +0.110 ns and hold
+0.01 ns at slow in mode flow::

    u_power1.p_new_3[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.956   10.847    0.110 (MET)

In r07 the round started the incremental global route after its edits,
and seven of the hold cells' output nets got no guides and no wires. The
sign-off run on r07 then passed slack (99 of 99 items) and electrical,
but failed routing and parasitics on those seven nets::

    FAIL  routing      fail opens: 7 of 50711 signal nets open: net23781
          (u_tap.data_shift_q[4]$_DFFE_PP_/D on Metal1 ... does not reach eco_hold_2923782/X), ...

It was stopped before DRC. In r08 the incremental global route starts
ahead of the edits, as in the flow's documented ECO sequence, and every
signal net of the database has a wire.

A first version of the round found the macro outputs by the timer's own
capacitance check, which saw none of them over 64 fF, while sign-off's
extraction had one at 64.21 fF. The 60 fF threshold covers that difference.

The ECO stage's rerouting code moved into ``flow/scripts/eco_route.tcl``,
shared by both rounds (commit 2d64c3e). The first round of r07 and r08 is
r06's database, made before that move.

Sign-off of r08
---------------

``signoff run signoff/keitele_tlc.toml -D layout=build/r08 --record`` on
commit 2d64c3e, with ``signoff/pending`` empty, ended in a pass and wrote
``runs/signoff.csv``. DRC took about 40 minutes::

    PASS  electrical   46 of 46 items passed, 247 s
    PASS  slack        99 of 99 items passed, 248 s
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed, 647 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS keitele_tlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r06
     - r08
   * - setup, slow (func, capture, bist, jtag)
     - -0.395 ns, 7 endpoints
     - +0.107 ns
   * - hold, worst over modes and corners
     - -0.031 ns, shift at fast
     - +0.008 ns, func at fast
   * - slew misses at slow
     - 8 SRAM input pins
     - none
   * - capacitance misses at slow
     - 1 macro output, 64.21 fF
     - none
   * - standard-cell area after routing
     - 711,395 um2
     - 711,992 um2
   * - utilization
     - 53.20%
     - 53.21%
   * - power, workload at slow
     - 80.2 mW
     - 80.2 mW
   * - static IR drop, workload window
     - 0.69% (VSS)
     - 0.69% (VSS), 0.64% (VDD)
   * - hold buffers
     - 1.46%
     - 1.48%

The project's own checks on r08: the chain check passes (16 chains of 256
and 257 cells, longest hop 140.6 um, 8 lockup latches), the five
gate-level runs pass on ``6_final.v``, hold-buffer share 1.48%, IR drop
at shift activity 0.29% on each rail (36.0 mW), aspect ratio 1.603:1, and
utilization fails that check's 53.0% bound by 0.21 points. The hand-off
views were written from r08, each corner's Liberty in a session of its
own.

The r08 layout was made stage by stage with the committed scripts: run
r06's stages, then ``eco_targets.tcl`` and ``finish.tcl`` run by hand on
a copy of r06's ``6_eco.odb``. ``make final`` now runs the same sequence,
but has not been run in one piece on this commit.
