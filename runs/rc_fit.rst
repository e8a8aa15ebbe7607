Parasitic estimate fitted to the extraction of run r06
======================================================

Repair before detailed routing works on parasitics estimated from the
global route (``estimate_parasitics -global_routing``) with the layer
values of ``flow/scripts/rc.tcl``. In run r06 the estimate gave lane 1's
power update (``u_power1.p_new_3``) about 0.44 ns more slack than the
extraction did, so repair never buffered its long nets and a targeted ECO
round had to close them. The layer and cut values were fitted again, net
by net, to the extraction of the routed block.

The comparison was run on run r06's databases. The estimate was made on
``6_grt.odb`` and the extraction read on ``6_route.odb`` (the same
netlist, with 31 antenna diodes added), using the slow copy of
``6_route.spef`` (kit rules, capacitance scaled by 1.12). Timing is setup
at the slow corner in mode func.

Cause
-----

With ``-global_routing``, each net's capacitance is exactly the sum of its
global-routed length on each layer times that layer's ``set_layer_rc``
value. No via capacitance is added and ``set_wire_rc`` takes no part, so
signal and clock nets share one value per layer. ``set_wire_rc -signal``
and ``-clock`` act only on ``-placement`` estimates.

Layer assignment and detour are not the cause. On signal nets the routed
length is 0.99 of the global-routed length on Metal3 and Metal5 and 0.97
on Metal4. Metal2 comes out at 0.76, where the global route's lengths
include the pin access. The error is in the capacitance per unit length, and it
grows with length:

.. list-table:: signal nets by main layer, estimate over extraction
   :header-rows: 1

   * - main layer
     - nets
     - mean length (um)
     - coupling share of extracted C
     - C before
     - C after
     - R before
     - R after
   * - Metal2
     - 27,851
     - 27
     - 0.27
     - 1.22
     - 1.10
     - 1.43
     - 1.06
   * - Metal3
     - 18,728
     - 81
     - 0.38
     - 1.02
     - 1.04
     - 1.32
     - 1.00
   * - Metal4
     - 1,060
     - 371
     - 0.28
     - 0.96
     - 1.03
     - 1.25
     - 1.01
   * - Metal5
     - 1,327
     - 521
     - 0.45
     - 0.56
     - 1.01
     - 1.20
     - 0.99

The platform's Metal5 capacitance (0.086 fF/um, 0.080 after the 0.93
scale) suits a sparse top layer. On this block Metal5 is the top routing
layer and carries the long nets, and the extraction gives 0.188 fF/um
there, 45% of it coupling. The long nets on the worst paths therefore had
half their capacitance in the estimate, and their drivers came out 0.1
to 0.6 ns fast:

.. list-table:: wire capacitance of long nets on the worst paths (fF)
   :header-rows: 1

   * - net
     - extracted
     - before
     - after
   * - ``net17283``
     - 142.5
     - 83.1
     - 131.7
   * - ``_00829_``
     - 136.0
     - 84.4
     - 106.7
   * - ``_06777_``
     - 103.8
     - 40.9
     - 79.3
   * - ``net17791``
     - 93.0
     - 38.4
     - 65.4

Resistance was 1.34 times the extraction's, mostly
from the cut count of the global route (237,844 Via1 against 125,724 in
the routed block) at 20 ohm each.

Fit
---

Capacitance and resistance of every net in the extraction were fitted by
least squares to the net's global-routed length on each layer and its
cut count, with the lengths taken from ``estimate_parasitics`` runs that
gave one layer unit capacitance at a time. The fit over signal nets is
hardly changed by leaving out nets under 100, 200 or 300 um. The
placement values were fitted in the same way over the Steiner lengths of
``estimate_parasitics -placement``.

.. list-table:: values in ``flow/scripts/rc.tcl``, slow corner
   :header-rows: 1

   * - layer
     - C before (fF/um)
     - C after (fF/um)
     - R before (ohm/um)
     - R after (ohm/um)
   * - Metal2
     - 0.157
     - 0.134
     - 0.515
     - 0.567
   * - Metal3
     - 0.170
     - 0.177
     - 0.515
     - 0.518
   * - Metal4
     - 0.155
     - 0.157
     - 0.515
     - 0.468
   * - Metal5
     - 0.080
     - 0.188
     - 0.515
     - 0.496
   * - cut, Via1 to Via4
     -
     -
     - 20 ohm
     - 14.4 ohm
   * - placement, signal
     - 0.161
     - 0.184
     - 0.515
     - 0.99
   * - placement, clock
     - 0.135
     - 0.152
     - 0.515
     - 1.01

