Keitele-TLC integration
=======================

``keitele_tlc`` goes to the chip as a hard block. The chip team receives its
layout, an abstract for placement and routing, the gate-level netlist with
the scan chains stitched, Liberty timing models and constraints for each
mode, parasitics for each corner, the timing reports of every mode, and
descriptions of the scan chains and of the TAP. The ports and the TAP
registers are specified in Keitele-TLC interface, and the macro rows, clock
tree and power grid in Floorplan and clocking.

Hand-off files
--------------

``make views`` reads the final layout of a build folder and writes the set
into ``$(BUILD)/handoff``. Its sessions only read ``6_final.odb``, so the
views can be written again without rebuilding the layout. Release 2.0 has
one layout and two speed grades: the layout, abstract, netlist, parasitics
and the chain and TAP descriptions serve both, and each grade has its own
constraints, timing models and timing reports, named after its sign-off
configuration. The 117.5 MHz grade keeps release 1.1's names
(``keitele_tlc_*``), and the 125 MHz grade's files are
``keitele_tlc_125_*``. The set of release 2.3 comes from run r29 at
commit b5191f7 (Keitele-TLC releases, Release 2.3). The set described
here is release 2.4's, written by run r32, the clean ``make signoff
THREADS=8`` of commit 37e48c5 (Keitele-TLC releases, Release 2.4). Its layout has the floorplan,
outline, ports, pin positions and supply taps of release 2.2, with decap
cells in the row sites free of logic and an antenna diode beside each
SRAM input that logic drives.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
     - grade
   * - ``keitele_tlc.gds``
     - layout, one top cell ``keitele_tlc``, nothing on TopMetal2
     - ``make views``, a copy of ``6_final.gds``
     - both
   * - ``keitele_tlc.lef``
     - abstract with the outline, the signal pins, VDD and VSS on
       TopMetal1, and obstructions on Metal1 to TopMetal1
     - ``make views``, ``write_abstract_lef -bloat_occupied_layers`` in the
       slow func session of the 117.5 MHz grade
     - both
   * - ``keitele_tlc.v``
     - netlist of the final layout with the stitched chains, lockup
       latches, clock tree and repair buffers, and the fill and decap cells
       as instances without signal pins
     - ``make views``, ``write_verilog`` in the slow func session of the
       117.5 MHz grade
     - both
   * - ``keitele_tlc_<corner>.spef``, corners slow, typ and fast
     - parasitics of the final layout
     - ``make views``, func sessions
     - both
   * - ``<grade>_func_<corner>.lib``, corners slow, typ and fast
     - timing model of func mode
     - ``make views``, ``write_timing_model``
     - ``keitele_tlc`` (8.51 ns) and ``keitele_tlc_125`` (8.0 ns)
   * - ``<grade>_<mode>_<corner>.lib``, modes shift, capture, bist and
       jtag, corners slow and fast
     - timing model of the mode
     - ``make views``, ``write_timing_model``
     - each grade
   * - ``<grade>_<mode>.sdc``, modes func, shift, capture, bist and jtag
     - constraints of the mode at the grade's ``clk_core`` period, without
       ``set_driving_cell``
     - ``make views``, ``write_sdc`` in the slow session of the mode
     - each grade
   * - ``<grade>_<mode>_timing.rpt``, the same five modes
     - worst setup and hold slack at slow, typ and fast, and the three
       worst setup and hold paths at each corner, at the grade's period
     - ``make views``, ``flow/scripts/timing_summary.tcl``
     - each grade
   * - ``chains.json``
     - the 16 chains with their ports, length, flush cycles, lockup
       latches and cells in order from ``scan_in`` (clock, edge and placed
       position of each), and the cells kept out of every chain
     - ``make stitch``, ``flow/scripts/scan_stitch.tcl`` after placement
     - both
   * - ``tap.json``
     - instruction register, opcodes, data registers and their bit maps,
       with the macro instance of every fail bit
     - ``make tap-description``, ``scripts/write_tap_description.py`` from
       the interface document, ``rtl/tlc_pkg.sv`` and ``rtl/tlc_tap.sv``
     - both

Each grade's sessions take the period from its sign-off configuration
(``CORE_PERIOD_NS``, 8.51 or 8.0 ns), and the one SDC sets every
period-dependent figure from it (Port budgets). The shift mode's clocks
do not depend on the grade, so both grades' shift models equal each
other but for their names.

Each corner is written in a session of its own, because with several
corners loaded the fast model took the slow corner's clock-to-output. The
parasitics come from one extraction with the kit's OpenRCX rules, and each
corner scales its capacitance.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - macros
     - capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - x 1.12
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - x 1
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - x 0.88

func, bist and jtag give the same model at each corner. The case analysis
on the mode bits is all that sets these three modes apart, and it changes
no path from or to a port. Each is still written from its own session, so
that a later difference between them would show. shift has clocks of its
own and leaves ``scan_en`` free, so its models carry ``scan_en``'s setup
and hold arcs. capture holds the scan mode bits and ``scan_en`` low.

