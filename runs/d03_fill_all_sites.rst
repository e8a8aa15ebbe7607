d03: fill in every row site
===========================

Release 2.1 (run r22) fills its free row sites with decap cells and plain
fill, but the routed picture shows nothing in the north-west pocket above
lane 0's power macro and in the 20 um centre strip of the west and east
columns. Both areas keep their rows, since ``cut_rows`` cuts rows only at
the macros and their halos, and both carry a placement blockage from the
floorplan. The filler respects placement blockages as the placer does, so
their sites stayed empty in every release so far.

Empty sites of release 2.1
--------------------------

``flow/scripts/empty_sites.tcl`` walks every row, subtracts the cells
placed over it and reports the gaps by column (west of the coefficient
macros, between them, east of them) and by the non-halo placement
blockage that the gap touches. ``make fill-check`` (``scripts/check_fill.tcl``)
runs it on a final database. On r22's ``6_final.odb`` it failed with exit
status 2:

.. code-block:: text

   fill:     2940 empty sites       5334.3 um2  east column, in blockage (14.88, 885.86) to (2837.28, 905.86)
   fill:    54177 empty sites      98298.7 um2  west column, in blockage (14.88, 1556.83) to (494.88, 1776.60)
   fill:     5874 empty sites      10657.8 um2  west column, in blockage (14.88, 885.86) to (2837.28, 905.86)
   fill: FAIL, 62991 of 1560274 row sites (114290.9 um2) hold no cell

The first and third lines are the centre strip, the second the north-west
pocket. Release 2.1's decap share of 95.8% was a share of the filled sites
(1,999,017 um2). Of all 2,113,308 um2 of row sites free of logic, its
decap cells take 1,915,827 um2, or 90.7%.

Fix
---

The finish stage (``flow/scripts/finish.tcl``, commit db03db3) deletes the
placement blockages before ``filler_placement``. They only bar logic from
those rows, and no logic is placed after this stage. A first try put them
back after the fill, and ``check_placement`` then failed with ``DPL-0004
Placed in rows check failed (9073)`` for the new cells under them, so the
final database carries no placement blockage. The stage now writes the
empty-site report into ``reports/6_fill.rpt`` and stops when a site is
left empty.

Trial d03 ran the new stage on a copy of r22's ``6_eco2.odb`` (SHA-1
671b1bcd43a979050547c744568c4a82acac222d) with 8 threads in 3 min 55 s:

.. code-block:: text

   [INFO DPL-0001] Placed 196490 filler instances.
   sg13g2_decap_4     13708 cells      99487.2 um2
   sg13g2_decap_8    151990 cells    1930394.6 um2
   sg13g2_fill_1      15604 cells      28311.9 um2
   sg13g2_fill_2      15188 cells      55114.2 um2
   decap share of the free row area: 96.1% (2029881.8 of 2113307.9 um2)
   fill: PASS, every one of 1560274 row sites holds a cell

The 114,291 um2 that were empty now hold 8,943 more ``sg13g2_decap_8``
and 65 more ``sg13g2_decap_4`` (114,055 um2), and 65 more ``sg13g2_fill_2``
(236 um2) in remainders of one to three sites. Plain fill stays where a
gap or a remainder is narrower than ``sg13g2_decap_4`` (four sites), as in
release 2.1.

The centre strip carries the grid's Metal4, Metal5 and TopMetal1 straps
and the Metal1 rails, as every row does. The decap cells draw only
Metal1 (and the device layers), so they meet the straps only through the
rails they share with every cell. ``runs/d01/decap_metal1.py`` on d03's DEF
gave the same lines as on d01's: inner Metal1 at least 0.235 um apart
where a decap cell abuts another cell, 0 signal Metal1 segments, and the
closest Via1 enclosure 0.415 um from a decap cell's inner Metal1.

Sign-off command on d03
-----------------------

Both runs passed every item they ran.

.. code-block:: text

   signoff run signoff/keitele_tlc.toml -D layout=build/d03 --only drc,lvs -j 4 --out build/d03_decks
   signoff run signoff/keitele_tlc.toml -D layout=build/d03 --only placement,macros,grid,routing,antenna -j 3 --out build/d03_layout

.. list-table::
   :header-rows: 1

   * - item
     - r22 (release 2.1)
     - d03
   * - placement, antenna
     - 3 of 3, 1 of 1
     - 3 of 3 in 20 s, 1 of 1 in 45 s
   * - grid, routing, macros
     - 7 of 7, 6 of 6, 11 of 11
     - 7 of 7, 6 of 6, 11 of 11 in 1,952 s
   * - lvs
     - 11 of 11, 238,031 instances
     - 11 of 11 in 1,251 s, 247,104 instances, 51,323 nets, 241 ports
   * - drc
     - 3 of 3, 0 markers
     - 3 of 3 in 2,476 s, 862 KLayout rules, 0 markers

IR drop at scan shift
---------------------

The check of release 2.1 gave 5.10 mV on VDD (0.47%) and 2.80 mV on VSS
on d03, against 5.13 mV and 2.80 mV on r22. Run i01
(runs/i01_scan_shift_ir.rst) traced the VDD figure to the grid analysis.
With the check of commit b2bece4, which sets the kit's resistances where
the solver reads them and solves the grid as built and without spacer
cells, d03 gave:

.. code-block:: text

   ir shift: PASS VDD as built worst drop 2.74 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_69_clock_south_root_x_regs at 337.9, 654.4)
   ir shift: PASS VSS as built worst drop 2.59 mV, 0.24% of 1.08 V, limit 2% (clkbuf_leaf_80_clock_south_root_x_regs at 447.8, 657.4)
   ir shift: 196490 spacer cells taken out
   ir shift: PASS VDD without spacer cells worst drop 2.74 mV, 0.25% of 1.08 V, limit 2% (clock_tck_delay_3121401 at 31.2, 18.4)
   ir shift: PASS VSS without spacer cells worst drop 2.65 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_80_clock_south_root_x_regs at 447.8, 657.4)

Checks of the new scripts
-------------------------

The fill check failed on r22's database as shown above, and on a copy of
d03's database from which the planted fault ``empty_row_sites``
(``tests/faults/remove_decap.tcl``) took ten decap cells:

.. code-block:: text

   fill:       70 empty sites        127.0 um2  east column, outside the blockages
   fill: FAIL, 70 of 1560274 row sites (127.0 um2) hold no cell

The IR check failed with a technology LEF from which the resistance of
Via2 was deleted, and when run without naming the analysis:

.. code-block:: text

   ir shift: FAIL, kit resistances found for 12 of the 13 grid layers and cuts
   ir shift: FAIL, IR_SPACERS must be kept or removed, not ''

The finish stage itself stopped when it was run on a copy of the same
``6_eco2.odb`` with ``odb::dbBlockage_destroy`` made a no-op by a wrapper,
which fills as release 2.1 did. It printed the four lines of r22's count
and then:

.. code-block:: text

   decap share of the free row area: 95.8% (1915826.8 of 1999017.0 um2)
   Error: finish_keep_blockages.tcl, 3 finish: row sites left empty, see build/d03f/reports/6_fill.rpt

Not checked
-----------

The density rules are left out of DRC, as in every release.
