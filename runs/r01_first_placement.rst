r01: first placement
====================

The first run of the flow on the full RTL (commit 3ded9d0) took the
netlist through synthesis, floorplan, scan replacement, the power grid and
detailed placement at a global-placement density of 0.60.

Synthesis gave 44,853 cells, 9,211 of them buffers that ABC adds and the
floorplan stage removes. A second synthesis that keeps each unit whole
gave 37,578 cells (36,485 without buffers): 13,095 and 13,137 in the
lanes, 3,639 and 3,642 in the power units, 2,944 in the output stage and
1,121 in the aligner, sequencer, TAP, MBIST controller and synchronizers.
One lane would give about 20,700, so two lanes are nearer the planned
31,000 and ``LANES`` stays at 2. The area script of ABC was kept, because
the restructuring script gave 82,172 cells and 0.97 mm2 of cells, more
than the outline holds.

Placed at the slow corner with ideal clocks, setup was met in func and
bist::

    func: worst setup slack 0.144 ns at u_output.head_q[*]
    utilization 51.53% (cells 628935 um2, macros 1922843 um2, core 4951652 um2)

The worst path runs from ``res_out_ready`` (5.5 ns input delay) through
the port buffer and a three-level buffer tree to the 65 enables of the
output register. The next are the output FIFO's read index (0.569 ns), the
final adder of the residual (0.61 ns) and the macro read into the capture
flops (0.69 to 0.93 ns).

The scan stitch on this placement met every chain target but the hop
limit. Four hops were 150.2 to 157.4 um, because the lanes packed into the
middle of their channels and left the capture flops at the macros' pin
edges more than 150 um from any other flop. Run r02 changes the density.
