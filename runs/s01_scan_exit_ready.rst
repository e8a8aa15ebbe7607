s01: spec_in_ready after each scan exit, and the locked bench before and after the mends
==========================================================================================

Release 2.2 reset the ``clk_core`` domain on leaving scan mode only when
the cleared mode bit had crossed the two-flop synchronizer ``u_sync_scan``,
because ``u_reset_core`` took its test mode from the synchronized bit
``scan_core``. Until then the input aligner kept ``spec_in_ready`` as scan
mode had left it, so a beat offered at once after the exit was accepted and
then cleared by the reset. Its ``tdo`` flop had no reset, so after
``trst_n`` with ``tck`` held low ``tdo`` showed the flop's last value.

The mends are in commit 03cc4ba: ``u_reset_core``'s test mode is
``scan_core & mode_scan``, so it starts with the synchronized bit and ends
with the TAP's own mode register, and ``trst_n`` clears the ``tdo`` flop.

Exit timing on the RTL
----------------------

``runs/s01/exit_ready_tb.sv``, built by ``runs/s01/run.sh`` with Verilator
and the bench's macro models, leaves scan mode in each of the three ways
at 8.51 ns and ``tck`` at 50 ns, and prints ``spec_in_ready`` in the
``clk_core`` cycles after the event, cycle 1 being the one in which the
event falls, each sampled 1 ns before the edge that ends it. Before each
exit the block spends ten cycles in scan mode with ``scan_en`` low, with
``spec_in_ready`` high. It was run on the RTL of ad6fa3e (release 2.2) and
of 03cc4ba; the output is ``runs/s01/exit_ready.txt``:

.. list-table::
   :header-rows: 1

   * - exit, counted from
     - ad6fa3e, cycles 1 to 6
     - 03cc4ba, cycles 1 to 6
   * - instruction (BYPASS), the ``tck`` edge that leaves Update-IR
     - 1 1 0 0 0 1
     - 0 0 0 1 1 1
   * - Test-Logic-Reset, the ``tck`` edge after the one that enters it,
       where the mode register clears
     - 1 1 0 0 0 1
     - 0 0 0 1 1 1
   * - ``trst_n``, its fall
     - 0 0 0 1 1 1
     - 0 0 0 1 1 1

With the mend every exit holds ``spec_in_ready`` low in the first three
cycles and raises it at the third ``clk_core`` edge, once the core reset
has released at the second. Before it, the instruction and
Test-Logic-Reset exits left the input open for two cycles and closed it
only when the cleared bit had crossed. The ``trst_n`` exit was already
right, because ``trst_n`` clears ``u_sync_scan`` at once.

Locked bench before and after
-----------------------------

The locked bench of this release adds two checks: in the ``scan`` and
``tap`` runs ``spec_in_ready`` must be low at the first two ``clk_core``
edges after the Update-IR that leaves scan mode, and in the ``tap`` run
``tdo`` must stay low after ``trst_n`` with ``tck`` held low.
``signoff run signoff/keitele_tlc.toml --only bench`` on the RTL of
ad6fa3e with that bench failed both runs
(``runs/s01/bench_before_after.txt``):

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 402 s
   106870.000 ns ERROR spec_in_ready high at clk_core edge 1 after the Update-IR that leaves scan mode
   106890.000 ns ERROR spec_in_ready high at clk_core edge 2 after the Update-IR that leaves scan mode
   121337.875 ns ERROR tdo changed away from a falling tck edge
   121377.875 ns ERROR tdo high after trst_n with tck held low
   121382.875 ns ERROR tdo high in tap state TEST_LOGIC_RESET
   34222.965 ns ERROR spec_in_ready high at clk_core edge 1 after the Update-IR that leaves scan mode
   34231.475 ns ERROR spec_in_ready high at clk_core edge 2 after the Update-IR that leaves scan mode

The first five lines are the ``tap`` run at 20 ns, the last two the
``scan`` run. On the RTL of 03cc4ba the same command passed, ``bench 16
of 16 items passed, 421 s``, with ``BENCH PASS`` in both runs. The
release 2.2 comment in ``rtl/tlc_tap.sv`` had blamed Verilator 5.046 for
skipping the TAP's ``trst_n`` resets once the ``tdo`` flop had one; with
the reset in, the ``tap`` run passes in that Verilator, so nothing in the
bench had to change.
