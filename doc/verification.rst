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
flag an operation around a ``BIST_EN`` change, and inject a stuck bit in
the instance whose path contains the text given by ``+mbist_fault``.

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
       unknown opcode, ``tdo`` edges, ``trst_n`` in Shift-DR, the MBIST wait
       against a running input, with both clocks at 20 ns
   * - ``mbist``
     - a run with a stuck-at-0 bit in every macro that only background 1
       finds, then a clean run without reset, BIST mode in mid-chirp with
       traffic offered, function before and after, status reads around a
       start, ``rst_core_n`` during a run
   * - ``mbist_fault``
     - one macro fault, only its status bit set, ``rst_core_n`` before a
       status read
   * - ``scan``
     - SCAN through the TAP, exit by BYPASS and by ``trst_n``, traffic after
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

The figures below come from ``signoff run --only
lock,design,bench,coverage,mutants`` on commit 70d6c39.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - runs passing
     - 12 of 12, about 3 s of simulation together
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

The project's own scripts run on netlists: a scan shift through all 16
chains with scan mode entered through the TAP (``make scan-sim``), a
four-state simulation in Icarus in which no control output is unknown
after reset (``make gate-sim``), and MBIST through the TAP, passing and
then failing with the right macro flagged (``make mbist-gate-sim``).

Known gaps
----------

* The hold-off of ``rst_core_n`` in scan mode is seen only in the
  gate-level scan simulations, because the RTL has no chains.
* X checks cannot fail in Verilator's two-state simulation. The four-state
  check runs in Icarus on the synthesized netlist.
* ``LANES`` = 1 is specified but not built, so it is not simulated.
* The MBIST wait before ``BIST_EN`` matters only when ``tck`` is close to
  the ``clk_core`` period, so one run uses 20 ns for both clocks.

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
     - utilization target moved to 50%
     - ``FAIL utilization 51.50% outside 44.0 to 50.0%``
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
     - one scan input moved to skip a cell
     - ``15 passed, 1 failed``
   * - scan exit simulation
     - handshake reset of the start request tied inactive
     - ``done reads 1 after 200.6 us``
   * - trst_n in mid-shift
     - the core reset bypass kept on
     - 258 residual beats for 256, all wrong
   * - four-state simulation
     - reset removed from the FIFO indexes and ``res_out_valid``
     - 211 errors
   * - gate-level MBIST
     - TAP description with two status bits swapped
     - ``fail bits ...1000000000, expected ...0100000000``
   * - TAP description writer
     - MBIST_RUN opcode changed in a copy of the interface document
     - ``opcode 0110 in the interface document, 0100 in the package``