The placement resistance is about twice the sheet value because it also
carries the pin access and detour of the routed nets, which a Steiner
length does not see. Every value is now set per corner, and the fast
corner takes the capacitance times 0.88 / 1.12, as sign-off does.
Before, both corners had the slow values.

Over all signal nets the estimate now gives 1.04 of the extracted
capacitance and 1.02 of the resistance, against 0.94 and 1.34 before.
Nets shorter than 30 um stay about 27% high, because the global route
gives them at least one routing cell of length.

Result on the worst paths
-------------------------

The comparison table at the end is written by ``make rc-compare
BUILD=build/rcfit`` (``flow/scripts/rc_compare.tcl``). It finds the 50
worst setup paths of the extraction and times each of them again on the
global-routed block through exactly the same pins, once with the values
of commit cc270f8 and once with the fitted ones. The script stops when a
database or the slow SPEF is missing (checked once on a folder without
the SPEF) or when the estimate cannot follow a path's pins. The placement
rows below were timed the same way with ``-placement`` on the same
database, outside the script::

    Before the fit: mean slack error 0.081 ns, worst 0.967 ns
    After the fit: mean slack error -0.131 ns, worst -0.656 ns

.. list-table:: slack error, estimated minus extracted (ns)
   :header-rows: 1

   * - paths
     - before, mean
     - before, worst
     - after, mean
     - after, worst
   * - 50 worst, global-route estimate
     - +0.081
     - +0.967
     - -0.131
     - -0.656
   * - 10 of lane 1's power update (``u_power1.p_new_3``)
     - +0.452
     - +0.528
     - -0.283
     - -0.312
   * - 50 worst, placement estimate
     - +0.462
     - +1.387
     - +0.154
     - +0.869

The worst setup slack of the block (``report_worst_slack -max``) reads as
follows. The placement lines are estimates on the same global-routed
database::

    extraction, 6_route                          worst slack max -0.45
    global-route estimate, before the fit        worst slack max -0.65
    global-route estimate, after the fit         worst slack max -0.77
    placement estimate, before the fit           worst slack max 0.31
    placement estimate, after the fit            worst slack max 0.06

Before the fit the estimate was optimistic on every long-net path, by up
to 0.97 ns on lane 1's NLMS update (``u_lane1.u_update``) and 0.44 ns on
lane 1's power update. After the fit the power update's data path is
0.13 ns slow and its slack 0.29 ns low, so repair before routing will now
buffer it. The placement estimate that the clock tree stage uses moved
from 0.46 ns optimistic on average to 0.15 ns. ``flow/scripts/place.tcl``
still takes the platform's values through ``open.tcl``. It should source
``rc.tcl`` as well, which is left for a later change.

Rerun on run r15
----------------

