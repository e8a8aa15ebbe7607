r22: the sign-off run of release 2.1
====================================

``make signoff THREADS=8`` on a clean clone of commit dd542ac into an empty
build folder, from 17:58:21 to 20:49:18 (10,257 s, 2 h 51 min; ``rc=0``). The
clone differs from release 2.0's commit 80e826e in the finish stage (decap
cells in every free gap of four sites or more), the decap capacitance
check with its planted fault, and documents. Its first 25 minutes ran
beside the trial d01's sign-off runs (13 jobs), so synthesis to global
route took longer than in r21. The release runs followed on r22's build
folder, started by hand at 20:20 once both sign-off runs had ended and
beside the project checks: ``signoff run signoff/keitele_tlc.toml -j 7
--release --out build/release/keitele_tlc`` and the same for
``keitele_tlc_125``.

The database that enters the finish stage equals release 2.0's byte for
byte, so every cell and wire before fill is release 2.0's:

.. code-block:: text

   671b1bcd43a979050547c744568c4a82acac222d  r22/keitele_tlc/6_eco2.odb
   671b1bcd43a979050547c744568c4a82acac222d  r21/keitele_tlc/6_eco2.odb
   3a153a8175d5ffbc30f897bb0723a58434afdff4  r22/keitele_tlc/6_final.odb  (equal to trial d02's)
   47a1e10ea5d93acff378685aae2c8698017ae13d  r22/keitele_tlc/6_final.def  (equal to trial d02's)

.. list-table:: Wall time by stage
   :header-rows: 1

   * - stage
     - r21
     - r22
   * - synthesis (units, then the block)
     - 29 s, 39 s
     - 37 s, 46 s
   * - floorplan, scan, power grid
     - 5 s
     - 8 s
   * - placement, stitching
     - 2:29, 1:00
     - 3:19, 1:11
   * - clock tree and repair
     - 4:28
     - 5:03
   * - global route and repair
     - 6:03
     - 7:11
   * - detailed route
     - 16:18
     - 17:01
   * - ECO 1 (extraction, round)
     - 0:33, 17:02
     - 0:29, 15:28
   * - ECO 2 (extraction, round)
     - 0:32, 4:31
     - 0:25, 4:02
   * - decap, fill and GDS
     - 1:17 (fill only)
     - 3:24
   * - picture, hand-off views of both grades, read-back
     - 16 min
     - 16 min (18:58 to 19:14)
   * - sign-off, both grades side by side
     - 46:11 (117.5 MHz), 47:41 (125 MHz)
     - 57:29 (117.5 MHz), 53:05 (125 MHz)
   * - project checks
     - 36 min, beside the release runs
     - 34 min (20:15 to 20:49), beside the release runs
   * - release runs, side by side
     - 38:11, 38:20
     - 50:59, 51:19

In the sign-off runs, DRC took 3,444 s and 3,180 s (r21: 2,765 s) and
LVS 1,767 s and 943 s (r21: 768 s), since the decap cells add devices and
Metal1 shapes to both decks.

Sign-off
--------

Both sign-off runs gave SIGNOFF PASS: ``keitele_tlc: 30 passed`` and
``keitele_tlc_125: 30 passed``, with frozen, rebuilt, levels and faults
not applicable, and ``record`` 19 of 19 against ``runs/signoff.csv`` at
both grades. DRC 3 of 3 (862 rules, 0 markers), LVS 11 of 11
(``compared 238031 instances, 51323 nets and 241 ports``, r21: 224,935
instances), routing 6 of 6 and antenna 1 of 1 items passed at both.

Every timing figure equals r21's to the picosecond, and the timing
reports of the hand-off set equal r21's byte for byte.

.. list-table:: Worst slack (ns) by mode and corner, r22 (r21 the same)
   :header-rows: 1

   * - mode
     - setup slow / typ / fast at 8.51 ns
     - setup slow / typ / fast at 8.0 ns
     - hold slow / typ / fast (both grades)
   * - func, bist, jtag
     - +0.674 / +1.464 / +1.917
     - +0.304 / +1.254 / +1.707
     - +0.178 / +0.105 / +0.055
   * - capture
     - +0.674 / +1.464 / +1.917
     - +0.304 / +1.254 / +1.707
     - +0.178 / +0.124 / +0.066
   * - shift
     - +4.664 / +5.454 / +5.907
     - +4.664 / +5.454 / +5.907
     - +0.178 / +0.124 / +0.066

.. list-table:: Power and IR drop, r21 against r22
   :header-rows: 1

   * - figure
     - r21
     - r22
   * - power at 8.51 ns, workload window
     - 79.277 mW
     - 79.307 mW
   * - power at 8.0 ns, workload window
     - 84.307 mW
     - 84.337 mW
   * - leakage (both grades)
     - 0.066 mW
     - 0.096 mW, of which 0.030 mW in the decap cells
   * - IR drop at 8.51 ns
     - 0.68% (7.35 mV)
     - 0.67% (7.27 mV)
   * - IR drop at 8.0 ns
     - 0.72% (7.81 mV)
     - 0.72% (7.73 mV)
   * - scan-shift IR drop, VDD
     - 0.26% (2.83 mV)
     - 0.47% (5.13 mV)
   * - scan-shift IR drop, VSS
     - 0.25% (2.71 mV)
     - 0.26% (2.80 mV)

The decap leakage is the sum of ``leakage_w`` over the ``sg13g2_decap_*``
rows of the power check's ``instances.tsv`` at the slow corner, and the
rest of the power is r21's to 0.001 mW.

The scan-shift drop on VDD rose from 2.83 to 5.13 mV with the same power
(35.93 against 35.91 mW) and the same average drop (1.88 mV). The rise is
local: six cells on the rail at (450 to 465, 321) um lie 2.8 mV lower than
in r21, while the mean over all 50,614 cell pins moved by +0.003 mV and
other pockets moved by up to 1.6 mV either way. The decap cells add no
metal to the grid and 0.03 mW of leakage, so the change is taken to come
from how the analysis attaches each cell's current to its grid nodes,
which depend on every placed instance. This was not analysed further, and
the drop stays under a quarter of the 2% limit. Run i01 (runs/i01_scan_shift_ir.rst)
later traced the rise to the grid analysis, which cuts the decap cells'
Metal1 merged with the rail into slices of up to 390 ohm.

Project checks
--------------

Every project check of ``make signoff`` passed on the final netlist:

* once: chain check (16 chains of 260 to 261 cells, longest hop 141.8 um,
  10 lockup latches), TAP description, hold share (``PASS 1.15% of cell
  area``), utilization (``PASS utilization 53.11%``, aspect 1.602:1 core
  and 1.592:1 die), pins (``PASS 241 of 241 ports equal to release
  1.1``), scan-shift IR (above) and decap capacitance (``PASS block total
  5.319 nF between VDD and VSS (156690 decap cells,
  build/keitele_tlc/6_final.def)``)
* at 8.51 ns and again at 8.0 ns: scan shift 16 of 16 chains, scan exit 8
  of 8 and ``trst_n`` in mid-shift 9 of 9, each in two-state and
  four-state simulation, control outputs known after reset, and MBIST
  through the TAP (done after 175.9 us at 8.51 ns and 169.9 us at 8.0 ns), then with the
  injected fault ``status 0401, fail bits 00001000000000, expected
  00001000000000``
* the hand-off set of both grades was written and read back
  (``check_views: PASS``).

The hold share and utilization leave out the decap cells by master as
they leave out fill, and give release 2.0's figures on the 2.1 layout.

.. code-block:: text

   decap capacitance: sg13g2_decap_4 17.92 fF x 13643 placed = 244.5 pF
   decap capacitance: sg13g2_decap_8 35.47 fF x 143047 placed = 5074.6 pF

Hand-off set
------------

Against r21's hand-off folder, the abstract (``keitele_tlc.lef``), the
ten SDC files, the ten timing reports, ``chains.json`` and ``tap.json``
are equal byte for byte. The netlist and the GDS differ by the decap
cells. The three SPEF files differ in their date and name map only: with
the names resolved, the ``*D_NET`` sections of the slow corner hash the
same (SHA-1 6133c360...). Each of the 22 Liberty files differs in one line,
the block's ``area`` (4,642,275 against 4,641,857 um2). The sum of the
Liberty areas of every instance, read with OpenSTA on both final
databases, is 4,642,355.6 um2 in both, so the difference is a rounding of
the model writer, not a change of the block.

Release runs
------------

Both release runs gave SIGNOFF PASS: ``keitele_tlc: 31 passed`` and
``keitele_tlc_125: 31 passed`` (frozen, rebuilt and levels not
applicable), with ``faults`` 9 of 9 and ``record`` 19 of 19 at each, in
50:59 and 51:19. The eight faults of release 2.0 printed what they printed
in r21, and the new one, ``fill_without_decap``, printed ``no decap cell
(sg13g2_decap_4, sg13g2_decap_8) is placed`` at both grades.

Not run or not checked: the kit's density rules (left out by the
configuration, as at every release), a dynamic IR analysis, and the cause
of the local rise of the scan-shift drop on VDD.
