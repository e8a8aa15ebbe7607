r31: the layout and sign-off run of release 2.4
================================================

``make signoff THREADS=8`` in the project's checkout, into an empty build
folder, started at 18:35:35 with ``make cts THREADS=8`` and went on with
``make signoff THREADS=8`` at 18:43:00. The layout stages ran the flow of
commit 260527c, which puts a diode beside each SRAM input that logic
drives. The stages up to the clock tree are release 2.3's flow unchanged.
The sign-off part (``make release-signoff``, a make of its own) read the
Makefile of commit c9b34ae, which adds the strict antenna check beside the
sign-off runs and changes nothing that the layout stages read. The
checkout was not a clean clone: its working tree held the uncommitted
edits that became c9b34ae while the layout stages ran.

Why
---

Release 2.3's GDS, read with the gates and wire inside the SRAMs by a
stricter form of the kit's antenna deck (one that counts a driver or diode
only from the metal layer that joins it), broke the antenna rule on one
net while sign-off's antenna check and the flow's ``check_antennas``
passed:

.. code-block:: text

   u_lane1.u_coef0.u_macro/A_ADDR[4] (net net23275): 235 on Metal4, against 200

That figure was not measured here: release 2.3's build folder was gone
when this run started, and the rebuild of its layout for the check is in
the section Release 2.3's layout below. The SRAM views give each input an
``ANTENNAPARTIALMETALAREA`` for the macro's own wire (A_ADDR[4]: 14.73
um2 of Metal2 over 0.20085 um2 of gate, a ratio of 74 of the 200), and
``check_antennas`` found no violation on release 2.3's routed database, so
it did not add that wire to the block's. A long route to an
SRAM input whose driver joins it only on Metal4 or Metal5 therefore passes
in the routed database and fails in the GDS.

The mend (``flow/scripts/sram_diodes.tcl``, commit 260527c): after the
global-route repairs, every SRAM input whose net is driven by logic gets
an ``sg13g2_antennanp`` in the first row outside the macro's 10 um halo,
under the pin, connected to its net and legalized; an input that has a
diode within 30 um of its pin keeps it, and inputs on a tie cell's net
(each with its own tie cell within 60 um) are left out. Each ECO round
runs the same procedure after its edits, so an input whose net was split
by a repair gets a diode again.

Layout
------

.. code-block:: text

   sram diodes: 1384 added, 84 inputs already had one, 2580 inputs on tie cells left out     (global route)
   sram diodes: 98 added, 1370 inputs already had one, 2580 inputs on tie cells left out     (ECO 1)
   sram diodes: 28 added, 1440 inputs already had one, 2580 inputs on tie cells left out     (ECO 2)

The detailed placement after the first insertion moved cells by 0.2 um
on average and 21.8 um at most. The global route's antenna repair then
found 131 violations and cleared them in three rounds with 104 jumpers
and 102 diodes (``GRT-0012``, ``GRT-0302``, ``GRT-0015``); detailed
routing ended with no violation and no antenna violation.

``runs/r31/count_diodes.tcl`` on the final database:

.. code-block:: text

   diodes: 1384 from SRAM inputs, global route
   diodes: 145 from repair_antennas
   diodes: 98 from SRAM inputs, 6_eco
   diodes: 28 from SRAM inputs, 6_eco2
   SRAM inputs driven by logic: 1468, with no diode on their net: 0
   nearest diode  10 to  15 um from the pin: 81 inputs
   nearest diode  15 to  20 um from the pin: 744 inputs
   nearest diode  20 to  25 um from the pin: 490 inputs
   nearest diode  25 to  30 um from the pin: 128 inputs
   nearest diode  30 to  35 um from the pin: 21 inputs
   nearest diode  35 to  40 um from the pin: 4 inputs

The distance is from the pin's centre to the diode's origin. The 1,510
diodes at SRAM inputs take 8,219 um2.

The stitch stage made r29's move again, and the chains are r29's:

.. code-block:: text

   scan_stitch: u_lane0.c_3\[6\]$_DFF_P_ has no chain cell within 150 um, the nearest u_lane0.c_4\[8\]$_DFF_P_ at 152.2 um; moved by -0.7, 21.5 um
   scan_chains: 4171 cells in 16 chains, lengths 260 to 261, longest hop 147.7 um, 0 hops over 150 um, 8 lockup latches

The finish stage's report (``reports/6_fill.rpt``):

.. code-block:: text

   sg13g2_decap_4     14054 cells     101998.3 um2
   sg13g2_decap_8    150551 cells    1912118.1 um2
   sg13g2_fill_1      15674 cells      28438.9 um2
   sg13g2_fill_2      15456 cells      56086.7 um2
   decap share of the free row area: 96.0% (2014116.5 of 2098642.1 um2)
   fill: PASS, every one of 1560274 row sites holds a cell

.. code-block:: text

   bdeda7c10619533f13f0d9883a1ab02cca6c3fb9  6_final.odb
   de9d7c20fadb940bd3a5ff5ea69e083132f9cee1  6_final.def
   103101148e34e778e5de691aa56f1ee328effc43  6_final.v

.. list-table:: Wall time by stage
   :header-rows: 1

   * - stage
     - r30
     - r31
   * - synthesis (units, then the block)
     - 38 s, 53 s
     - 30 s, 41 s
   * - floorplan, scan, power grid
     - 8 s
     - 5 s
   * - placement, stitching
     - 3:05, 1:10
     - 2:34, 1:09
   * - clock tree and repair
     - 2:53
     - 2:20
   * - global route and repair
     - 9:02
     - 5:29
   * - detailed route
     - 14:23
     - 13:04
   * - ECO 1 (extraction, round)
     - 0:36, 17:08
     - 0:24, 7:20
   * - ECO 2 (extraction, round)
     - 0:31, 4:00
     - 0:23, 3:36
   * - decap, fill and GDS
     - 4:30
     - 3:50

The hand-off views and their read-back ran from 19:17 to 19:35, and the
stage reports to 19:38.

First pass: sign-off stopped on a netlist name
----------------------------------------------

``make release-signoff`` started both grades' sign-off runs at 19:39 with
the strict antenna check beside them. Lock, design, size, placement,
antenna, LVS (11 of 11), grid, coverage, bench (16 of 16), parasitics,
electrical, slack (99 of 99), corners, routing, clocks, constraints,
exceptions, SDC and, at 125 MHz, DRC (3 of 3) passed, but every check
that reads the final netlist in Yosys stopped:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 10 s
           error run: yosys exited with 1: .../layout/final.v:51229: ERROR: syntax error, unexpected TOK_CONSTVAL, expecting TOK_ID or '#'

and the same for structure, crossings, equiv, power, ir and the final
netlist's gate-level simulation. Line 51229 is
``sg13g2_antennanp 6_eco2_sram_diode_0 (.A(net25018));``: the ECO rounds
named their diodes after the stage, ``6_eco_sram_diode_N`` and
``6_eco2_sram_diode_N``, and the netlist writer does not escape a name
that starts with a digit. The run was stopped at 20:25. Commit 37e48c5
names them ``sram_diode_<stage>_N``, which changes only the ECO stages'
inputs.

The strict antenna check of this first GDS, run by hand at 19:17 beside
the views, passed in 20.3 minutes with the four standing gates given
below.

Second pass: ECO stages, GDS and views again
--------------------------------------------

``make final views pd-reports build/keitele_tlc/6_final.png THREADS=8``
from 20:25 ran both ECO rounds, the finish stage, the views and the
stage reports again on r31's routed database, and ended at 21:00. The
ECO rounds made the same edits:

.. code-block:: text

   sram diodes: 98 added, 1370 inputs already had one, 2580 inputs on tie cells left out     (ECO 1)
   sram diodes: 28 added, 1440 inputs already had one, 2580 inputs on tie cells left out     (ECO 2)