The hand-off SDC is written from a copy of the block's SDC with every
``set_driving_cell`` removed. With a driving cell on the clock port, the
model would count that driver into every arc, and the chip would read hold
at the block's ports too optimistically. The chip's own drivers take its
place. The timing reports are made with the sign-off SDC, driving cells
included (``sg13g2_buf_4`` on every input), so they show the block as it
was signed off. Source latency is set to zero before each model is
written, since ``write_timing_model`` would count it into the model.

``make views`` ends with ``make views-check``, which reads the set back
and fails it on any of these:

* a file missing or empty, or a JSON file that does not parse
* a LEF or GDS outline other than the die, a netlist port without a pin,
  a supply pin off TopMetal1, or a pin or shape on TopMetal2
* a Liberty model that does not load, lacks a netlist pin, or lacks an arc
  for a port group that its mode times
* a mode whose mean clock-to-output does not fall from slow to fast
* a SPEF without its corner's scale, or an SDC without both clocks
* a timing report without a slack row and three paths per check for every
  corner

Outline and pins
----------------

The outline was fixed at RTL freeze (commit 8beeda7). Its derivation is in
Floorplan and clocking, section Outline.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2,822.40 x 1,761.48 um, 5,880 sites of 0.48 um by 466 rows of
       3.78 um
   * - die
     - 2,852.16 x 1,791.72 um (5.110 mm2), origin at the south-west corner
   * - margins
     - 14.88 um (31 sites) east and west, 15.12 um (4 rows) north and south
   * - macros
     - twelve ``RM_IHPSG13_2P_512x32_c2_bm_bist`` of 685.49 x 219.77 um,
       two ``RM_IHPSG13_2P_256x16_c2_bm_bist`` of 419.95 x 136.97 um

The block expects the range FFT on its west side, where the spectrum pins
are, and the CFAR detector on its east side. The regions below are those that
``flow/scripts/floorplan.tcl`` gives the pin placer at the frozen outline,
in die coordinates. Pins are placed in bit order within their region, and
the LEF gives each pin's position.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - region (um)
   * - ``spec_in_data[63:0]`` (lane 0)
     - west
     - Metal3
     - y 935.86 to 1,409.86
   * - ``spec_in_valid``, ``spec_in_first``, ``spec_in_config``,
       ``spec_in_ready``, ``clk_core``, ``rst_core_n``
     - west
     - Metal3
     - y 855.86 to 935.86
   * - ``spec_in_data[127:64]`` (lane 1)
     - west
     - Metal3
     - y 381.86 to 855.86
   * - ``res_out_data[31:0]`` (lane 0)
     - east
     - Metal3
     - y 935.86 to 1,771.72
   * - ``res_out_valid``, ``res_out_first``, ``res_out_ready``
     - east
     - Metal3
     - y 855.86 to 935.86
   * - ``res_out_data[63:32]`` (lane 1)
     - east
     - Metal3
     - y 20.00 to 855.86
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - Metal2
     - x 20.00 to 474.88
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - south
     - Metal2
     - x 2,611.35 to 2,832.16

The south pins sit below the west and east columns, because coefficient row
S1 covers the rest of that edge. Signal routing inside the block uses
Metal2 to Metal5, and Metal1 is taken by the cells and their rails. The grid
uses Metal1 rails, narrow Metal4 straps under the TopMetal1 straps, Metal5
and TopMetal1. The abstract obstructs Metal1 to TopMetal1 over the whole
block, so chip wiring can cross it only on TopMetal2, which is left to the
chip.

Supply
------

The block's supply pins are its TopMetal1 straps, 10 um wide, which run
north and south over the full height. The chip must feed each rail at the
five TopMetal2 taps for which the grid was sized, with a via stack onto the
TopMetal1 strap under each. A tap lies 2 um inside the north or south die
edge, on the centre line of the strap of its rail nearest to its sixth of
the width.

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - x (um)
     - y (um)
     - fraction of the width
   * - VDD
     - north
     - 479.48
     - 1,789.72
     - 0.168 (1/6)
   * - VDD
     - north
     - 1,439.48
     - 1,789.72
     - 0.505 (1/2)
   * - VDD
     - north
     - 2,359.48
     - 1,789.72
     - 0.827 (5/6)
   * - VDD
     - south
     - 959.48
     - 2.00
     - 0.336 (1/3)
   * - VDD
     - south
     - 1,919.48
     - 2.00
     - 0.673 (2/3)
   * - VSS
     - north
     - 939.48
     - 1,789.72
     - 0.329 (1/3)
   * - VSS
     - north
     - 1,899.48
     - 1,789.72
     - 0.666 (2/3)
   * - VSS
     - south
     - 459.48
     - 2.00
     - 0.161 (1/6)
   * - VSS
     - south
     - 1,419.48
     - 2.00
     - 0.498 (1/2)
   * - VSS
     - south
     - 2,379.48
     - 2.00
     - 0.834 (5/6)

