i01: scan-shift IR drop of release 2.1
======================================

The scan-shift static IR check (``make ir-shift``) gives a VDD worst drop
of 2.83 mV on release 2.0 (run r21) and 5.13 mV on release 2.1 (run r22),
with the same total power of 35.93 mW and the same average drop of 1.88 mV.
The worst cell moved to ``_54467_`` at (449.9, 321.0), one of six cells at
x 450 to 465 um whose drop rose by 2.83 mV together. Runs i01a to i01i ran
the check, or a wrapper of it, on the two final databases or on scratch
copies of them, each with its slow-corner SPEF. No flow stage was run again.

Cause
-----

The grid is the same in both databases. The VDD rail of these cells, at
y 321.30 um, begins at x 444.96 beside the power SRAM's halo. The VDD
Metal4 strap at x 442.48 to 444.48 lies 0.48 um west of the rail's end, so
no via joins them. The first Via1 to Via3 stack on the rail is on the next
strap, at x 482.48 to 484.48, and the rail's west end is fed from the east
only. The shapes of
the net in a 25 um window around the cells are the same in r21 and r22
(``runs/i01/rail_segment.tcl``, outputs beside it).

The difference is in how the grid analysis (PSM) builds its network. It
merges each cell's Metal1 supply pin shapes with the rail into one polygon,
cuts the polygon into rectangles and gives each a resistance along its
longer side. Each instance has one node on its pin, tied to the rail
nodes under the pin by 1 mOhm, and its current is a sink at that node. A
decap cell's outer finger and the finger of a cell in the next row, which
shares the rail, can overlap by a few nanometres. At x 466.88 the finger of
``FILLER_81_935`` (``sg13g2_decap_8``, row above) ends at 466.885 and the
finger of ``_54448_`` (``sg13g2_nand2_1``, row below) begins at 466.880.
The 5 nm slice where they overlap is 1.415 um tall, and the rail's
current has to pass along it. ``write_pg_spice`` on run r22's database
gives these lines there (node names in nanometres), against 0.19 to
3.6 Ohm for the same stretch once the decap cells are removed
(``runs/i01/rail_network.txt``):

.. code-block:: text

   Node_Metal1_466625_321300          Node_Metal1_466880_321975              3.6194
   Node_Metal1_466880_321975          Node_Metal1_466885_320560            386.9520
   Node_Metal1_466885_320560          Node_Metal1_467140_321300              3.9679

The same 387 Ohm slice lies at x 476.96 between ``FILLER_81_956`` and
``_54438_``, so the west end of the rail hangs off the stack through about
774 Ohm. The other groups that rose by about 1.6 mV (near 2412 to 2429,
1410 um and 455 to 481, 661 um) have slices of 107 to 388 Ohm on their
rails. Over the whole VDD network, 1671 Metal1 resistors exceed 300 Ohm
with the decap cells and 9 without them (``runs/i01/high_resistors.txt``).
On silicon the rail stays 0.44 um wide under the fingers, and the fingers
only add metal beside it.

Runs i01a to i01d tie the change to the decap cells. Removing the decap
cells from run r22's database gives release 2.0's figures (i01a), and
refilling release 2.0's database with release 2.1's filler list gives
release 2.1's figures to the digit (i01c). Removing only the two decap
cells at x 466.88 and 476.96 brings ``_54467_`` back to 2.20 mV, and the
worst cell moves to the next group at (462.3, 661.8) with 3.91 mV (i01d).

Finding
-------