The final DEF, with its lines sorted, equals the first pass's (as copied
by the stopped sign-off run) once the 126 ECO diodes are renamed, so
every placement, wire and figure is the first pass's. Yosys reads the new
netlist (``read_verilog``, exit status 0) and stops on the first pass's
at line 51229 as sign-off did.

.. code-block:: text

   d9a5016e63cf77bec8916029d8103d15f5d19f82  6_final.odb
   8b2573a2e354e1f08dee3450f834a99c5960d0df  6_final.def
   7b810eff152e9b03ef4d7ca870fffcc3813c1d9e  6_final.v

Timing
------

From the hand-off timing reports (``runs/r31/timing_summary.txt``; the
first pass gave the same):

.. list-table:: Worst slack (ns) by mode and corner, r31, against r29
   :header-rows: 1

   * - mode
     - setup slow / typ / fast at 8.51 ns
     - setup slow / typ / fast at 8.0 ns
     - hold slow / typ / fast (both grades)
   * - func, bist, jtag
     - +0.668 / +1.561 / +1.958 (r29 +0.760 / +1.535 / +1.937)
     - +0.158 / +1.351 / +1.748 (r29 +0.250 / +1.325 / +1.727)
     - +0.107 / +0.059 / +0.042 (r29 +0.091 / +0.047 / +0.034)
   * - capture
     - the same
     - the same
     - +0.216 / +0.132 / +0.049 (r29 +0.209 / +0.125 / +0.044)
   * - shift
     - +4.840 / +5.551 / +5.948 (r29 +4.803 / +5.525 / +5.927)
     - the same
     - +0.216 / +0.128 / +0.036 (r29 +0.209 / +0.124 / +0.032)
   * - ``scan_en`` in shift, 4,225 endpoints
     - setup +6.364 / +7.627 / +8.376 (r29 +6.380 / +7.638 / +8.361)
     - the same
     - +0.340 / +0.203 / +0.130 (r29 +0.339 / +0.203 / +0.130)

The worst setup path at slow is r29's, from ``u_lane1.r_5[17]`` to
``u_lane1.u_update.carry_q_6[17]``, 0.092 ns slower; the record check
allows 2% of the period (0.16 ns at 8.0 ns). The cause of the loss was
not traced. The diodes' detailed placement at global route moved cells
by up to 21.8 um, after the timing repairs of that stage.

Project checks
--------------

The project checks of ``make release-signoff`` ran by the same make
commands (``THREADS=1``) from 20:43, beside the views and then the
release runs. ``ir-shift`` ran first before the views had written the
final SPEF and failed as it should (``ir shift: FAIL,
build/keitele_tlc/6_final_slow.spef is older than
build/keitele_tlc/6_final.odb``); it passed when run again after them.

Every check passed:

.. code-block:: text

   check_chains: 16 chains, lengths 260 to 261, longest hop 147.7 um (chain 4: u_lane1.u_residual.sum_q_q[4]$_DFF_P_ to u_lane1.u_coef0.rd_data[1]$_DFF_P_), 8 lockup latches
   hold share: 486 hold cells, 7963.4 um2 of 723310.6 um2 of standard cells (no macros, fill, decap, tap or antenna cells)
   hold share: PASS 1.10% of cell area, limit 10%
   utilization: 52355 standard cells 732319 um2, 14 macros 1922843 um2
   utilization: PASS utilization 53.41%, limit 52.5 to 53.5%
   utilization: PASS aspect ratio 1.602:1 (core), 1.592:1 (die), limit 1.55 to 1.65
   pins: PASS 241 of 241 ports equal to release 1.1, die 0.000 0.000 2852.160 1791.720 um equal
   fill: PASS, every one of 1560274 row sites holds a cell
   ir shift: total power 35.93 mW at the slow corner (internal 23.18, switching 12.66, leakage 0.099 mW)
   ir shift: PASS VDD as built worst drop 2.74 mV, 0.25% of 1.08 V, limit 2% (clkbuf_0_clk_core at 271.9, 654.4)
   ir shift: PASS VSS as built worst drop 2.67 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_185_clock_north_root_x_regs at 449.7, 1134.3)
   ir shift: PASS VDD without spacer cells worst drop 2.76 mV, 0.26% of 1.08 V, limit 2% (clock_tck_delay_3423445 at 33.1, 19.4)
   ir shift: PASS VSS without spacer cells worst drop 2.71 mV, 0.25% of 1.08 V, limit 2% (clkbuf_leaf_189_clock_north_root_x_regs at 456.0, 1134.3)
   decap capacitance: PASS block total 5.593 nF between VDD and VSS (164605 decap cells, build/keitele_tlc/6_final.def)
   antenna strict: PASS, no ratio over 220 on metal or 20 on vias, 4 gates standing