These are the sources of the sign-off IR check at commit 447b22a. They are
generated, not chosen. The power grid stage writes the taps that its
straps give and fails while the sign-off configuration names others, and
``make supply-taps`` copies them into it.

The static drop inside the block is held to 1.6% of the supply at
full-rate power, which is 2% at 1.25 times that power. The drop of the
chip's own grid up to these taps comes on top, so the chip's share of the
supply budget must allow for both.

Decoupling
~~~~~~~~~~

The row sites free of logic hold the kit's decap cells, placed at the fill
stage after routing, so they carry no signal wire. Each gap of four sites
or more takes them, and only gaps and remainders of one to three sites
keep plain fill cells. From release 2.2 this includes the rows under the
floorplan's placement blockages (the north-west pocket and the centre
strip of the west and east columns), which earlier releases left empty.
The capacitance of each cell is taken from the kit's cell netlist in
ngspice at the typical corner and 1.2 V (``make decap-capacitance``).

.. list-table:: Decap cells of release 2.4 (run r32)
   :header-rows: 1

   * - supply pair
     - cell
     - capacitance per cell
     - cells placed
     - capacitance
   * - VDD to VSS
     - ``sg13g2_decap_8``
     - 35.47 fF
     - 150,551
     - 5,340.8 pF
   * - VDD to VSS
     - ``sg13g2_decap_4``
     - 17.92 fF
     - 14,054
     - 251.9 pF
   * - VDD to VSS
     - total
     -
     - 164,605
     - 5.593 nF

The block has one supply pair. Of the 2,098,642 um2 of row sites free of
logic, the decap cells take 2,014,116 um2 (96.0%), and plain fill the other
84,526 um2 (4.0%, 31,130 cells). Release 2.3 had 5.623 nF on 96.0% of
its 2,108,757 um2 of free sites, release 2.2 5.637 nF on 96.1%, and
release 2.1 5.319 nF on 90.7%, with 5.4% left empty.
The decap leakage is part of the sign-off power. No dynamic IR
analysis is run, because the specification's IR limit is static. The
capacitance above is given for the chip's own analysis of supply noise.

Antennas
--------

The abstract (``keitele_tlc.lef``) states no antenna values for the
block's pins, as OpenROAD writes it, so the chip's ``check_antennas``
sees neither the gates behind the block's inputs nor the drivers behind
its outputs, and a chip route to or from the block can break the antenna
rule in the merged GDS while that check passes. Put an
``sg13g2_antennanp`` beside each input pin of the block and beside each
gate that the block's outputs drive, and check the merged GDS with
``scripts/check_antenna_strict.py --gds CHIP.gds --top CHIP --out DIR``,
which counts a driver or diode only from the metal layer that joins it.

Inside the block, every SRAM input that logic drives has a diode in the
first row outside the macro's halo, beside its pin, because the SRAM's own
wire from the pin takes up to 41% of the antenna limit and the routed
database does not show it. In release 2.4 the block's GDS has no antenna
ratio over 220, and two nets of standard cells stand over 200, at 201.8
and 200.7 on Metal3 (run r32; Keitele-TLC releases, Release 2.4).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - modes
     - period
   * - ``clk_core``
     - func, capture, bist, jtag
     - 8.51 ns (117.5 MHz) in the standard grade, 8.0 ns (125 MHz) in
       the fast grade
   * - ``tck``
     - func, capture, bist, jtag
     - 50 ns (20 MHz) at most, asynchronous to ``clk_core``
   * - ``clk_core`` and ``tck``
     - shift
     - 20 ns (50 MHz), driven in phase by the tester

The SDC adds 0.25 ns of setup and 0.05 ns of hold uncertainty, and derates
cell and net delays by 5% either way. Outside shift every crossing between
the two clocks passes a two-flop synchronizer or is read only while a
synchronized level holds it still, so the chip need not relate ``tck`` to
``clk_core``.

Port budgets
------------

Each port group may use the figure below outside the block, as input or
output delay. The minimum delay is zero for every group. The budgets count
from the mean clock arrival at the block's registers, and the registers on
port paths sit within the sign-off skew window of that mean.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock edge
     - 117.5 MHz (ns)
     - 125 MHz (ns)
     - shift (ns)
   * - ``spec_in_valid``, ``spec_in_data``, ``spec_in_first``,
       ``spec_in_config``
     - in
     - ``clk_core`` rise
     - 3.4
     - 3.2
     - 8.0
   * - ``spec_in_ready``
     - out
     - ``clk_core`` rise
     - 3.4
     - 3.2
     - 8.0
   * - ``res_out_valid``, ``res_out_data``, ``res_out_first``
     - out
     - ``clk_core`` rise
     - 5.5
     - 5.2
     - 13.0
   * - ``res_out_ready``
     - in
     - ``clk_core`` rise
     - 5.5
     - 5.2
     - 13.0
   * - ``tms``, ``tdi``
     - in
     - ``tck`` rise
     - 25.0
     - 25.0
     - 10.0
   * - ``tdo``
     - out
     - ``tck`` fall
     - 25.0
     - 25.0
     - 10.0
   * - ``scan_en``, ``scan_in``
     - in
     - ``clk_core`` rise
     - 4.255
     - 4.0
     - 10.0
   * - ``scan_out``
     - out
     - ``clk_core`` rise
     - 4.255
     - 4.0
     - 10.0

