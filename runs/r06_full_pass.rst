r06: second pass to GDS and full sign-off run
=============================================

Run r06 took the RTL of commit 8beeda7 (macros idle in scan mode), with
every register kept apart in synthesis, through every stage to GDS, with
the floorplan of commit b7f0a47 (power macros on the west edge, the
north-west pocket blocked) and the ECO stage of commit abce7af, all at 6
to 10 threads. ``signoff run signoff/keitele_tlc.toml -D layout=build/r06
--record`` then judged it on commit 57fe6ef.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 54 s
     - 44,929 cells; synthesized by unit 37,984, or 36,892 without buffers
       (4,124 flops)
   * - placement
     - 3 min 43 s
     - 52% utilization
   * - stitch
     - 1 min 18 s
     - 16 chains of 256 and 257 cells, longest hop 140.6 um, 8 lockup
       latches
   * - clock tree and repair
     - 3 min 27 s
     - mean register arrival 2.796 ns at slow, macro clock pins 2.363 to
       2.434 ns (0.36 to 0.43 ns ahead); 33 leaves moved to their registers
   * - global route and repair
     - 10 min 10 s
     - no overflow (Metal2 39.5%, Metal3 43.9%); 85 useful-skew stages on
       27 leaves
   * - detailed route
     - 17 min 30 s
     - no violation, no antenna violation
   * - ECO
     - 10 min 1 s
     - setup -0.454 ns before it on extracted parasitics; 2,830 nets routed
       again, then 4,266 nets at macro pins and ports after a DRT-1010 stop
   * - fill and GDS
     - 1 min 7 s
     - ``6_final.gds``

The ECO's first attempt on r06 ran out of its five retries on DRT-1010,
each naming one more port net on the east edge. It now reroutes every net
at a macro pin or a port after the first such stop, and then finished
clean.

The setup miss is lane 1's power update, from the power macro's capture
flops through the barrel shift of the stored power, the three-row
carry-save stage and the 36-bit adder into ``p_new_3``. Three long wires
behind single-drive cells take 1.9 ns of it::

     1    0.069    0.915    0.750    6.380 ^ _45204_/Y (sg13g2_xnor2_1)
     1    0.053    0.137    0.509    6.889 ^ wire22812/X (sg13g2_buf_4)
     2    0.141    0.692    0.617    7.776 v _45222_/Y (sg13g2_nand2b_2)

The ECO repairs on estimated parasitics, which gave this path about 0.5 ns
more slack than the extraction did, so it stayed unrepaired. A second round
that only sized cells on the extracted parasitics stopped with a
segmentation fault inside ``repair_timing``, with ``-skip_buffering`` and
with ``-sequence sizeup,swap``, and is not in the flow.

Sign-off
--------

The run ended SIGNOFF OPEN: 27 checks passed, and slack and electrical
failed only on rows of ``signoff/pending``. It wrote ``runs/signoff.csv``.
DRC took 39 minutes (862 rules, main and extra decks, no marker)::

    OPEN  electrical   36 of 46 items passed, 293 s
    OPEN  slack        94 of 99 items passed, 295 s
    PASS  gatesim      24 of 24 items passed, 506 s
    PASS  rtl          6 of 6 items passed, 511 s
    PASS  ir           2 of 2 items passed, 619 s
    PASS  lvs          11 of 11 items passed, 666 s
    PASS  drc          3 of 3 items passed, 2357 s
    SIGNOFF OPEN keitele_tlc (not signed off): 27 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - item
     - r03
     - r06
   * - setup, slow (func, capture, bist, jtag)
     - -0.769 ns, 14 endpoints
     - -0.395 ns, 7 endpoints
   * - hold, worst over modes and corners
     - -0.165 ns, every mode
     - -0.031 ns, shift at fast only
   * - clock pin slew at typical
     - 221.7 ps
     - 85.5 ps
   * - slew misses at slow
     - 65 pins
     - 8 SRAM input pins
   * - registers without an RTL partner
     - 238
     - 0 (rtl passes)
   * - gatesim, final netlist
     - scan run fails
     - every run passes
   * - standard-cell area after routing
     - 677,785 um2
     - 711,395 um2
   * - utilization
     - 52.52%
     - 53.20%
   * - static IR drop, workload window
     - 0.66%
     - 0.69% (VSS), 0.64% (VDD)
   * - power, workload at slow
     - 76.8 mW
     - 80.2 mW
   * - hold buffers
     - 1.22%
     - 1.46%

The project's own checks on this layout: chains pass, the five gate-level
runs pass on ``6_final.v``, hold-buffer share 1.46%, IR drop at shift
activity 0.29% on each rail (36.0 mW), aspect ratio 1.603:1. Utilization
fails that check's 53.0% bound by 0.2 points. The hand-off views were
written, each corner's Liberty in a session of its own.