The rise is an artifact of the analysis and not a change in the layout.
The decap cells add no resistance to any path and draw only leakage
(0.029 mW in all, 0.096 mW against 0.067 mW of leakage in the check's
power report). The silicon is represented by the decap-free analysis,
which gives 2.83 mV on VDD and 2.72 mV on VSS for both releases with the
resistances the check uses now (see below for the kit's). With the spacer
cells left out of the analysis (i01g, i01h) the two databases give the
same voltage at every pin, the largest difference being 0.000 mV
(``runs/i01/compare_voltages.txt``). No change to the finish stage is
needed.

``runs/i01/check_without_spacers.tcl`` left the spacer cells out of the
block in memory before the first analysis. Taking them out after an
analysis in the same session does not work, because the solver keeps the
instances of its first network: the voltage file of such a trial listed
destroyed instances with garbage names, and the check stopped on an empty
voltage.

Grid resistance
---------------

The netlists also show that the check's resistance reset does not reach
the solver. With ``-corner slow`` it takes the corner's layer values from
``set_layer_rc``. These are Metal1 1.367 Ohm per square (the platform's
8.55 Ohm/um at the 0.16 um minimum width), ten times the kit's 0.135, with
14.4 Ohm a via cut against the kit's 20 and Metal4 0.094 Ohm per square
against 0.103. ``runs/i01/check_kit_rc.tcl`` sets the kit's values on the
slow corner before each analysis. It gives 2.74 mV on VDD for both
releases without decap cells (i01e, i01i) and 2.82 mV for release 2.1 as
built (i01f), where the slices shrink with Metal1 to a tenth. This affects
both releases alike.

Change to the check
-------------------

Commit b2bece4 puts both findings into ``scripts/check_ir_shift.tcl``.
The kit's sheet and cut resistances from the technology LEF are set with
``set_layer_rc -corner slow`` on every grid layer and cut (13 in all, or
the check fails), a sheet value over the layer's minimum width. ``make
ir-shift`` runs the check twice, as built and, in a session of its own,
with the spacer cells taken out, and both analyses must meet the 2% limit.
The analysis without spacer cells stands for the silicon. The check as
changed gave, on the final databases of release 2.0, release 2.1 and trial
d03 (release 2.1's pre-fill database with every row site filled):

.. list-table::
   :header-rows: 1

   * - database
     - VDD as built
     - VSS as built
     - VDD without spacer cells
     - VSS without spacer cells
   * - r21, release 2.0
     - 2.74
     - 2.65
     - 2.74
     - 2.65
   * - r22, release 2.1
     - 2.82
     - 2.59
     - 2.74
     - 2.65
   * - d03
     - 2.74
     - 2.59
     - 2.74
     - 2.65

On all three the analysis without spacer cells gives the same worst
drops, 2.74 mV on VDD and 2.65 mV on VSS. As built, release 2.1 reads
0.08 mV higher on VDD, from the slices that remain at the kit's Metal1
resistance.

Results
-------

Every run used the check's shift activity on the slow-corner SPEF of its
source run, with 4 threads. Drops are in mV. The check's limit is 2% of
1.08 V (21.6 mV), and every run passed.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - analysis
     - VDD worst
     - VSS worst
     - worst VDD cell
   * - r21
     - release 2.0, ``6_final.odb``
     - check as released
     - 2.83
     - 2.71
     - ``clkbuf_leaf_69_clock_south_root_x_regs``
   * - r22
     - release 2.1, ``6_final.odb``
     - check as released
     - 5.13
     - 2.80
     - ``_54467_``
   * - i01a
     - r22 with its 156,690 decap cells removed
     - check
     - 2.83
     - 2.72
     - ``clkbuf_leaf_69_clock_south_root_x_regs``
   * - i01b
     - r22 refilled with ``sg13g2_fill_2 sg13g2_fill_1``
     - check
     - 2.85
     - 2.71
     - ``clkbuf_leaf_69_clock_south_root_x_regs``
   * - i01c
     - r21 refilled with release 2.1's filler list
     - check
     - 5.13
     - 2.80
     - ``_54467_``
   * - i01d
     - r22 without ``FILLER_81_935`` and ``FILLER_81_956``
     - check
     - 3.91
     - 2.80
     - ``clkload282``
   * - i01e
     - i01a's database
     - kit resistances
     - 2.74
     - 2.65
     - ``clock_tck_delay_3121401``
   * - i01f
     - r22
     - kit resistances
     - 2.82
     - 2.59
     - ``clkbuf_leaf_69_clock_south_root_x_regs``
   * - i01g
     - r22
     - spacer cells left out
     - 2.83
     - 2.72
     - ``clkbuf_leaf_69_clock_south_root_x_regs``
   * - i01h
     - r21
     - spacer cells left out
     - 2.83
     - 2.72
     - ``clkbuf_leaf_69_clock_south_root_x_regs``
   * - i01i
     - r21
     - kit resistances
     - 2.74
     - 2.65
     - ``clock_tck_delay_2821398``

Lines from the check's log of i01c and i01g:

.. code-block:: text

   ir shift: PASS VDD worst drop 5.13 mV, 0.47% of 1.08 V, limit 2% (_54467_ at 449.9, 321.0)
   ir shift: PASS VSS worst drop 2.80 mV, 0.26% of 1.08 V, limit 2% (clock_tck_delay_3721407 at 43.1, 23.1)

   ir shift: 187417 spacer cells left out of the grid analysis
   ir shift: PASS VDD worst drop 2.83 mV, 0.26% of 1.08 V, limit 2% (clkbuf_leaf_69_clock_south_root_x_regs at 337.9, 654.4)
   ir shift: PASS VSS worst drop 2.72 mV, 0.25% of 1.08 V, limit 2% (clock_tck_delay_3721407 at 43.1, 23.1)

The scratch databases were written by ``runs/i01/variant.tcl`` (i01a to
i01d) and are in ``build/i01a`` to ``build/i01d``. The refill of i01c placed
the same number of each cell as release 2.1 (143,047 ``sg13g2_decap_8``,
13,643 ``sg13g2_decap_4``, 15,123 ``sg13g2_fill_2``, 15,604
``sg13g2_fill_1``).

Not checked
-----------

The OpenROAD source is not on this machine, so the solver's behaviour is
taken from its ``write_pg_spice`` netlists and voltage files and not from
its code. ``runs/i01/grid_spice.tcl`` wrote the netlists of r22 and i01a
without a power figure and stopped with ``Error: grid_spice.tcl, 21
map::at`` after the resistive network, before the current sinks. Only the
resistors of those two files were used, and the sinks were read from
i01e's full netlist. The VSS network was only compared by its worst drop.
Release 2.0 carries ``sg13g2_fill_8`` and ``sg13g2_fill_4`` as well, which
i01b's refill does not use. Runs i01a to i01i used wrappers around the
check of release 2.1, and the check of commit b2bece4 ran only on the
three databases of its table. The decap
cells' effect on dynamic drop is outside this static check and was not
looked at. Run i01i was stopped once at its start, when it would have been
a fourth run side by side, and was started again afterwards.
