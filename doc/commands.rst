Commands
========

The block is built and checked by the targets of the project's Makefile
and signed off by the ``signoff`` command. Stages are redone when the
content of their inputs changes. Results are written to ``build/``, or to
the folder given as ``BUILD=``.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make ci``
     - the test command, in two streams side by side: the testbench,
       coverage and mutants through ``signoff`` at 8 threads, and at 7
       threads the strict antenna check on its bad input, the 125 MHz
       grade's bench, then synthesis, floorplan, scan
       replacement, power grid, placement, placed timing, the floorplan
       check, chain stitching, the chain check and ``signoff run --early``
       of both grades
   * - ``make``
     - synthesis to placement, placed timing, the layout picture and the
       floorplan check
   * - ``make final``
     - clock tree, global and detailed routing, both ECO rounds, decap and
       fill cells, and the GDS
   * - ``make views``
     - the hand-off set from the final layout, then its read-back. GDS,
       LEF, netlist and SPEF are written once. Each grade gets Liberty of
       every mode and corner, each in a session of its own, SDC and timing
       summaries, named ``keitele_tlc_*`` at 117.5 MHz and
       ``keitele_tlc_125_*`` at 125 MHz.
   * - ``make views-check``
     - the read-back of the hand-off set alone
   * - ``make signoff THREADS=8``
     - the layout to the GDS and its hand-off set, then the ``signoff``
       runs of both grades side by side on it
       (``build/keitele_tlc/logs/signoff_<configuration>.log``) with the
       strict antenna check on the GDS beside them
       (``build/keitele_tlc/logs/antenna_strict.log``), then every other
       project check, those that depend on the clk_core period once at each
       grade. It fails at the end if any of them failed.
   * - ``make grade-designs``
     - writes the 125 MHz grade's design file
       ``build/grades/keitele_tlc_125/design.json``, a generated copy of
       ``design.json`` with the period of the modes of
       ``signoff/keitele_tlc_125.toml``, and checks ``design.json`` against
       ``signoff/keitele_tlc.toml``. ``make bench-125`` and ``make signoff``
       run it first.
   * - ``make bench-125``
     - lock, design and bench checks of ``signoff/keitele_tlc_125.toml``,
       the bench at 8.0 ns
   * - ``signoff run signoff/keitele_tlc.toml -D layout=build/keitele_tlc
       -j 8 --release``
     - the release run on a finished build folder: every check with the
       release bars, nothing pending, and the planted faults. The layout is
       named from the project's root, since each fault is planted in a copy
       of the project.
   * - ``signoff run signoff/keitele_tlc.toml -j 7 --release --out
       build/release/keitele_tlc``, and the same for ``keitele_tlc_125``
     - the release runs of the two grades, side by side on the build folder
       of ``make signoff``
   * - ``make supply-taps``
     - copies the supply taps that the power grid stage derives into
       ``signoff/keitele_tlc.shared.toml``, the part that both grades'
       configurations include
   * - ``make rc-compare``
     - estimated against extracted slack on the 50 worst paths, before and
       after the fitted wire values
   * - ``make stitch``
     - chain stitching by location, and the chain description
   * - ``make chains-check``
     - the chain check (count, lengths, hops, lockup latches, chain ends)
   * - ``make scan-sim``
     - scan shift through every chain, scan mode entered through the TAP
       (``SCAN_NETLIST``, default the stitched netlist)
   * - ``make scan-exit-sim``
     - chains loaded with ones, scan mode left by BYPASS, no MBIST run by
       itself (clk_core at ``CORE_PERIOD_NS_CHECK``, 8.51 ns unless set, as
       in the next four rows)
   * - ``make trst-shift-sim``
     - ``trst_n`` in mid-shift, then a chirp whose residuals equal the
       signal
   * - ``make scan-exit-sim-4state``, ``make trst-shift-sim-4state``
     - the same two runs in four-state simulation (Icarus), failing on an
       unknown macro enable or output
   * - ``make gate-sim``
     - four-state simulation (Icarus): no control output unknown after
       reset (``GATE_NETLIST``)
   * - ``make mbist-gate-sim``
     - MBIST through the TAP on the netlist, passing and then failing on an
       injected fault
   * - ``make hold-share``
     - hold-buffer area against 10% of the standard-cell area
       (``FINAL_DB``)
   * - ``make utilization``
     - utilization and aspect ratio of the routed block
   * - ``make fill-check``
     - row sites of the final database that hold no cell, by column and
       placement blockage; fails on any (``FINAL_DB``)
   * - ``make ir-shift``
     - static IR drop at scan-shift activity, fed at the five taps per
       rail, with the kit's resistances, as built and without spacer
       cells, each against 2%
   * - ``make antenna-strict``
     - antenna ratios of the final GDS (``FINAL_GDS``) with the gates and
       wire inside the SRAMs, by a stricter form of the kit's antenna deck
       that counts a driver or diode only from the metal layer that joins
       it (``scripts/check_antenna_strict.py``, one thread unless
       ``ANTENNA_THREADS`` is set)
   * - ``make antenna-check-test``
     - the same check on its bad input, a GDS of three inverters whose
       input wires give ratios of 300, 210 and 20
       (``tests/antenna/make_fixture.py``); passes only if the check fails
       on the first, lists the second as standing and leaves out the third
   * - ``make decap-capacitance``
     - the decap cells' capacitance between VDD and VSS from the kit's cell
       netlists in ngspice (typical corner, 1.2 V), times the placed counts
       in the final DEF (``scripts/decap_capacitance.py``)
   * - ``make tap-description``
     - the TAP description for hand-off
   * - ``make bench``
     - the testbench, coverage and mutants through ``signoff``

``make signoff`` also draws the routed block from the final DEF into
``build/keitele_tlc/6_final.png`` with ``flow/scripts/picture.py``, and
``make`` draws the placed block the same way. Macros are drawn in grey,
standard cells in green and pins in orange.
