t01 and r20: release 2.0's layout
=================================

t01: trial of the reviewed plan
-------------------------------

``make final THREADS=8 BUILD=build/t01`` on a clean clone of commit 02dd51d
(the plan as reviewed, run p05's sources and flow) into an empty build
folder. Both sign-off configurations were then run on its layout with
``--record`` from commit f2bb616, whose flow inputs equal 02dd51d's:
``signoff run signoff/keitele_tlc.toml -D layout=build/t01 -j 7 --record``
and the same for ``signoff/keitele_tlc_125.toml``, side by side.

.. list-table:: Wall time by stage
   :header-rows: 1

   * - stage
     - t01
   * - synthesis
     - 43 s
   * - floorplan, scan, power grid
     - 7 s
   * - placement, stitching
     - 2:47, 1:07
   * - clock tree and repair
     - 5:47
   * - global route and repair
     - 9:24
   * - detailed route
     - 14:49
   * - ECO 1 (extraction, round)
     - 0:30, 15:30
   * - ECO 2 (extraction, round)
     - 0:36, 3:47
   * - fill and GDS
     - 1:00
   * - sign-off, both grades side by side
     - 2,726 s (117.5 MHz), 3,308 s (125 MHz)

Both gave SIGNOFF PASS: ``keitele_tlc: 29 passed`` and ``keitele_tlc_125:
29 passed``, with frozen, rebuilt, levels, faults and record not
applicable in a recording run. ``runs/signoff.csv`` holds the figures
(commit 5d13101).

.. list-table:: Worst slack (ns), extracted layout
   :header-rows: 1

   * - check
     - release 1.1 (r19) at 8.51 ns
     - t01 at 8.51 ns
     - t01 at 8.0 ns
   * - setup, slow, func, capture, bist, jtag
     - +0.162
     - +0.674
     - +0.304
   * - setup, typ
     - +1.525
     - +1.464
     - +1.254
   * - setup, fast
     - +1.962
     - +1.917
     - +1.707
   * - setup, slow, shift
     - +4.738
     - +4.664
     - +4.664
   * - hold, fast (func, bist, jtag; capture and shift)
     - +0.024
     - +0.055, +0.066
     - +0.055, +0.066
   * - hold, typ (func; capture and shift)
     - +0.052, +0.078
     - +0.105, +0.124
     - +0.105, +0.124
   * - hold, slow (func; capture and shift)
     - +0.100, +0.113
     - +0.178, +0.178
     - +0.178, +0.178

.. list-table:: Path classes at 8.0 ns, slow, func (bist gives the same)
   :header-rows: 1

   * - class
     - r19
     - t01
   * - ``g`` adder (edge 7 registers, ``ti_8``/``tq_8``)
     - -0.348 (``gi_7``)
     - +2.115 (``gi_low_7``), +1.329 (``ti_8``)
   * - power update (``p_new_3``)
     - -0.176
     - +0.304, the worst path of the block
   * - coefficient read (``rd_data``)
     - -0.106
     - +0.733
   * - residual (``res_data``)
     - -0.049
     - +0.363
   * - ``res_out_ready`` to ``head_q``
     - +0.283
     - +0.475
   * - residual outputs
     - +1.29
     - +1.49
   * - MBIST compare (``fail``)
     - +3.10
     - +2.95
   * - spectrum input to ``angle_flags_q``
     - above +0.6
     - +0.869

The class figures come from ``openroad`` on t01's ``6_final.odb`` with its
extraction at ``CORE_PERIOD_NS=8.0``, the same reading as for r19.

Other figures (sign-off on t01): 717,653 um2 of standard cells against
the budget of 736,964 um2, utilization 53.11%, 50,600 placed cells, 45,516
at synthesis. Clock insertion at slow 2.729 ns (r19: 2.944 ns), skew
0.668 ns (r19: 0.654 ns), clock-pin slew at typical 136.9 ps (r19: 113.7
ps). The clock tree stage measured the mean register arrival at 2.866 ns
and the macro clock pins at 2.134 to 2.227 ns (r19's release 1.0 tree:
3.167 ns, 2.644 to 2.832 ns). Power 79.28 mW at 8.51 ns and 84.31 mW at 8.0
ns, IR drop in the workload window 0.68% (7.35 mV) and 0.72% (7.81 mV).
Project checks on t01, run by hand: ``make pins-check`` PASS (241 of 241
ports equal to release 1.1), ``make hold-share`` PASS (506 cells, all
marked by hold repair, 1.15%), ``make utilization`` PASS, ``make
chains-check`` PASS (16 chains of 260 to 261 cells, longest hop 141.8 um,
10 lockup latches).

Not run on t01: the hand-off views, the gate-level and scan checks at
each grade, the scan-shift IR check, and the release runs (``--release``),
which were started and then stopped for the landing time.

r20: the first clean ``make signoff``
-------------------------------------

``make signoff THREADS=8`` on a clean clone of commit e22db19 into an empty
build folder stopped after 93 s at the power grid stage::

    Error: pdn.tcl, 41 signoff/keitele_tlc.toml: no sources for VDD

The supply taps had moved into ``signoff/keitele_tlc.shared.toml`` with the
two-grade configurations, and ``flow/scripts/pdn.tcl`` still read the
117.5 MHz file. Commit b99f776 reads the shared part. The trial t01 was
built before that move and is not affected. No clean run of release 2.0
has been made since.

Icarus and the locked macro model
---------------------------------

The gate-level and scan checks that run in Icarus (``gate-sim``,
``mbist-gate-sim``, ``scan-sim`` and the two 4-state runs) failed to build
on the folded sources: the bench's macro model of release 1.1 has a
same-word check with unpacked structs and queues that Icarus 13 does not
build. Icarus runs now take release 1.0's model of the macro core
(``tests/models/tlc_sram_2p_icarus.sv``), which lacks only that check. The
Verilator runs and every sign-off bench run keep the locked model.