The TAP description had been written by the views (``make: Nothing to be
done for 'tap-description'``). At each grade, on the final netlist: scan
shift 16 of 16 chains; scan exit by BYPASS 8 of 8 (``spec_in_ready rose in
cycle 3 after the exit``) and ``trst_n`` in mid-shift 9 of 9
(``spec_in_ready high in cycle 1 after the release of trst_n``), in
Verilator and in Icarus four-state; no unknown control output after
reset; MBIST through the TAP done with fail bits ``00000000000000``, then
``00001000000000`` (status ``0401``) with the injected fault, after 175.9
us at 8.51 ns and 169.9 us at 8.0 ns. The strict antenna check of the
second GDS gave the first pass's four standing gates, in 19.7 minutes:

.. code-block:: text

   antenna strict: stands (up to 220): keitele_tlc gate at (222.025, 972.180): 201.8 on Metal3, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (221.140, 973.910): 201.8 on Metal3, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (2262.670, 1155.350): 200.7 on Metal3, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (2262.410, 1153.620): 200.7 on Metal3, against 200 (5 markers)

They lie in ``u_aligner.shadow_angle_count[2]`` and
``u_lane0.u_collar5.bist_addr[7]``, whose inputs are all driven by logic
cells.

Release runs
------------

From 21:00:41, beside the project checks and the rebuild of release
2.3's layout (below), ``signoff run signoff/<grade>.toml -j 7 --release
--out build/release/<grade>`` ran in a clone of commit 37e48c5 whose
``build/keitele_tlc`` links to r31's build folder:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 897 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS keitele_tlc: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       10 of 10 items passed, 768 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS keitele_tlc_125: 31 passed; not applicable: frozen, rebuilt, levels

They took 59:50 (117.5 MHz) and 62:28 (125 MHz). The record check
compared with r29's figures (``runs/signoff.csv``, commit b757b9d):

.. code-block:: text

   setup_slack_ns 0.66775, recorded as 0.75999 (within 0.17)
   setup_slack_ns 0.15775, recorded as 0.24998 (within 0.16)       (125 MHz)
   hold_slack_ns 0.035938, recorded as 0.032327 (within 0.17)
   cell_area_um2 7.3232e+05, recorded as 7.222e+05 (within 1.44e+04)
   wire_length_um 3.3706e+06, recorded as 3.3543e+06 (within 6.71e+04)
   power_mw 79.095, recorded as 79.031 (within 1.58)
   power_mw 84.123, recorded as 84.056 (within 1.68)                (125 MHz)

The 125 MHz setup slack lies 0.092 ns under the recorded figure, within
the 0.16 ns allowed; the figures were not recorded again. Every other
check passed at both grades: DRC 3 of 3 (590 KLayout rules, 0 markers),
LVS 11 of 11 (``compared 248104 instances, 51689 nets and 241 ports``),
routing 6 of 6 (0 of 51,427 signal nets open), antenna 1 of 1, slack 99
of 99, bench 16 of 16, gate-level simulation 24 of 24, coverage 535 of
535 lines and 242 of 242 branches, and 28 of 30 mutants caught (19 of 20
in control) with release 2.3's survivors. The command's IR analysis gave
0.668% (VDD 7.21 mV) at 79.10 mW and 0.709% (VDD 7.66 mV) at 84.12 mW,
and the clock pin slew at typ was 128.9 ps at
``u_lane1.u_update.carry_i_6[2]``. The worst port skew at slow in func
mode was 0.243 ns on ``clk_core`` and 0.347 ns on ``tck``, and 0.356 ns
on ``clk_core`` in shift mode.

