# Keitele-TLC

Keitele-TLC is the transmit-leakage canceller of a coherent FMCW lidar
receiver. It takes each chirp's range spectrum from the range FFT, two bins
per cycle, subtracts for every bin a leakage estimate (a stored complex
coefficient times the transmit-monitor reference), updates the coefficient
with a normalized LMS step, and sends the residuals to the CFAR detector.
An adaptation freeze keeps cancelling while the coefficients and powers
stay as they are. It is one flat block, `keitele_tlc`, in IHP SG13G2, with
two lanes, twelve 512x32 coefficient macros and two 256x16 power macros,
full muxed-D scan, a March C- memory BIST over all 14 macros and an IEEE
1149.1 TAP. One layout serves two speed grades, 117.5 MHz and 125 MHz.
Release 2.3 (commit 66446db, layout of run r29) is signed off at both
grades: run r30, the clean `make signoff THREADS=8` of its flow, rebuilt
r29's layout byte for byte and passed at both, and so did the release
runs of 66446db on r30's build folder. Leaving scan mode resets the
`clk_core` domain at once, so `spec_in_ready` stays low until the reset has
released after every exit, and `trst_n` clears the `tdo` flop. Shift mode
leaves `scan_en` free, so its paths into every scan multiplexer and
clock-gate test enable are timed at sign-off and carried by the shift
mode's hand-off models. The stitch stage moves a scan cell that placement
left with no other within the 150 um hop limit.

<img src="doc/images/keitele_tlc_2_3_routed.png" alt="Routed block of release 2.3" width="480">

*The routed block of release 2.3 (run r29), drawn from its final DEF by `flow/scripts/picture.py`: macros in grey, logic cells in dark green, decap cells in light green, pins in orange.*

## Targets and results

Figures are from run r29 (commit b5191f7, the layout of release 2.3),
its sign-off runs of both grades on the extracted layout with 5% OCV and
the specification's uncertainty, its hand-off timing reports and its
project checks, and from the release runs of commit 66446db on r29's
build folder. Run r30, the clean `make signoff THREADS=8` of commit
385c274 (66446db with documents only), gave every one of these figures
again, from the same layout. The figures of earlier releases are in
[Keitele-TLC releases](doc/release.rst).

| target | specification | release 2.3 | run, commit |
|---|---|---|---|
| clk_core period, 117.5 MHz grade | 8.51 ns, setup met at slow | met, +0.760 ns at slow in func, capture, bist and jtag | r29, b5191f7 |
| clk_core period, 125 MHz grade | 8.0 ns, setup met at slow | met, +0.250 ns at slow in func, capture, bist and jtag | r29, b5191f7 |
| hold | met at every corner | met, +0.032 ns at fast, +0.047 ns at typ, +0.091 ns at slow | r29, b5191f7 |
| shift at 50 MHz | met | setup +4.803 ns at slow, hold +0.032 ns at fast | r29, b5191f7 |
| scan_en, 10.0 ns budget in shift | timed in a sign-off mode | 4,225 endpoints timed in shift: setup +6.380 ns at slow, hold +0.130 ns at fast, at both grades | r29, b5191f7 |
| chirp time | 256 cycles | 256 cycles (`FIGURE chirp_cycles`) at both grades | testbench `workload`, r29, b5191f7 |
| latency | at most 8 cycles | 6 cycles (`FIGURE latency_cycles`) at both grades | testbench `workload`, r29, b5191f7 |
| cells | 31,000 planned, 62,000 ceiling | 45,564 at synthesis, 50,744 placed, 36,372 logic cells | r29, b5191f7 |
| utilization | 53% | 53.20% after routing | r29, b5191f7 |
| outline | about 1.6:1, fixed at RTL freeze | release 1.0's, core 2,822.40 x 1,761.48 um (1.602:1), die 2,852.16 x 1,791.72 um (5,110,272 um2, goal 5,097,000 to 5,123,000) | r29, b5191f7 |
| scan chains | 16, lengths within 2 | 16, 260 to 261 cells | r29, b5191f7 |
| scan hop | at most 150 um | 147.7 um | r29, b5191f7 |
| lockup latches | at every change of clock domain | 8 | r29, b5191f7 |
| hold buffers | under 10% of cell area | 1.10% (483 cells) | r29, b5191f7 |
| static IR drop, workload window, 117.5 MHz | 1.6% | 0.67% (7.20 mV) at 79.03 mW | r29, b5191f7 |
| static IR drop, workload window, 125 MHz | 1.6% | 0.71% (7.65 mV) at 84.06 mW | r29, b5191f7 |
| static IR drop, scan shift | 2% | 0.25% on VDD (2.75 mV) and 0.25% on VSS (2.70 mV) without spacer cells, which stands for the silicon; 0.25% (2.73 mV) and 0.25% (2.66 mV) as built | r29, b5191f7 |
| clock pin slew, typical | 150 ps | 133.8 ps | r29, b5191f7 |
| DRC | clean | clean, 3 of 3 items, 0 markers | r29, b5191f7; release runs, 66446db |
| LVS | clean | clean, 11 of 11 items, 247,036 instances with the decap cells | r29, b5191f7; release runs, 66446db |
| routing | no violation | no open, short or rule violation, no antenna violation | r29, b5191f7 |
| coverage | 90% of lines and branches | 100% of lines (535 of 535), 100% of branches (242 of 242) | r29, b5191f7 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r29, b5191f7 |
| decap capacitance, VDD to VSS | not specified | 5.623 nF in 165,456 decap cells (96.0% of the row sites free of logic, none left empty) | r29, b5191f7 |

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, ngspice (for
the decap capacitance), GNU patch and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command, which CI runs: the bench with coverage and mutants at 117.5 MHz, and beside it the 125 MHz bench and the flow through placement with the early sign-off runs |
| `make` | synthesis to placement, placed timing, the layout picture and the floorplan check |
| `make signoff THREADS=8` | the layout to the GDS and its hand-off set, the `signoff` runs of both grades, and every project check |
| `signoff run signoff/keitele_tlc.toml -j 7 --release --out build/release/keitele_tlc` | the release run of the 117.5 MHz grade on the build folder of `make signoff` |
| `signoff run signoff/keitele_tlc_125.toml -j 7 --release --out build/release/keitele_tlc_125` | the release run of the 125 MHz grade, side by side with the other |