The two grade columns hold in func, capture, bist and jtag. The stream
budgets are 40% and 65% of the period, rounded down to 3.4 and 5.5 ns at
117.5 MHz, and the test
pins have half the period of their clock in every mode. ``tdo`` changes on
the falling edge of ``tck``, as IEEE 1149.1 requires, so its budget counts
from that edge, and a device that samples ``tdo`` on the next rising edge
has half a period for the wiring. ``scan_en`` is held low by case
analysis in func, capture, bist and jtag, so its grade budgets are not
timed there. Shift mode leaves it free and times its paths into every
scan multiplexer and clock-gate test enable for setup and hold against its
10.0 ns, and the shift mode's timing models carry its arcs.
The flow's own mode, which leaves every test control free, times it
against the grade budget into the ``clk_core`` registers and clock gates.
Its paths into the ``tck`` registers are left to shift mode there, since
with func's clocks they would be a crossing.

Outputs are loaded with 0.010 pF, and ``tdo`` and ``scan_out`` with
0.020 pF. ``rst_core_n`` and ``trst_n`` are bounded to 8.0 ns into the
block in every mode at both grades, with their removal checks cut. The
crossings between ``tck`` and ``clk_core`` have the same 8.0 ns bound. The path from
``trst_n`` to ``tdo`` is not timed, since the tester does not sample
``tdo`` while it holds the TAP in reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - assertion
     - release
   * - ``rst_core_n``
     - 4 ``clk_core`` periods, with ``clk_core`` running
     - asynchronous, clears every control register of the ``clk_core``
       domain, the MBIST controller and its fail flags, and the TAP's
       start request and copy of done
     - through a two-flop synchronizer on ``clk_core``, and through one on
       ``tck`` for the start request and copy of done. ``spec_in_ready``
       rises at the third ``clk_core`` edge after the release, or when BIST
       mode has been left if that is later.
   * - ``trst_n``
     - 2 ``tck`` periods
     - asynchronous, puts the TAP in Test-Logic-Reset with IDCODE selected,
       clears the mode register, the start request and the copy of done,
       and takes ``tdo`` low at once, clearing its flop, so that ``tdo``
       stays low until the next shift
     - with ``tms`` high the TAP stays in Test-Logic-Reset and the mode
       bits stay low

``rst_core_n`` needs its 4 periods with ``clk_core`` running because the
MBIST acknowledge follows the synchronized request at the next edge, and
the reset clears that request. ``rst_core_n`` does not touch the TAP's state, instruction or mode.
``trst_n`` does not reset the ``clk_core`` domain unless it ends scan mode.
Either reset may be applied alone, and neither stream port accepts a
transfer while the logic behind it is in reset.

Modes
-----

The TAP's mode register selects the mode. Update-IR loads it at the rising
edge of ``tck`` that leaves Update-IR, and the mode reaches ``clk_core``
through two-flop synchronizers two ``clk_core`` edges later.
Test-Logic-Reset clears the mode register at the ``tck`` edge after the
TAP enters it, and ``trst_n`` clears it at once. Leaving BIST mode through
Test-Logic-Reset reopens the input as after an Update-IR. Each mode has its
own constraints, timing model and timing report.

.. list-table::
   :header-rows: 1

   * - mode
     - instruction (opcode)
     - ``scan_en``
     - ``tms``
   * - func
     - IDCODE (``0001``, after ``trst_n``), BYPASS (``1111``) or any
       opcode not listed
     - low
     - high, to stay in Test-Logic-Reset
   * - shift
     - SCAN (``0010``)
     - high
     - low, Run-Test/Idle
   * - capture
     - SCAN (``0010``)
     - low
     - low, Run-Test/Idle
   * - bist
     - MBIST_RUN (``0100``), MBIST_STATUS (``0101``)
     - low
     - through the IR and DR scans, low in Run-Test/Idle between them
   * - jtag
     - any
     - low
     - any path of the TAP controller

Registers shift least significant bit first, and the instruction register
captures ``0101``. ``tdo`` is low outside Shift-IR and Shift-DR, except in
scan mode.

Functional mode
~~~~~~~~~~~~~~~

