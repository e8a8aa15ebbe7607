r09 to r14: the frozen outline, fitted estimates, and two stops on the way
==========================================================================

Runs r09 to r11 take the flow to the outline fixed at RTL freeze, 5,880
sites by 466 rows (2,822.40 x 1,761.48 um, Floorplan and clocking,
Outline). Run r09 kept the old wire estimates, r10 is the first clean
``make signoff`` with the estimates fitted to the extraction
(``runs/rc_fit.rst``), and r11 reran its global-route stage to find a
cure for the stop that ended r10. Run r12, the second clean run, stopped
in the first ECO round, and r13 and r14 were stopped by hand.

r09: old estimates at the frozen outline
----------------------------------------

Run r09 (commit d38eff9, 8 threads) reused run r06's synthesis and ran
floorplan to detailed routing. The floorplan stage first stopped on the
supply taps, which the grid now places 3.78 um further north::

    Error: pdn.tcl, 41 signoff/keitele_tlc.toml: VDD source at (479.48, 1785.94) on TopMetal1,
    the grid puts it at (479.48, 1789.72); run 'make supply-taps'

``make supply-taps`` wrote the ten new points into the configuration, and
the stage passed. Placement gave 51.86% (655,624 um2 of cells) and 53.00%
at the frozen area. Global routing had no overflow, started at -0.85 ns of
estimated setup slack and ended with 2,628,942 um2 of design area. The
run was stopped in detailed routing once r10 had started, since its
estimates were the ones being replaced.

r10: first clean run, stopped at global route
---------------------------------------------

Run r10 was ``make signoff THREADS=8`` on a clean clone of commit
1f002fc, into an empty build folder. With the fitted estimates the placed
design showed -0.587 ns (TNS -11.60 ns) at the slow corner, against
r09's old estimate, and global routing started at -1.40 ns. Setup repair
left -0.250 ns, and the removal of 117 chained rebuffer cells that
follows it stopped the stage::

    repair: 117 chained rebuffer cells removed
    [ERROR GRT-0267] Net _36179_ has disconnected segments.
    [WARNING EST-0165] Exception during parasitic update: GRT-0267.

In ``5_cts.odb``, ``_36179_`` runs from a NAND gate to an inverter and to
``rebuffer23689``, a cell of the clock-tree stage's setup repair. The stop
came in the first parasitic update from the global route after the
removal. Whether the removal took ``rebuffer23689`` was not traced. In r09
the same step removed 76 cells without this stop.

r11: the global-route stage again
---------------------------------

Three versions of the stage were run on r10's ``5_cts.odb``:

.. list-table::
   :header-rows: 1

   * - version
     - threads
     - result
   * - removal between ``global_route -start_incremental`` and
       ``-end_incremental``, estimate from placement during the removal
     - 8
     - the same GRT-0267 on ``_36179_``, now from the router's own update
   * - estimate from placement during the removal, then a full global
       route of the block
     - 8
     - passed: 0 overflow, design area 2,637,112 um2, hold buffers 1.51%
   * - no removal
     - 6
     - passed: design area 2,638,181 um2

The second version keeps the removal, which r06 needed, and costs one more
global route (about a minute). It went into ``flow/scripts/route.tcl``
(commit a320a8f). Its database read, on the fitted estimate::

    slow: setup WNS -0.273 ns, TNS -0.479 ns, 7 failing; hold WNS 0.082 ns
    fast: setup WNS 1.759 ns; hold WNS 0.050 ns

The estimate is now about 0.13 ns pessimistic on the worst paths
(``runs/rc_fit.rst``), so these seven endpoints are expected to close in
the two ECO rounds.

r12: second clean run, stopped in the first ECO round
-----------------------------------------------------

Run r12 was ``make signoff THREADS=8`` on a clean clone of commit a320a8f.
Its stages up to the clock tree gave the same databases as r10, byte for
byte, and its global route those of r11's second version. Detailed
routing took 16 min 16 s with no violation. On the extraction the routed
block read::

    eco: setup 0.106 ns, hold -0.015 ns, 11 slew, capacitance or fanout violations

The first ECO round repaired these on the estimates and routed 846 nets
again. The router then stopped, as in r05 and r06, on off-grid access
segments of untouched nets at the SRAM pins and ports::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(30.72, 0.42) end=(31.2, 0.84), layer Metal2 on net tdo

84 such nets were named. The round's recovery, which clears the wires of
all 4,565 nets at macro pins and ports and routes again in the same
session, then left 5,107 pins unreached and stopped on DRT-0206
(checkConnectivity). Run r11's second version, taken on to detailed
routing at 6 threads, stopped in the same way.

r12's ECO stages were then run again on a copy of its folder, where
``6_route.spef`` already existed:

.. list-table::
   :header-rows: 1

   * - version
     - first ECO round
     - second ECO round
   * - nets at macro pins and ports cleared ahead of every route (commit
       2d6c806)
     - passed, 13 min 36 s, three routes for antennas; the extraction was
       read from the existing file
     - stopped: the first route started at 321,991 violations and left
       5,225 pins unreached (DRT-0206); the round had extracted
       ``6_eco.odb`` in its own session
   * - and the extraction in a session of its own ahead of each round
       (commit 340cd1e)
     - passed again, 25 min 46 s at 4 threads
     - first route from 1,487 violations to 0

So the stop comes from extracting in the session that then routes, not
from the nets themselves: the extraction rewrites the encoding of the
wires, and the router reads diagonal segments back (DRT-1010) or loses
pins (DRT-0206). Both ECO stages now read an extraction made by
``flow/scripts/extract.tcl`` in a session of its own, and
``read_extracted`` refuses to extract where a route follows.

Runs r13 and r14 were clean runs of commits 2d771f6 and 2d6c806, stopped
by hand in detailed routing. Commit 2d771f6 had dropped the
``edge_nets`` procedure with the comment above it (``invalid command
name "edge_nets"``), and 2d6c806 still extracted in the routing session.
Run r15 is the clean ``make signoff`` of commit 340cd1e.
