p01 to p05: the 125 MHz grade at placement
==========================================

These runs judged the 125 MHz plan (doc/speed_grade.rst) at placement,
before any routing. Each is ``make reports`` or ``make cts`` at
``THREADS=4`` into its own build folder, with the SDC at 8.0 ns
(``CORE_PERIOD_NS=8.0``). Placed timing has ideal clocks and no repair
beyond slew and capacitance. Release 1.1's final layout (run r19) timed at
8.0 ns with its own extraction gave the classes that the plan starts from.

Release 1.1 at 8.0 ns
---------------------

Read with ``openroad`` on r19's ``6_final.odb`` and its extraction, slow
corner, mode func. Bist and jtag give the same endpoints. In bist mode the
worst MBIST compare path (into ``u_power1.u_collar.fail``) has +3.10 ns.

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack (ns)
     - endpoints below +0.6 ns
   * - ``u_lane1.u_update.gi_7``
     - -0.348
     - 3
   * - ``u_power1.p_new_3``
     - -0.176
     - 8
   * - ``u_lane1.u_coef5.rd_data``
     - -0.106
     - 32
   * - ``u_lane0.res_data``
     - -0.049
     - 31
   * - ``u_lane1.res_data``
     - +0.017
     - 31
   * - ``u_output.head_q`` (from ``res_out_ready``)
     - +0.283
     - 52
   * - residual outputs
     - +1.29
     - none

The ``g`` path is a carry chain of 53 cells from ``carry_i_6[3]`` into
``gi_7[32]``::

   2.934    2.934   clock network delay (propagated)
   0.390    3.324 v u_lane1.u_update.carry_i_6[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...
   0.511   10.339 ^ _77352_/X (sg13g2_xor2_1)
   0.278   10.617 ^ place16816/X (sg13g2_buf_8)
           -0.348   slack (VIOLATED)

The coefficient read has three repeaters between the macro and its capture
flop (0.65 ns), and its macro clock arrives at 2.490 ns late against the
capture flop's 2.601 ns early, 0.11 ns of lead under OCV.

p01: folded sources at 8.0 ns
-----------------------------

Commit 5c24766 (release 1.1's sources, one SDC). Synthesis gave 45,087
cells, placement 662,548 um2 of cells. Placed, with ideal clocks: WNS -0.17
ns, TNS -0.64 ns, worst at ``u_lane1.u_coef5.rd_data`` and
``u_lane1.u_update.gq_7``. The repair after the clock tree took WNS from
-0.389 to +0.166 ns on the placement estimate, with 511 hold buffers, and
705,829 um2 of cells. The run was carried on through global route and then
stopped, since the plan's changes were ready; its detailed route was not
made.

ABC's critical path was read by running its mapping script by hand on the
network that synthesis handed it: 73.3 ns after mapping in its wire-load
model, 13.8 ns after its own buffering. A required time of 4.5 or 6.0 ns
(``map -D``) gave the same netlist, since ABC drops a target that it
cannot meet.

p02: adders kept apart until mapping
------------------------------------

The ten prefix adders of the residual, the ``g`` sums and the smoothing
were marked ``keep_hierarchy`` before synthesis and flattened after ABC.
Synthesis gave 2,494,048 um2 (macros included, -11,287 against p01).
Placed: WNS -0.78 ns at ``u_power1.p_new_3[31]``, TNS -4.87 ns. The adders
kept their depth, but the decode and carry-save logic around the smoothing
adder, now mapped apart from it, became the carry chain. Keeping all
sixteen adders added 39,690 um2 at synthesis. Not pursued.

p03: carry-select adders in one stage
-------------------------------------

``tlc_prefix_adder`` written as 8-bit blocks with both sums and a carry
multiplexer. Synthesis +5,257 um2. Placed: WNS -0.19 ns at
``u_power1.p_new_3[29]``, whose path still crossed about 20 gates (4.6 ns)
in the adder. Not pursued.

p04: ``g`` split with the high half after edge 7
------------------------------------------------

Edge 7 registered the low 17 bits of ``g``, their carry and the high
carry-save pair, and the high half was added ahead of the shift. With the
coefficient capture flops moved to their pins after global placement.
Placed: WNS -1.34 ns at ``u_lane1.u_update.tq_8[7]``, TNS -64.87 ns, as
review row R36 had found. The RTL passed every bench run at 8.51 ns (16 of
16 items, 461 s). Not pursued.

p05: carry select at edge 7, capture flops fixed at their pins
--------------------------------------------------------------

The plan as reviewed (commit 02dd51d): both high sums registered at edge 7,
the capture flops of all 14 macros fixed beside their ``A_DOUT`` pins
through global placement. Synthesis 2,508,480 um2 (+3,145 against p01).
Placed: WNS -0.21 ns, TNS -2.87 ns.

.. list-table:: Endpoint groups below +0.3 ns, placed, slow corner
   :header-rows: 1

   * - group
     - p01
     - p05
   * - ``u_lane1.u_coef5.rd_data``
     - -0.166 (12)
     - above +0.3
   * - ``u_lane1.u_update.gq_7`` and ``gi_7``
     - -0.125 (3), +0.075 (3)
     - above +0.3
   * - ``u_lane0.u_coef5.rd_data``
     - -0.073 (14)
     - above +0.3
   * - ``u_lane1.res_data``
     - above +0.3
     - -0.207 (27)
   * - ``u_sequencer.angle_flags_q`` (from ``spec_in_valid``)
     - above +0.3
     - -0.166 (12)
   * - ``u_lane0.write_enable``
     - above +0.3
     - +0.010 (5)
   * - ``u_output.head_q``
     - +0.280 (1)
     - +0.027 (39)

The residual path of lane 1 is the 34-bit carry chain of 20 ``nand3``
cells and the saturation select, with cells not yet sized. The sequencer's
path is an input port at 3.2 ns through unsized two-input gates. Both are
left to repair, and the routed trial decides.