``.ci/run`` on a clean clone of 37e48c5 with an empty HOME, at nice 19
beside the release runs, passed its 13 targets in 1,200 s.

Release 2.3's layout and the strict check
-----------------------------------------

Release 2.3's build folder was gone. In a clone of commit 151dfdb (release
2.3's flow) whose build folder held a copy of r31's stages up to the
clock tree, ``make final THREADS=8`` at nice 10 ran from 19:43 beside
r31's sign-off. Make ran the stitch stage again, whose database came out
with the content of r31's (the clock-tree stage's input hash was
unchanged, so make kept r31's ``5_cts.odb``), and every stage from global
routing on. It built release 2.3's layout again, byte for byte:

.. code-block:: text

   c45911231e79f1462f6d176cc118a0aef391b43a  6_final.odb   (r29, r30: the same)
   7cfb4e88035377284252d816584d0a455d97c1db  6_final.def   (r29, r30: the same)
   578ad7023d1073be9f745d37945c586a80409e5a  6_final.v     (r29, r30: the same)

So r31's clock-tree database leads to r29's layout under release 2.3's
flow: r31 and r29 share every stage up to the clock tree.
The strict antenna check on this GDS printed:

.. code-block:: text

   antenna strict: /var/cache/keitele_tlc/old23/keitele_tlc/6_final.gds (keitele_tlc), 108 markers in 18.8 min, report /var/cache/keitele_tlc/old23/antenna/antenna_strict.lyrdb
   antenna strict: stands (up to 220): keitele_tlc gate at (839.170, 714.980): 214.2 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (839.170, 713.380): 214.2 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (2274.340, 1605.720): 213.1 on Metal2, against 200 (6 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (2274.340, 1604.120): 213.1 on Metal2, against 200 (6 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (976.190, 1568.380): 212.1 on Metal4, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (976.190, 1566.355): 212.1 on Metal4, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (839.170, 187.040): 208.1 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (839.170, 185.015): 208.1 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (993.870, 224.380): 207.9 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (993.870, 222.780): 207.9 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (557.650, 224.380): 206.4 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (557.650, 222.780): 206.4 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (1515.190, 1073.120): 205.7 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (1515.190, 1071.520): 205.7 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (1541.710, 1073.120): 203.4 on Metal2, against 200 (6 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (1541.710, 1071.520): 203.4 on Metal2, against 200 (6 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (1517.740, 1077.780): 202.6 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (1517.740, 1075.755): 202.6 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (222.025, 972.180): 201.8 on Metal3, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (221.140, 973.910): 201.8 on Metal3, against 200 (5 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (593.010, 1568.380): 201.8 on Metal4, against 200 (4 markers)
   antenna strict: stands (up to 220): keitele_tlc gate at (593.010, 1566.355): 201.8 on Metal4, against 200 (4 markers)
   antenna strict: over: keitele_tlc gate at (839.170, 182.380): 233.6 on Metal4, against 200 (4 markers)
   antenna strict: over: keitele_tlc gate at (839.170, 180.780): 233.6 on Metal4, against 200 (4 markers)
   antenna strict: FAIL, 2 gates over the limits, 22 gates standing

The two gates over the limit and 20 of the 22 standing gates lie inside
SRAMs (``u_lane1.u_coef0``, ``u_lane1.u_coef3``, ``u_lane0.u_coef0``,
``u_lane0.u_coef2`` and ``u_lane0.u_coef4``); the gates over the limit,
at 233.6 on Metal4, are in ``u_lane1.u_coef0.u_macro``, the macro of the
fault that was reported at ``A_ADDR[4]``. Which pin each gate belongs to
was not traced. The other two standing gates are the
``u_aligner.shadow_angle_count[2]`` gates that stand in r31 as well, at
the same 201.8. In r31's GDS no gate inside an SRAM has a marker.