After ``trst_n`` the TAP is in Test-Logic-Reset with IDCODE selected, and
the block is in functional mode. ``scan_en`` must be tied low in mission
mode, because it drives the scan multiplexers and the clock gates' test
enables in every mode. IDCODE and BYPASS can be read at any time without
leaving functional mode. IDCODE is ``0x14B54001``, with the manufacturer
field zero, to be replaced at chip integration.

The jtag mode is the TAP in use, in functional or BIST mode. Its SDC leaves
the mode register and its ``clk_core`` synchronizers free, so that mode
changes and the BIST handshake are timed.

Scan
~~~~

Scan mode is entered as follows:

#. Release ``trst_n`` with ``tms`` high, then take ``tms`` low so that the
   TAP goes to Run-Test/Idle.
#. Shift ``0010`` (SCAN) into the instruction register and go through
   Update-IR back to Run-Test/Idle.
#. Hold ``tms`` low from then on, so that the TAP stays in Run-Test/Idle
   while ``tck`` runs for shift and capture.
#. Once the mode has reached ``clk_core``, drive ``clk_core`` and ``tck``
   in phase at 50 MHz with ``scan_en`` high to shift, and take ``scan_en``
   low for the capture cycles.

There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``. In scan mode
the asynchronous resets of both domains are held off, the clock gates'
test enables follow ``scan_en``, and the macros are neither read nor
written, so their contents are kept. Lockup latches (``sg13g2_dllrq_1``)
stand where a chain passes between ``tck`` and ``clk_core`` flops. The
TAP's state, instruction and mode registers and the ``clk_core``
synchronizer stages that hold the mode are in no chain. The ``tdo`` flop is
a scan cell, so ``tdo`` follows its chain while ``scan_en`` is high.

Scan mode is left in one of three ways. Each clears the mode register,
and from that moment the ``clk_core`` domain is in reset, which its
synchronizer releases at the second ``clk_core`` edge after it.
``spec_in_ready`` is low in the first three ``clk_core`` cycles after the
mode register clears and rises at the third edge, so the input takes no
beat before the reset has released. The TAP's start request and copy of
done are cleared too, because after scan they hold the last pattern.

* By instruction. Take ``scan_en`` low, return both clocks to their
  functional rates, and load BYPASS or any instruction but SCAN. The mode
  register clears at the rising edge of ``tck`` that leaves Update-IR.
* By ``trst_n``, which clears the mode register at once. ``scan_en`` must
  be low by the second ``clk_core`` edge after ``trst_n`` falls, because
  the core reset that the exit causes ends there, whatever the length of
  ``trst_n``.
* Through Test-Logic-Reset (``tms`` high for five ``tck`` edges). The
  mode register clears at the ``tck`` edge after the TAP enters
  Test-Logic-Reset, and the exit then acts as the instruction exit: core
  reset, start request and copy of done cleared. ``scan_en`` must be low
  before ``tms`` rises, as for the instruction exit.

The three exits were simulated on the RTL at 8.51 ns (run s01,
``runs/s01/run.sh``): ``spec_in_ready`` read 0, 0, 0 and then 1 in the
clock cycles after the Update-IR edge, after the ``tck`` edge that follows
the entry into Test-Logic-Reset, and after the fall of ``trst_n``. On
run r32's final netlist (``make scan-exit-sim``, ``make trst-shift-sim``,
at both grades)
``spec_in_ready`` was first high at the fourth falling ``clk_core`` edge
after the ``tck`` edge that leaves Update-IR, and in the first cycle after
the release of ``trst_n``.

Memory BIST
~~~~~~~~~~~

A run is started and read through the TAP:

#. Load MBIST_RUN (``0100``). BIST mode starts at Update-IR, and
   ``spec_in_ready`` falls at most three ``clk_core`` edges later.
#. Go through Capture-DR, Shift-DR and Update-DR of the 1-bit BYPASS
   register. Update-DR raises the start request. An Update-DR at the first
   two ``tck`` edges after the release of ``rst_core_n`` is ignored, and
   no run starts.
#. Load MBIST_STATUS (``0101``), which keeps BIST mode, and read the 16-bit
   status register, with ``tms`` low in Run-Test/Idle between reads, until
   bit 0 (done) reads 1. The fail bits read zero while done is zero.
#. Leave BIST mode by loading BYPASS or IDCODE, by ``trst_n``, or through
   Test-Logic-Reset (``tms`` high for five ``tck`` edges), which clears the
   mode register at the ``tck`` edge after the TAP enters it. The input
   then reopens as after an Update-IR.

A run writes every word of every macro and clears all flags, so the
canceller starts again at angle 0 with clear flags at the first chirp
after it. Leaving BIST mode during a run abandons the run, and its done is
never reported. The input reopens once the controller has held
``BIST_EN`` low for a cycle: ``spec_in_ready`` rises at the third
``clk_core`` edge after the Update-IR, or at the first after ``trst_n``
falls, and up to three edges later after an abandoned run. Spectrum beats
are then dropped until the next ``spec_in_first``. An
Update-DR of MBIST_RUN during a run is ignored. The other cases are in
Keitele-TLC interface, section Concurrent requests.