``make rc-compare THREADS=1`` was run again on the databases of the
clean run r15 (commit 340cd1e, whose global route already used the fitted
values; its detailed route equals run r16's byte for byte). Its own table
is not committed; its summary lines were::

    Before the fit: mean slack error -0.394 ns, worst -0.596 ns
    After the fit: mean slack error -0.374 ns, worst -0.516 ns

The 50 worst paths of the routed block are now lane 0's and lane 1's
residual registers (``res_data``), lane 1's NLMS update, lane 1's power
update and the output FIFO's head register. The long residual and update
paths (6.8 to 7.5 ns of data path) read 0.40 to 0.52 ns slower on the
fitted estimate than on the extraction, and about 0.08 ns slower still
with the values of commit cc270f8; the power update paths read 0.40 ns
slower after the fit and 0.11 ns slower before it. The estimate on these
paths is therefore pessimistic with either set of values. Where the
pessimism comes from (cell delays under estimated slews, via resistance,
or the global route's Metal2 length, which is 0.76 of the routed length)
was not traced.

Known errors
------------

145 clock nets carry the clock tree's non-default rules. The trunks that
were checked (``clk_core``, ``clock_south_root_x``,
``clknet_0_clock_south_root_x_regs``) have no coupling at all in the
extraction, and ``clock_south_root_x`` has 230 fF extracted against
321 fF estimated before the fit and 331 fF after. Because
``-global_routing`` has one value per layer for clock and signal nets,
the fit leaves the estimated clock arrivals late, by 0.32 ns on the
launch side and 0.27 ns on the capture side on average over the 50 paths.
Most of this cancels, but it takes 0.17 ns off lane 1's power update.

The u_power0 paths stay 0.55 to 0.66 ns pessimistic. They run through
many short nets, which the estimate puts 27% or more high, and one
net (``_01699_``, driven by ``_46143_``) with 499 ohm and 15.4 fF
estimated against 134 ohm and 6.9 fF extracted. Seven of the nine paths
of lane 1's NLMS update stay 0.22 to 0.44 ns optimistic, because their
long nets see more coupling than the block's average (64 of the 93 fF
extracted on ``net17791``, against 45% on Metal5 nets overall). A single value per layer cannot follow the coupling
of a crowded channel.

The fitted values have not been through a flow run. The fast-corner
values are scaled, not fitted, and hold was not compared. Run r08's
layout was not used.

Comparison table
----------------

The table below is the output of ``make rc-compare BUILD=build/rcfit``
on the r06 databases, copied unchanged.

.. generated by flow/scripts/rc_compare.tcl (make rc-compare), do not edit

The 50 worst setup paths at the slow corner in mode func by extracted slack, in ns.
Delay is the data path from its startpoint, error is estimated minus extracted slack.

========================================  ===============  ===============  ============  ============  ============  ===========  ===========  ===========
endpoint                                  extracted delay  extracted slack  before delay  before slack  before error  after delay  after slack  after error
========================================  ===============  ===============  ============  ============  ============  ===========  ===========  ===========
u_power1.p_new_3[28]$_DFF_P_/D            8.086            -0.454           7.655         -0.014        0.441         8.216        -0.741       -0.287
u_power1.p_new_3[27]$_DFF_P_/D            8.071            -0.454           7.654         -0.030        0.424         8.210        -0.750       -0.296
u_power1.p_new_3[29]$_DFF_P_/D            8.058            -0.424           7.650         -0.009        0.415         8.211        -0.736       -0.312
u_power1.p_new_3[30]$_DFF_P_/D            8.048            -0.389           7.643         0.026         0.415         8.200        -0.698       -0.309
u_power1.p_new_3[31]$_DFF_P_/D            8.027            -0.378           7.609         0.049         0.427         8.168        -0.678       -0.299
u_power1.p_new_3[25]$_DFF_P_/D            7.441            -0.225           6.977         0.249         0.474         7.566        -0.488       -0.263
u_power1.p_new_3[26]$_DFF_P_/D            7.698            -0.043           7.247         0.412         0.455         7.818        -0.326       -0.283
u_power1.p_new_3[24]$_DFF_P_/D            7.193            0.030            6.726         0.516         0.485         7.301        -0.234       -0.265
u_power0.p_new_3[30]$_DFF_P_/D            7.161            0.178            7.831         -0.483        -0.661        7.706        -0.377       -0.555
u_power0.p_new_3[29]$_DFF_P_/D            7.126            0.192            7.792         -0.464        -0.655        7.670        -0.359       -0.551
u_lane1.u_update.sum_q_6[16]$_DFF_P_/D    6.624            0.218            6.103         1.097         0.879         6.358        0.657        0.439
u_power0.p_new_3[31]$_DFF_P_/D            7.127            0.240            7.800         -0.423        -0.663        7.675        -0.317       -0.556
u_power0.p_new_3[28]$_DFF_P_/D            7.064            0.250            7.852         -0.522        -0.773        7.717        -0.406       -0.656
u_lane1.u_update.sum_i_6[18]$_DFF_P_/D    6.521            0.289            5.487         1.256         0.967         6.217        0.551        0.261
u_lane1.u_update.sum_i_6[17]$_DFF_P_/D    6.605            0.311            5.599         1.259         0.948         6.350        0.529        0.218
u_lane1.u_update.sum_q_6[17]$_DFF_P_/D    6.486            0.321            5.975         1.198         0.877         6.226        0.761        0.440
u_lane1.u_update.carry_i_6[18]$_DFF_P_/D  6.548            0.339            5.539         1.290         0.951         6.286        0.567        0.228
u_lane1.u_update.carry_q_6[17]$_DFF_P_/D  6.521            0.339            5.984         1.210         0.871         6.243        0.763        0.423
u_output.head_q[39]$_DFFE_PN0P_/D         1.552            0.374            1.612         0.280         -0.093        1.580        0.321        -0.052
u_power1.p_new_3[23]$_DFF_P_/D            6.949            0.383            6.474         0.838         0.456         7.049        0.097        -0.285
u_output.head_q[38]$_DFFE_PN0P_/D         1.539            0.391            1.607         0.287         -0.104        1.576        0.327        -0.064
u_output.head_q[41]$_DFFE_PN0P_/D         1.532            0.395            1.596         0.296         -0.099        1.564        0.337        -0.058
u_output.head_q[42]$_DFFE_PN0P_/D         1.531            0.402            1.588         0.313         -0.089        1.556        0.354        -0.048
u_power1.p_new_3[22]$_DFF_P_/D            6.772            0.467            6.262         0.996         0.528         6.842        0.241        -0.227
u_output.head_q[43]$_DFFE_PN0P_/D         1.447            0.477            1.564         0.328         -0.149        1.530        0.372        -0.106
u_output.head_q[44]$_DFFE_PN0P_/D         1.462            0.478            1.567         0.339         -0.138        1.533        0.383        -0.094
u_output.head_q[37]$_DFFE_PN0P_/D         1.445            0.480            1.541         0.347         -0.134        1.506        0.392        -0.088
u_output.head_q[45]$_DFFE_PN0P_/D         1.462            0.481            1.561         0.346         -0.135        1.526        0.391        -0.090
u_output.head_q[53]$_DFFE_PN0P_/D         1.441            0.484            1.539         0.348         -0.136        1.506        0.393        -0.091
u_output.head_q[52]$_DFFE_PN0P_/D         1.447            0.499            1.568         0.339         -0.160        1.529        0.390        -0.110
u_output.head_q[27]$_DFFE_PN0P_/D         1.669            0.501            1.827         0.273         -0.228        1.785        0.318        -0.183
u_output.head_q[40]$_DFFE_PN0P_/D         1.425            0.509            1.545         0.352         -0.156        1.509        0.398        -0.111
u_output.head_q[28]$_DFFE_PN0P_/D         1.670            0.510            1.832         0.283         -0.227        1.792        0.326        -0.184
u_output.head_q[50]$_DFFE_PN0P_/D         1.439            0.510            1.536         0.379         -0.132        1.502        0.422        -0.089
u_lane1.u_update.sum_q_6[7]$_DFF_P_/D     6.788            0.511            6.266         1.101         0.590         6.967        0.281        -0.230
u_lane1.u_update.sum_q_6[15]$_DFF_P_/D    6.334            0.511            6.306         0.501         -0.011        6.450        0.388        -0.123
u_output.head_q[24]$_DFFE_PN0P_/D         1.666            0.513            1.828         0.286         -0.227        1.787        0.331        -0.182
u_output.head_q[31]$_DFFE_PN0P_/D         1.660            0.513            1.802         0.305         -0.209        1.764        0.349        -0.164
u_output.head_q[46]$_DFFE_PN0P_/D         1.415            0.520            1.495         0.401         -0.118        1.466        0.441        -0.079
u_output.head_q[33]$_DFFE_PN0P_/D         1.404            0.521            1.537         0.348         -0.173        1.499        0.396        -0.125
u_output.head_q[29]$_DFFE_PN0P_/D         1.655            0.529            1.789         0.329         -0.200        1.754        0.367        -0.162
u_output.head_q[22]$_DFFE_PN0P_/D         1.654            0.530            1.834         0.281         -0.250        1.793        0.325        -0.205
u_output.head_q[17]$_DFFE_PN0P_/D         1.631            0.534            1.776         0.329         -0.205        1.741        0.370        -0.163
u_output.head_q[36]$_DFFE_PN0P_/D         1.406            0.534            1.514         0.392         -0.142        1.480        0.435        -0.100
u_output.head_q[30]$_DFFE_PN0P_/D         1.646            0.538            1.796         0.322         -0.217        1.758        0.363        -0.176
u_lane1.u_update.carry_q_6[18]$_DFF_P_/D  6.321            0.539            5.982         1.234         0.695         6.237        0.773        0.234
u_output.head_q[23]$_DFFE_PN0P_/D         1.647            0.540            1.808         0.315         -0.225        1.768        0.358        -0.181
u_output.head_q[19]$_DFFE_PN0P_/D         1.628            0.540            1.770         0.340         -0.200        1.736        0.380        -0.161
u_output.head_q[32]$_DFFE_PN0P_/D         1.645            0.541            1.776         0.345         -0.196        1.741        0.383        -0.158
u_output.head_q[57]$_DFFE_PN0P_/D         1.394            0.544            1.479         0.420         -0.123        1.453        0.455        -0.089
========================================  ===============  ===============  ============  ============  ============  ===========  ===========  ===========

Before the fit: mean slack error 0.081 ns, worst 0.967 ns.
After the fit: mean slack error -0.131 ns, worst -0.656 ns.