Every command is listed in [Commands](doc/commands.rst).

## Closed and open

Closed in release 2.3 (RTL, runs r29 and r30, and the release runs of 66446db):
- Leaving scan mode by instruction or through Test-Logic-Reset resets the `clk_core` domain at once: `spec_in_ready` is low in the first three `clk_core` cycles after the mode register clears and rises at the third edge, after all three exits (run s01 on the RTL; on r29's final netlist, `make scan-exit-sim` and `make trst-shift-sim` at both grades). The locked bench's new checks fail on release 2.2's RTL and pass, 16 of 16 runs, on release 2.3's.
- `trst_n` clears the `tdo` flop, so `tdo` stays low after `trst_n` with `tck` held low.
- `scan_en` is timed at sign-off in shift mode, for setup and hold into all 4,225 scan multiplexers and clock-gate test enables, and the shift mode's hand-off models and timing reports carry it (r29, both grades). The clock-tree, routing and ECO stages no longer cut its setup paths; the flow's own mode leaves out only its setup paths into the `tck` registers, which are a crossing there.
- The stitch stage moves a scan cell that has no other within the 150 um hop limit toward its nearest and stops if one stays alone; in r29 it moved one cell by 21.5 um, and the longest hop is 147.7 um.

Open:
- The known limitations of each release ([Keitele-TLC releases](doc/release.rst), Known limitations).
- No dynamic IR analysis is run, because the specification's IR limit is static. The decap capacitance is given for the chip's own analysis.
- The final database carries no placement blockage, so an ECO that places logic on it must create the floorplan's blockages again.

No ECO script or patch of an earlier release became unneeded: both ECO stages of the flow ran in r29's layout.

## Releases

Each release is rebuilt from a clean checkout of its commit. The thread
count is part of the recipe, because the flow repeats exactly only at a
fixed count.

- 2.3, commit 66446db (its documents in the commits after it): `make signoff THREADS=8`, then the two release runs above. Run r30 ran `make signoff THREADS=8` on commit 385c274, which differs from 66446db in documents only, and the release runs ran from a checkout of 66446db whose `build/keitele_tlc` is r30's. r30's layout is byte for byte that of run r29, the `make signoff THREADS=8` of commit b5191f7, whose flow and inputs 66446db keeps; 66446db adds r29's recorded figures (`runs/signoff.csv`), `runs/index.rst` and the planted fault `tests/faults/drop_lockup_latch.py`, which the flow does not read.
- 2.2, commit b2bece4: `make signoff THREADS=8`, then the two release runs above.
- 2.1, commit dd542ac: `make signoff THREADS=8`, then the two release runs above.
- 2.0, commit 80e826e: `make signoff THREADS=8`, then the two release runs above.
- 1.1, commit 43f0615: `make signoff THREADS=8`, then `signoff run signoff/keitele_tlc_freeze.toml -D layout=build/keitele_tlc_freeze -j 8 --release`.
- 1.0, commit 447b22a (documents of commit 28d3fe5): `make signoff THREADS=8`.

## Documents

The specification, interface, floorplan and clocking, speed grades, design
review, integration notes, verification, commands, the freeze ECO's plan
and the releases are in `doc/`. The run records are in `runs/`.
