r03: first pass to GDS
======================

The stitched placement of r02, with the falling-edge TAP output flop moved
off the head of its chain (commit f87eafc), was taken through the clock
tree, global routing with timing repair, detailed routing, fill and the
GDS stream, all at 6 or 7 threads, and then through a full sign-off run.

An earlier tree on the r02 stitch had shown shift setup at -1.40 ns at
slow, on ``u_tap.tdo_q`` at the head of chain 7. There the flop took
``scan_in``'s half-period input delay and launched to its own falling
edge, which leaves no time at any speed. Between two rising flops it has
half a period on each side, and shift setup became +4.14 ns at global
route.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree and repair
     - 2 min 41 s
     - 254 hold buffers; macro clock pins 0.28 to 0.52 ns ahead of the mean
       register arrival at slow
   * - global route and repair
     - 6 min 39 s
     - no overflow (21.9% of the capacity used); 120 antenna diodes
   * - detailed route
     - 13 min 40 s
     - 187 violations after the first pass, 0 after the fourth; no antenna
       violation
   * - fill and GDS
     - 1 min 25 s
     - ``6_final.gds``

Timing at global route, slow corner, estimated parasitics::

    6_grt func: slow setup -0.428/-3.249 hold 0.091/0.000; fast setup 1.639/0.000 hold 0.048/0.000
    6_grt shift: slow setup 4.141/0.000 hold 0.055/0.000; fast setup 5.629/0.000 hold 0.048/0.000
    6_grt func: clk_core slow: port registers within 0.421 ns of the mean
    6_grt func: hold buffers: 500, 8239 um2, 1.22% of 676855 um2 of standard cells

The full sign-off run (``signoff run signoff/keitele_tlc.toml -D
layout=build/run03``) passed lock, design, size, equiv, antenna,
crossings, placement, grid, parasitics, corners, routing, bench, macros,
coverage, power, constrained, exceptions, sdc, ir, mutants, lvs, drc
(main and extra rules, 41 minutes) and goals. It failed these, each now a
row of ``signoff/pending``, and record, since no ``runs/signoff.csv`` has
been written yet::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.76916 ns, u_lane1.r_3[1]$_DFF_P_/Q to
          u_lane1.u_residual.sum_q_q[4]$_DFF_P_/D; 14 of 9146 endpoints miss, by 5.083 ns in all
    FAIL  slack  hold/func/slow_1p08V_125C: -0.16536 ns, u_output.g_store[4].entry_q[55]$_DFF_P_/Q
          to u_output.head_q[41]$_DFFE_PN0P_/SCD; 11 of 9128 endpoints miss
    FAIL  electrical  slew/func/slow_1p08V_125C: 65 pins over; worst u_power1.write_data[0]$_DFF_P_/D
          3.147 ns (at most 2.507)
    FAIL  electrical  slew/func/typ_1p20V_25C: 24 pins over; worst u_lane1.u_coef5.u_macro/B_ADDR[0]
          0.6586 ns (at most 0.476)
    FAIL  clocks  slew/func/typ_1p20V_25C: 221.66 ps (at most 150), u_power1.p_new_3[13]$_DFF_P_/CLK;
          18 of 3842 pins over
    FAIL  rtl  registers: 238 of 4147 registers' next states differ from the RTL
    FAIL  gatesim  final/test=scan: write of word 175 without a port A read of that word 9 cycles earlier
    FAIL  structure  latch: 8 latches not listed under [[allow]] what = "latch"

The static drop in the workload window was 6.90 mV (0.64%) on VDD and
7.16 mV (0.66%) on VSS, fed at the five taps per rail, against the
specification's 1.6%.

Diagnosis and next steps, by cause:

* The setup miss is the one seen at placement in r02. ``u_lane1.r_3``
  feeds seven Booth rows through chains of ``sg13g2_buf_1``. Timing repair
  at global route brought the stage to -0.43 ns with estimated wires, and
  extraction made it worse, not better. The ECO stage is the place to
  resize that fan-out tree.
* The hold misses are scan paths inside the output FIFO, where the stored
  entries sit next to the head register. Shift-hold repair ran only in
  shift mode with estimated wires.
* The slew misses on the SRAM address pins are against the macros' own
  input limits at typ and fast (0.476 and 0.38 ns), which the flow's
  repair did not see because it loads the slow and fast corners only.
* The lockup latches were not yet listed under ``[[allow]]``; they are now.
* The register match fails because synthesis merged equal registers that
  the RTL keeps apart (452 RTL registers without a partner), while the
  synthesized and final netlists are proved equal.
* The scan run of the testbench shifts the stitched chains on the final
  netlist, which writes arbitrary words into the macros, and the bench's
  macro models treat those as function writes. The check is meant for
  function only.

Worst slack by mode and corner in the sign-off run, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func, capture, bist, jtag
     - -0.769
     - +1.436
     - +1.916
     - -0.165
     - -0.114
     - -0.114
   * - shift
     - +4.566
     - +5.426
     - +5.906
     - -0.165
     - -0.114
     - -0.114
