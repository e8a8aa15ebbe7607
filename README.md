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
Release 2.2 is release 2.0's layout with decoupling capacitor (decap) cells
placed at the fill stage in every row site free of logic, where release 2.0
has plain fill cells only and release 2.1 left the rows under the
floorplan's placement blockages empty. Its function and the placement and
routing of every logic cell and net of release 2.0 are unchanged.

<img src="doc/images/keitele_tlc_2_2_routed.png" alt="Routed block of release 2.2" width="480">

*The routed block of release 2.2 from run r24 (commit b2bece4), drawn from its final DEF by `flow/scripts/picture.py`: macros in grey, logic cells in dark green, decap cells in light green, pins in orange.*

## Targets and results

Figures are from run r24 (commit b2bece4), its sign-off runs of both
grades on the extracted layout with 5% OCV and the specification's
uncertainty, and its project checks. The RTL and the bench are release
2.0's, and every timing figure equals runs r21's and r22's. Earlier releases' figures
are in [Keitele-TLC releases](doc/release.rst).

| target | specification | release 2.2 | run, commit |
|---|---|---|---|
| clk_core period, 117.5 MHz grade | 8.51 ns, setup met at slow | met, +0.674 ns at slow in func, capture, bist and jtag | r24, b2bece4 |
| clk_core period, 125 MHz grade | 8.0 ns, setup met at slow | met, +0.304 ns at slow in func, capture, bist and jtag | r24, b2bece4 |
| hold | met at every corner | met, +0.055 ns at fast, +0.105 ns at typ, +0.178 ns at slow | r24, b2bece4 |
| shift at 50 MHz | met | setup +4.664 ns at slow, hold +0.066 ns at fast | r24, b2bece4 |
| chirp time | 256 cycles | 256 cycles (`FIGURE chirp_cycles`) at both grades | testbench `workload`, r24, b2bece4 |
| latency | at most 8 cycles | 6 cycles (`FIGURE latency_cycles`) at both grades | testbench `workload`, r24, b2bece4 |
| cells | 31,000 planned, 62,000 ceiling | 45,516 at synthesis, 50,600 placed, 36,377 logic cells | r24, b2bece4 |
| utilization | 53% | 53.11% after routing | r24, b2bece4 |
| outline | about 1.6:1, fixed at RTL freeze | release 1.0's, core 2,822.40 x 1,761.48 um (1.602:1), die 2,852.16 x 1,791.72 um (5,110,272 um2, goal 5,097,000 to 5,123,000) | r24, b2bece4 |
| scan chains | 16, lengths within 2 | 16, 260 to 261 cells | r24, b2bece4 |
| scan hop | at most 150 um | 141.8 um | r24, b2bece4 |
| lockup latches | at every change of clock domain | 10 | r24, b2bece4 |
| hold buffers | under 10% of cell area | 1.15% (506 cells) | r24, b2bece4 |
| static IR drop, workload window, 117.5 MHz | 1.6% | 0.66% (7.08 mV) at 79.31 mW | r24, b2bece4 |
| static IR drop, workload window, 125 MHz | 1.6% | 0.70% (7.52 mV) at 84.34 mW | r24, b2bece4 |
| static IR drop, scan shift | 2% | 0.25% on VDD (2.74 mV) and 0.25% on VSS (2.65 mV) without spacer cells, which stands for the silicon; 0.25% (2.74 mV) and 0.24% (2.59 mV) as built | r24, b2bece4 |
| clock pin slew, typical | 150 ps | 136.9 ps | r24, b2bece4 |
| DRC | clean | clean, 3 of 3 items, 0 markers | r24, b2bece4 |
| LVS | clean | clean, 11 of 11 items, 247,104 instances with the decap cells | r24, b2bece4 |
| routing | no violation | no open, short or rule violation, no antenna violation | r24, b2bece4 |
| coverage | 90% of lines and branches | 100% of lines (533 of 533), 100% of branches (241 of 241) | r24, b2bece4 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r24, b2bece4 |
| decap capacitance, VDD to VSS | not specified | 5.637 nF in 165,698 decap cells (96.1% of the row sites free of logic, none left empty) | r24, b2bece4 |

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

Closed:
- Release 2.2, signed off at both grades in run r24: SIGNOFF PASS with 30 checks passed at each, every project check passed, the new fill check included, and both release runs gave SIGNOFF PASS (31 passed each, ten planted faults caught).
- Every row site holds a cell. Release 2.1 left 114,291 um2 of row sites empty under the floorplan's placement blockages (the north-west pocket and the centre strip), and release 2.2 fills them, so decap cells take 96.1% of the 2,113,308 um2 free of logic (release 2.1: 90.7%).
- The scan-shift IR rise of release 2.1 (0.26% to 0.47% on VDD) came from the grid analysis, not the layout (runs/i01_scan_shift_ir.rst). The solver cut the decap cells' Metal1, merged with the rail, into slices of up to 390 ohm, and it used the flow's signal-wire resistances. The check now sets the kit's resistances and solves the grid as built and without spacer cells, with the 2% limit unchanged. The figure without spacer cells, 0.25% on VDD, stands for the silicon, because the decap cells only add metal beside a rail that stays whole and draw only leakage.

Open:
- The known limitations of each release ([Keitele-TLC releases](doc/release.rst), Known limitations).
- No dynamic IR analysis is run, because the specification's IR limit is static. The decap capacitance is given for the chip's own analysis.
- The final database carries no placement blockage, so an ECO that places logic on it must create the floorplan's blockages again.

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
