Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at the slow corner in mode func (bist gave the same figures),
with 5% OCV and 0.25 ns uncertainty, and hold the worst over all modes and
corners. Before the clock tree the clocks are ideal, so hold is not given.
The routed run's figures come from the sign-off run on the extracted
layout. Area is the standard-cell area without fill.
A record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - ``r01_first_placement``
     - 3ded9d0
     - detailed placement
     - +0.144
     - 0
     - not timed
     - not routed
     - not routed
     - 628,935
   * - ``r02_placement_density``
     - 1c2715f
     - detailed placement, chains stitched
     - -0.282
     - -0.38
     - not timed
     - not routed
     - not routed
     - 633,331
   * - ``r03_first_route``
     - f87eafc
     - GDS, full sign-off run
     - -0.769
     - -5.08
     - -0.165
     - 0
     - 0
     - 677,785
