r19: clean make signoff of release 1.0 and the freeze ECO
=========================================================

Run r19 is ``make signoff THREADS=8`` on a clean clone of commit 43f0615,
into an empty build folder, in one piece. It built release 1.0, then ran
release 1.0's sign-off and project checks side by side with the freeze
ECO, the ECO's hand-off set, its sign-off and its project checks. It took
8,728 s (2 h 25 min).

Release 1.0's final database equals that of run r18 byte for byte
(``6_final.odb``, SHA-1 6591b1c4), and so its sign-off gave r17's
figures. The ECO's final database, netlist, DEF and chain description
equal those of trial run f04 byte for byte (``6_final.odb``, SHA-1
2a89b56a). The patched copy's netlist differs from f04's only in the
source paths of its attributes, since the clone lies in another folder.

::

    SIGNOFF PASS keitele_tlc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS keitele_tlc-freeze: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - stage
     - wall time in r19
   * - release 1.0: synthesis, and synthesis by unit
     - 37 s, 32 s
   * - floorplan, scan replacement, power grid
     - 6 s
   * - placement, chain stitching
     - 2 min 39 s, 1 min 4 s
   * - clock tree
     - 5 min 58 s
   * - global route
     - 7 min 33 s
   * - detailed route
     - 13 min 17 s
   * - first ECO round (extraction, round)
     - 30 s, 9 min 35 s
   * - second ECO round (extraction, round)
     - 27 s, 11 min 58 s
   * - fill and GDS
     - 1 min 7 s
   * - hand-off views and their read-back, stage reports
     - 7 min 55 s, 3 min
   * - release 1.0's sign-off command
     - 43 min 43 s
   * - freeze ECO: patched copy and its synthesis
     - 1 min 16 s
   * - start extraction, edit and route
     - 31 s, 3 min 58 s
   * - extraction, hold round
     - 28 s, 3 min 58 s
   * - fill and GDS
     - 1 min 9 s
   * - release 1.1's hand-off views and their read-back, stage reports
     - 9 min 3 s, 1 min 8 s
   * - the ECO's sign-off command
     - 40 min 55 s
   * - project checks, each release
     - about 14 min
   * - whole run
     - 8,728 s (2 h 25 min)

The ECO's flow and sign-off ran while release 1.0's sign-off and checks
did, so the two sign-off commands shared the cores.

The ECO's sign-off passed ``frozen`` (5 of 5), ``goals`` (9 of 9: 7 cells
added, none removed, moved or resized, 62 nets rerouted) and ``record``
(19 of 19 against the ECO's rows). Its worst slacks agree with release
1.0's within 1 ps in every mode and corner: setup +0.162 ns at slow and
hold +0.024 ns at fast in every mode, hold +0.100 ns at slow in func, shift
setup +4.738 ns at slow (release 1.0: +4.737 ns).

Every project check passed on both final netlists. On the ECO's: the chain
check (16 chains of 256 to 258 cells, longest hop 136.4 um, 8 lockup
latches), scan shift 16 of 16 chains, scan exit 8 of 8 and ``trst_n`` in
mid-shift 9 of 9 in both simulators, control outputs known after reset,
MBIST through the TAP (``fail bits 00001000000000, expected
00001000000000`` with the injected fault), hold cells 1.72%, utilization
53.10% at 1.602:1, and scan-shift drop 0.32% on VDD and 0.25% on VSS.

The release run was not repeated on r19's folder. It ran on trial run
f04's folder, whose ECO database is r19's byte for byte, and passed with
the six faults caught (runs/f01_f04_freeze_eco.rst).
