d01 and d02: decap cells on release 2.0's routed database
=========================================================

Release 2.0 fills its free row area with plain fill cells only. The finish
script gave as its reason that the decap cells break Metal1 spacing (M1.b),
but no run showed it. Trial d01 runs the finish stage of commit db05fca with
the kit's decap cells on run r21's database after the second ECO round
(``6_eco2.odb``, SHA-1 671b1bcd43a979050547c744568c4a82acac222d, the
database that enters fill in release 2.0). The filler list is the flow
platform's own, ``sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4
sg13g2_decap_8``, and nothing else of the stage changes. Trial d02 runs the
finish script of commit dd542ac (the list in descending width and the fill
report) on the same database.

Both trials were judged by the sign-off command on their own folder, in two
runs side by side:

.. code-block:: text

   signoff run signoff/keitele_tlc.toml -D layout=<d01> --only drc,lvs -j 7 --out build/trial_d01_decks -v
   signoff run signoff/keitele_tlc.toml -D layout=<d01> --only placement,macros,grid,routing,antenna -j 6 --out build/trial_d01_layout -v

M1.b markers
------------

The command's DRC found no marker of any rule, M1.b included, in the main
deck, the well rules and the extra rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2126 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../trial_d01_decks/drc
           note: density was not checked
   2026-12-24 18:03:24 +0000: Memory Usage (2468788K) : Executing rule M1.b

Every report of the run (``back``, ``front``, ``wells`` and ``extra0`` to
``extra5``) holds 0 items. A run of the kit's deck alone on d01's GDS, with
the Metal1 table only (``-rd tables=metal1``, deep mode, 8 threads), also
gave 0 markers in 302 s.

Cause
-----

There is no M1.b marker to explain on this block, and the geometry shows
why. ``runs/d01/decap_metal1.py`` reads d01's final DEF with the kit's cell
and technology LEF and prints (``runs/d01/decap_metal1.txt``):

.. code-block:: text

   row cells: 57 masters placed; inner Metal1 lies at least 0.105 um inside the cell edge (sg13g2_and2_1)
   decap cells: sg13g2_decap_4 inner Metal1 0.130 um inside its edges, sg13g2_decap_8 inner Metal1 0.155 um inside its edges
   abutting a decap cell: at least 0.235 um of Metal1 space, M1.b 0.18 um
   signal routing on Metal1: 0 wire segments, 152360 Via1 enclosures; 0 within 0.18 um sideways of a decap cell's inner Metal1, closest 0.415 um

The decap cells carry Metal1 inside the cell (the VDD and VSS fingers over
the gate and diffusion), where plain fill cells carry only the rails. Such
a finger can break M1.b in two ways: against the Metal1 of the cell beside
it, or against Metal1 that the router drew over the free gap before the
decap cell was placed. Neither happens here. Every cell of the block keeps
its inner Metal1 at least 0.105 um inside its edge, so a decap cell's finger
is at least 0.235 um from its neighbour's metal. Signals and clocks route
on Metal2 to Metal5 (``flow/scripts/route.tcl``), so the only signal Metal1
is the Via1 enclosures at the pins, and the closest of them is 0.415 um from
a decap cell's finger. The script was seen to count a conflict once: with
one Via1 moved into the first ``sg13g2_decap_8`` of a copy of the DEF it
printed ``1 within 0.18 um ... closest 0.000 um``.

Fix
---

The finish stage now places ``sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2
sg13g2_fill_1`` (commit dd542ac). The filler takes the widest cell that
fits each gap, so every gap of four sites or more holds decap cells, and
only gaps and remainders of one to three sites take plain fill. d02's
final database and DEF equal d01's byte for byte (SHA-1 3a153a81... and
47a1e10e...), so the order of the list does not change the result. The
stage writes the split to ``reports/6_fill.rpt``:

.. code-block:: text

   sg13g2_decap_4     13643 cells      99015.4 um2
   sg13g2_decap_8    143047 cells    1816811.3 um2
   sg13g2_fill_1      15604 cells      28311.9 um2
   sg13g2_fill_2      15123 cells      54878.3 um2
   decap share of the free row area: 95.8% (1915826.8 of 1999017.0 um2)

.. list-table:: Fill of the free row area, r21 against d01
   :header-rows: 1

   * - figure
     - release 2.0 (r21)
     - d01, d02
   * - filler cells placed
     - 174,321
     - 187,417
   * - decap cells
     - 0
     - 156,690 (95.8% of 1,999,017 um2)
   * - plain fill
     - 1,999,017 um2
     - 83,190 um2 (4.2%), in gaps and remainders under four sites
   * - decap capacitance, VDD to VSS
     - 0
     - 5.319 nF (``make decap-capacitance``)
   * - finish stage, wall time
     - 1:17
     - 3:59 (d01), 3:22 (d02)
   * - LVS, instances compared
     - 224,935
     - 238,031, 11 of 11 items passed
   * - DRC
     - 3 of 3 items passed
     - 3 of 3 items passed, 0 markers
   * - routing, placement, grid, antenna, macros
     - passed
     - passed (6, 3, 7, 1 and 11 items)

Not checked in these trials: the timing, power and IR checks, which read
the same routed wires but now count the decap cells' leakage, and the
density rules, which the sign-off configuration leaves out at every
release. They run in the sign-off run of release 2.1.