MBIST run time
~~~~~~~~~~~~~~

The run is a March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) over 512 addresses. A single operation takes one cycle and a read
with its write two, so each address takes 10 cycles. The macros run in four
groups in series, with the macros of a group in parallel. The 256-word
power macros skip the upper half of the addresses, which does not shorten
their groups. Before the march the controller waits 16 cycles for the
writes of accepted beats to reach their macros, and ``BIST_EN`` is high
for one cycle without an operation on each side of the march.

.. list-table::
   :header-rows: 1

   * - step
     - ``clk_core`` cycles
   * - wait after the start edge
     - 16
   * - cycle before the march, ``BIST_EN`` high
     - 1
   * - March C-, 4 groups x 512 addresses x 10
     - 20,480
   * - cycle after the march, ``BIST_EN`` high
     - 1
   * - done register
     - 1
   * - start edge to done
     - 20,499

At 8.51 ns this is 174.45 us, and at 8.0 ns 163.99 us. The request reaches the controller through
two ``clk_core`` flops, so the start edge is the third ``clk_core`` edge
after the ``tck`` edge that leaves Update-DR. Done returns through two
``tck`` flops and sets the TAP's copy at the third ``tck`` edge.

The figure is derived from ``rtl/tlc_mbist_ctrl.sv`` and was also
measured. An RTL simulation at commit a320a8f, with ``clk_core`` at
8.51 ns and ``tck`` at 50 ns, counted 20,499 ``clk_core`` edges from the
start edge to done, and 174.65 us from the ``tck`` edge that enters
Update-DR to the TAP's copy of done. The gate-level MBIST test on run
r08's final netlist (``python3 tests/gates/run_gate_sim.py mbist``)
reported done after 175.9 us and 29 status reads. That test reads the
status every 121 ``tck`` periods (6.05 us), so it confirms the figure only
to that step. The same test on run r17's final netlist, in its ``make
signoff``, reported done after 175.9 us and 29 status reads as well.

The last compare of a run lands two ``clk_core`` edges after done rises
(edge 20,501 after the start edge in the same RTL simulation). The TAP
takes the fail bits only while the synchronized done and its copy are
high, at least two ``tck`` periods later, so the status is complete at any
``tck`` up to 20 MHz.

Status register
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - field
     - macro instance
     - row
     - group
   * - 0
     - done
     -
     -
     -
   * - 1
     - fail
     - ``u_lane0.u_coef0.u_macro``
     - N1
     - 0
   * - 2
     - fail
     - ``u_lane0.u_coef1.u_macro``
     - N1
     - 0
   * - 3
     - fail
     - ``u_lane0.u_coef2.u_macro``
     - N1
     - 0
   * - 4
     - fail
     - ``u_lane0.u_coef3.u_macro``
     - N2
     - 1
   * - 5
     - fail
     - ``u_lane0.u_coef4.u_macro``
     - N2
     - 1
   * - 6
     - fail
     - ``u_lane0.u_coef5.u_macro``
     - N2
     - 1
   * - 7
     - fail
     - ``u_lane1.u_coef0.u_macro``
     - S1
     - 3
   * - 8
     - fail
     - ``u_lane1.u_coef1.u_macro``
     - S1
     - 3
   * - 9
     - fail
     - ``u_lane1.u_coef2.u_macro``
     - S1
     - 3
   * - 10
     - fail
     - ``u_lane1.u_coef3.u_macro``
     - S2
     - 2
   * - 11
     - fail
     - ``u_lane1.u_coef4.u_macro``
     - S2
     - 2
   * - 12
     - fail
     - ``u_lane1.u_coef5.u_macro``
     - S2
     - 2
   * - 13
     - fail
     - ``u_power0.u_ram.u_macro``
     - west column
     - 0
   * - 14
     - fail
     - ``u_power1.u_ram.u_macro``
     - west column
     - 3
   * - 15
     - sticky alignment error
     -
     -
     -

``tap.json`` gives the same map. In run r08 the gate-level MBIST test with
a stuck bit planted in ``u_lane1.u_coef3`` read status ``0401``, which is
done and bit 10.

Changes from release 2.3
------------------------

Release 2.4 adds antenna diodes at the SRAM inputs (Keitele-TLC releases,
Release 2.4). It has release 2.3's RTL, floorplan, ports, pin positions,
supply taps, placement up to the clock tree, and scan chains. For the
chip the changes are these:

* Every SRAM input that logic drives has an ``sg13g2_antennanp`` beside
  its pin, so the netlist and the GDS hold 1,510 antenna cells at SRAM
  inputs, besides the 145 that antenna repair placed (Antennas). They
  load only the block's own nets.
