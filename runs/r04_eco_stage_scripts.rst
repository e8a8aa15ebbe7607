r04: clock-tree, routing and ECO scripts after r03
==================================================

The stage scripts were revised after r03 and rerun on the same stitched
placement, with fitted wire resistance for the estimates (``rc.tcl``) and
an ECO stage on the routed database. These figures come from the flow's
own stage reports on extracted parasitics. ``signoff`` was not run on this
layout.

.. list-table::
   :header-rows: 1

   * - stage
     - func setup, slow
     - func hold, slow
     - func hold, fast
   * - detailed route
     - -0.211 ns (TNS -2.25)
     - +0.010 ns
     - 0.000 ns
   * - after the ECO
     - -0.040 ns (TNS -0.07, 3 endpoints)
     - -0.004 ns
     - -0.004 ns

The global route had no overflow. Detailed routing and the ECO left no
violation and no antenna violation. Hold buffers are 0.49% of the cell
area. About 26 SRAM input pins still exceed the macros' slew limit, and
SRAM clock pins reach 0.55 ns of slew at slow behind their clock gates,
so the clocks check at typical is expected to fail again.
