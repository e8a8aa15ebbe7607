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
Release 2.2 (commit b2bece4, run r24) is the last release signed off.
Main holds the changes for release 2.3. Leaving scan mode now resets the
`clk_core` domain at once, so `spec_in_ready` stays low until the reset
has released after every exit, and `trst_n` clears the `tdo` flop. Shift
mode leaves `scan_en` free, so its paths into every scan multiplexer and
clock-gate test enable are timed at sign-off and carried by the shift
mode's hand-off models. Run r28, the clean `make signoff THREADS=8` of
commit 90aea40, gave SIGNOFF PASS at both grades, and of its project
checks all that ended passed but one (four gate-level runs at 8.0 ns were
ended unfinished): the chain check found one hop of 152.2 um, over the
150 um limit, because placement had left one scan flop with no other
within 150 um. The stitch stage now moves such a flop toward its nearest
(commit 1937fbc), which changes the layout from the stitch stage on, so
release 2.3 waits for a clean run of that commit.

<img src="doc/images/keitele_tlc_r28_routed.png" alt="Routed block of run r28" width="480">

*The routed block of run r28 (commit 90aea40), which missed the scan hop limit, drawn from its final DEF by `flow/scripts/picture.py`: macros in grey, logic cells in dark green, decap cells in light green, pins in orange.*

## Targets and results

Figures are from run r28 (commit 90aea40), its sign-off runs of both
grades on the extracted layout with 5% OCV and the specification's
uncertainty, and its project checks. r28 is not a release, since its
chains miss the hop limit. Release 2.2's figures and those of earlier
releases are in [Keitele-TLC releases](doc/release.rst).

| target | specification | run r28 | run, commit |
|---|---|---|---|
| clk_core period, 117.5 MHz grade | 8.51 ns, setup met at slow | met, +0.873 ns at slow in func, capture, bist and jtag | r28, 90aea40 |
| clk_core period, 125 MHz grade | 8.0 ns, setup met at slow | met, +0.418 ns at slow in func, capture, bist and jtag | r28, 90aea40 |
| hold | met at every corner | met, +0.036 ns at fast, +0.072 ns at typ, +0.132 ns at slow | r28, 90aea40 |
| shift at 50 MHz | met | setup +4.863 ns at slow, hold +0.036 ns at fast | r28, 90aea40 |
| scan_en, 10.0 ns budget in shift | timed in a sign-off mode | 4,225 endpoints timed in shift: setup +6.325 ns at slow, hold +0.145 ns at fast, at both grades | r28, 90aea40 |
| chirp time | 256 cycles | 256 cycles (`FIGURE chirp_cycles`) at both grades | testbench `workload`, r28, 90aea40 |
| latency | at most 8 cycles | 6 cycles (`FIGURE latency_cycles`) at both grades | testbench `workload`, r28, 90aea40 |
| cells | 31,000 planned, 62,000 ceiling | 45,564 at synthesis, 50,780 placed, 36,372 logic cells | r28, 90aea40 |
| utilization | 53% | 53.21% after routing | r28, 90aea40 |
| outline | about 1.6:1, fixed at RTL freeze | release 1.0's, core 2,822.40 x 1,761.48 um (1.602:1), die 2,852.16 x 1,791.72 um (5,110,272 um2, goal 5,097,000 to 5,123,000) | r28, 90aea40 |
| scan chains | 16, lengths within 2 | 16, 260 to 261 cells | r28, 90aea40 |
| scan hop | at most 150 um | missed: 152.2 um, one hop over the limit (u_lane0.c_3[6] to u_lane0.c_4[8]); 147.7 um from the stitch stage of commit 1937fbc on r28's placement | r28, 90aea40; stitch stage of 1937fbc |
| lockup latches | at every change of clock domain | 8 | r28, 90aea40 |
| hold buffers | under 10% of cell area | 1.09% (482 cells) | r28, 90aea40 |
| static IR drop, workload window, 117.5 MHz | 1.6% | 0.67% (7.21 mV) at 79.17 mW | r28, 90aea40 |
| static IR drop, workload window, 125 MHz | 1.6% | 0.71% (7.66 mV) at 84.21 mW | r28, 90aea40 |
| static IR drop, scan shift | 2% | 0.26% on VDD (2.76 mV) and 0.25% on VSS (2.71 mV) without spacer cells, which stands for the silicon; 0.25% (2.72 mV) and 0.25% (2.66 mV) as built | r28, 90aea40 |
| clock pin slew, typical | 150 ps | 119.5 ps | r28, 90aea40 |
| DRC | clean | clean, 3 of 3 items, 0 markers | r28, 90aea40 |
| LVS | clean | clean, 11 of 11 items, 247,095 instances with the decap cells | r28, 90aea40 |
| routing | no violation | no open, short or rule violation, no antenna violation | r28, 90aea40 |
| coverage | 90% of lines and branches | 100% of lines (535 of 535), 100% of branches (242 of 242) | r28, 90aea40 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r28, 90aea40 |
| decap capacitance, VDD to VSS | not specified | 5.622 nF in 165,420 decap cells (96.0% of the row sites free of logic, none left empty) | r28, 90aea40 |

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

Closed, at RTL and in run r28:
- Leaving scan mode by instruction or through Test-Logic-Reset resets the `clk_core` domain at once: `spec_in_ready` is low in the first three `clk_core` cycles after the mode register clears and rises at the third edge, after all three exits (run s01 on the RTL). The locked bench's new checks fail on release 2.2's RTL and pass, 16 of 16 runs, on main's.
- `trst_n` clears the `tdo` flop, so `tdo` stays low after `trst_n` with `tck` held low.
- `scan_en` is timed at sign-off in shift mode, for setup and hold into all 4,225 scan multiplexers and clock-gate test enables, and the shift mode's hand-off models and timing reports carry it (r28, both grades). The clock-tree, routing and ECO stages no longer cut its setup paths; the flow's own mode leaves out only its setup paths into the `tck` registers, which are a crossing there.

Open:
- Release 2.3 is not signed off. r28's chains have one hop of 152.2 um over the 150 um limit, so its `make signoff` failed the chain check. Commit 1937fbc mends the stitch stage; its clean `make signoff THREADS=8`, the release runs and the hand-off set of that run are still to be made. The release runs were not run on r28.
- The known limitations of each release ([Keitele-TLC releases](doc/release.rst), Known limitations).
- No dynamic IR analysis is run, because the specification's IR limit is static. The decap capacitance is given for the chip's own analysis.
- The final database carries no placement blockage, so an ECO that places logic on it must create the floorplan's blockages again.

No ECO script or patch of an earlier release became unneeded: both ECO stages of the flow ran in r28's layout.

## Releases

Each release is rebuilt from a clean checkout of its commit. The thread
count is part of the recipe, because the flow repeats exactly only at a
fixed count.

- 2.2, commit b2bece4: `make signoff THREADS=8`, then the two release runs above.
- 2.1, commit dd542ac: `make signoff THREADS=8`, then the two release runs above.
- 2.0, commit 80e826e: `make signoff THREADS=8`, then the two release runs above.
- 1.1, commit 43f0615: `make signoff THREADS=8`, then `signoff run signoff/keitele_tlc_freeze.toml -D layout=build/keitele_tlc_freeze -j 8 --release`.
- 1.0, commit 447b22a (documents of commit 28d3fe5): `make signoff THREADS=8`.

## Documents

The specification, interface, floorplan and clocking, speed grades, design
review, integration notes, verification, commands, the freeze ECO's plan
and the releases are in `doc/`. The run records are in `runs/`.