* The routing, the hold buffers and the fill are new from global routing
  on. The worst setup slack at slow is +0.668 ns at 117.5 MHz and +0.158
  ns at 125 MHz (release 2.3: +0.760 and +0.250 ns), and the worst hold
  slack +0.036 ns at fast (+0.032 ns). The sign-off power in the workload
  window is 79.10 mW at 117.5 MHz and 84.12 mW at 125 MHz (79.03 and
  84.06 mW). Run r32 and the release runs of 37e48c5 give these.
* Every file of the hand-off set is written again from release 2.4's
  layout. The stages up to chain stitching are release 2.3's flow, and
  the stitch stage printed release 2.3's move and chain figures (16
  chains of 260 to 261 cells, 8 lockup latches, longest hop 147.7 um),
  but ``chains.json`` was not compared file by file with release 2.3's,
  so scan patterns are to be generated from release 2.4's. The port list,
  pin positions, outline, supply taps, TAP instructions, IDCODE and MBIST
  status map are release 2.3's, so IDCODE does not tell the two releases
  apart.

Changes from release 2.2
------------------------

Release 2.3 mends two defects of the TAP and reset logic and times
``scan_en`` at sign-off (Keitele-TLC releases, Release 2.3). It is a new layout of the same floorplan,
ports, pin positions and supply taps. For the chip the changes are these:

* Leaving scan mode, by instruction, through Test-Logic-Reset or by
  ``trst_n``, resets the ``clk_core`` domain from the moment the mode
  register clears, and ``spec_in_ready`` stays low until the third
  ``clk_core`` edge after it (Scan). In release 2.2 the instruction and
  Test-Logic-Reset exits left ``spec_in_ready`` high for two more cycles,
  and a beat accepted there was lost.
* ``trst_n`` clears the ``tdo`` flop, so ``tdo`` stays low after
  ``trst_n`` until the TAP next shifts, also with ``tck`` held low.
* The shift mode's SDC leaves ``scan_en`` free, and the shift mode's
  timing models carry its setup and hold arcs to ``clk_core`` and
  ``tck``, so the chip can time the tester's ``scan_en`` path into the
  block (Port budgets). The other modes hold it low as before.
* The worst setup slack at slow is +0.760 ns at 117.5 MHz and +0.250 ns
  at 125 MHz (release 2.2: +0.674 and +0.304 ns), and the worst hold
  slack +0.032 ns at fast (+0.055 ns). The sign-off power in the workload
  window is 79.03 mW at 117.5 MHz and 84.06 mW at 125 MHz (79.31 and
  84.34 mW). Run r29 gives all three.
* Every cell is placed anew, so the chains are ordered again: their
  lengths and lockup latches change, and scan patterns must be generated
  again from the release 2.3 netlist and ``chains.json``.
* Every file of the hand-off set is written again from release 2.3's
  layout. The port list, pin positions, outline, supply taps, TAP instructions,
  IDCODE and MBIST status map are release 2.2's, so IDCODE does not tell
  the two releases apart.

Changes from release 2.1
------------------------

Release 2.2 fills the row sites that release 2.1 left empty under the
floorplan's placement blockages (Decoupling). It is a drop-in for release
2.1. The fill stage reads the same routed database byte for byte, so every
logic cell, port, signal wire and timing figure is release 2.1's.

* The GDS, the DEF and the netlists hold 165,698 decap cells and 30,792
  plain fill cells, against 156,690 and 30,727 in release 2.1. The final
  DEF carries no placement blockage.
* The abstract, the SDC files, the timing reports and the chain and TAP
  descriptions of each grade equal release 2.1's byte for byte. The
  parasitics differ only in the date and in the name map, which lists the
  new cells. The Liberty models differ only in the block's ``area``
  attribute (4,754,843 against 4,642,275 um2), which counts the new cells.
* The sign-off power grows by the new cells' leakage (0.002 mW at the slow corner, 79.31 mW at 117.5 MHz and 84.34 mW at 125 MHz).

Changes from release 2.0
------------------------

Release 2.1 is release 2.0's layout with decap cells in the free row area
(Decoupling). It is a drop-in for release 2.0. Every logic cell, clock
buffer, port and signal wire is where release 2.0 has it, because the
fill stage reads the same routed database byte for byte, so the timing of
every path, the chains and the constraints are release 2.0's.

* The GDS, the DEF and the netlists hold 156,690 decap cells and 30,727
  plain fill cells in place of release 2.0's 174,321 fill cells. The
  netlist ``keitele_tlc.v`` lists them as it lists fill cells, as
  instances without signal pins.
* The abstract, the SDC and the timing reports of each grade are byte
  for byte those of run r21, and the parasitics differ only in the date
  and in the name map, which lists the decap cells. The Liberty models
  differ from release 2.0's only in the block's ``area`` attribute
  (4,642,275 against 4,641,857 um2), a rounding of the model writer. The
  sum of the Liberty areas of every instance is 4,642,355.6 um2 in both
  layouts.
* The sign-off power grows by the decap cells' leakage, 0.030 mW at the
  slow corner (79.31 against 79.28 mW at 117.5 MHz, 84.34 against
  84.31 mW at 125 MHz).

Changes from release 1.1
------------------------

Release 2.0 is a new layout of release 1.1's function, cycle for cycle,
signed off at two speed grades (Keitele-TLC speed grade). For the chip it
is a drop-in for release 1.1, and the changes are in timing only:

* ``clk_core`` may run at 8.0 ns (125 MHz) against the fast grade's
  limits, or at 8.51 ns (117.5 MHz) as before. The port budgets at 125 MHz
  are 3.2 ns on the west ports, 5.2 ns on the east ports and 4.0 ns on
  ``scan_en``, ``scan_in`` and ``scan_out`` (Port budgets); at 117.5 MHz
  they are release 1.1's.
* The bounds on ``rst_core_n``, ``trst_n`` and both crossings between
  ``tck`` and ``clk_core`` are 8.0 ns at both grades, where release 1.1
  had 8.51 ns.
* The MBIST run takes 163.99 us at 8.0 ns, against 174.45 us at 8.51 ns
  (MBIST run time).
* The outline, ports, pin sides, order and positions, supply taps, chain
  count and scan ports, TAP instructions, IDCODE and MBIST status map are
  release 1.1's, so IDCODE does not tell the two releases apart. ``make pins-check`` compares the final layout's 241 pins
  with release 1.1's table (``flow/pins_release_1_1.csv``): 241 of 241
  equal in run r21.
* Every cell is placed anew, so the chains are ordered again after
  placement: their lengths, order and lockup latches change, and scan
  patterns made for release 1.1 must be generated again from the release
  2.0 netlist and ``chains.json``.
* Every file of the hand-off set is written again from the release 2.0
  layout, and each grade has its own models, constraints and reports
  (Hand-off files).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r19)
     - release 2.0 (r21) at 117.5 MHz
     - release 2.0 (r21) at 125 MHz
   * - ``clk_core`` period
     - 8.51 ns
     - 8.51 ns
     - 8.0 ns
   * - setup slack at slow, func, capture, bist and jtag
     - +0.162 ns
     - +0.674 ns
     - +0.304 ns
   * - setup slack at slow, shift
     - +4.738 ns
     - +4.664 ns
     - +4.664 ns
   * - hold slack at fast, func, bist and jtag; capture and shift
     - +0.024 ns; +0.024 ns
     - +0.055 ns; +0.066 ns
     - +0.055 ns; +0.066 ns
   * - hold slack at slow, func
     - +0.100 ns
     - +0.178 ns
     - +0.178 ns
   * - clock insertion and skew at slow
     - 2.944 ns, 0.654 ns
     - 2.729 ns, 0.668 ns
     - 2.729 ns, 0.668 ns
   * - scan chain lengths, lockup latches
     - 16 chains of 256 to 258 cells, 8
     - 16 chains of 260 to 261 cells, 10
     - the same layout
   * - power in the workload window
     - 79.17 mW
     - 79.28 mW
     - 84.31 mW

Changes from release 1.0
------------------------

Release 1.1 adds an adaptation freeze (Keitele-TLC specification, section
Freeze). It is made as an ECO on the routed layout of release 1.0, which
keeps the outline, the pins and their order, and the placement of every
release 1.0 cell. The changes for the chip are these:

* Bit 10 of the configuration packet, ignored in release 1.0, is now
  ``freeze``. It must be 0 except to freeze, because a packet source that
  writes anything else there freezes chirps.
* No port, port budget, clock, scan procedure, memory BIST or TAP register
  changes. IDCODE is unchanged as well, so it does not tell the two
  releases apart.
* Every file of the hand-off set is written again from the ECO's final
  database, in run run r19, commit 43f0615. The
  chain description is written from the same database and the TAP
  description from the release 1.1 sources.
* The ECO's two new registers are stitched into existing chains, each
  between two ``clk_core`` flops, so no lockup latch is added. The lengths
  of those chains change, and scan patterns made for release 1.0 must be
  generated again from the release 1.1 netlist and chain description.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r17)
     - release 1.1 (r19)
   * - scan chain lengths
     - 16 chains of 256 to 257 cells
     - 16 chains of 256 to 258 cells
   * - chains that gained a register
     -
     - chain 4 (258 cells) and chain 6 (258 cells)
   * - setup slack at slow, func, capture, bist and jtag
     - +0.162 ns
     - +0.162 ns
   * - setup slack at slow, shift
     - +4.737 ns
     - +4.738 ns
   * - hold slack at fast, every mode
     - +0.024 ns
     - +0.024 ns
   * - hold slack at slow, func
     - +0.100 ns
     - +0.100 ns
