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
Release 2.4 (commit 37e48c5) is signed off at both grades by run r32,
the `make signoff THREADS=8` of a clean clone of that commit, and by the
release runs of 37e48c5 on r32's build folder. Every SRAM input that
logic drives has an antenna diode beside its pin, because the SRAM's own
wire from the pin takes up to 41% of the antenna limit and neither
sign-off's antenna check nor the flow's sees it; the project's strict
antenna check reads the final GDS with the SRAMs' gates and wire and
finds no ratio over 220. Leaving scan mode resets the `clk_core`
domain at once, so `spec_in_ready` stays low until the reset has
released after every exit, and `trst_n` clears the `tdo` flop. Shift
mode leaves `scan_en` free, so its paths into every scan multiplexer and
clock-gate test enable are timed at sign-off and carried by the shift
mode's hand-off models. The stitch stage moves a scan cell that
placement left with no other within the 150 um hop limit.

<img src="doc/images/keitele_tlc_2_4_routed.png" alt="Routed block of release 2.4" width="480">

*The routed block of release 2.4 (run r32), drawn from its final DEF by `flow/scripts/picture.py`: macros in grey, logic cells in dark green, decap cells in light green, pins in orange.*

## Targets and results

Figures are from run r32 (the clean `make signoff THREADS=8` of commit
37e48c5, release 2.4): its hand-off timing reports and project checks,
and the release runs of commit 37e48c5 on r32's build folder, on the
extracted layout with 5% OCV and the specification's uncertainty. The
figures of earlier releases are in [Keitele-TLC releases](doc/release.rst).

| target | specification | release 2.4 | run, commit |
|---|---|---|---|
| clk_core period, 117.5 MHz grade | 8.51 ns, setup met at slow | met, +0.668 ns at slow in func, capture, bist and jtag | r32, 37e48c5 |
| clk_core period, 125 MHz grade | 8.0 ns, setup met at slow | met, +0.158 ns at slow in func, capture, bist and jtag | r32, 37e48c5 |
| hold | met at every corner | met, +0.036 ns at fast, +0.059 ns at typ, +0.107 ns at slow | r32, 37e48c5 |
| shift at 50 MHz | met | setup +4.840 ns at slow, hold +0.036 ns at fast | r32, 37e48c5 |
| scan_en, 10.0 ns budget in shift | timed in a sign-off mode | 4,225 endpoints timed in shift: setup +6.364 ns at slow, hold +0.130 ns at fast, at both grades | r32, 37e48c5 |
| chirp time | 256 cycles | 256 cycles (`FIGURE chirp_cycles`) at both grades | testbench `workload`, r32, release runs of 37e48c5 |
| latency | at most 8 cycles | 6 cycles (`FIGURE latency_cycles`) at both grades | testbench `workload`, r32, release runs of 37e48c5 |
| cells | 31,000 planned, 62,000 ceiling | 45,564 at synthesis, 52,355 placed (1,655 of them antenna diodes), 36,372 logic cells | r32, 37e48c5 |
| utilization | 53% | 53.41% after routing | r32, 37e48c5 |
| outline | about 1.6:1, fixed at RTL freeze | release 1.0's, core 2,822.40 x 1,761.48 um (1.602:1), die 2,852.16 x 1,791.72 um (5,110,272 um2, goal 5,097,000 to 5,123,000) | r32, 37e48c5 |
| scan chains | 16, lengths within 2 | 16, 260 to 261 cells | r32, 37e48c5 |
| scan hop | at most 150 um | 147.7 um | r32, 37e48c5 |
| lockup latches | at every change of clock domain | 8 | r32, 37e48c5 |
| hold buffers | under 10% of cell area | 1.10% (486 cells) | r32, 37e48c5 |
| static IR drop, workload window, 117.5 MHz | 1.6% | 0.67% (7.21 mV) at 79.10 mW | r32, release runs of 37e48c5 |
| static IR drop, workload window, 125 MHz | 1.6% | 0.71% (7.66 mV) at 84.12 mW | r32, release runs of 37e48c5 |
| static IR drop, scan shift | 2% | 0.26% on VDD (2.76 mV) and 0.25% on VSS (2.71 mV) without spacer cells, which stands for the silicon; 0.25% (2.74 mV) and 0.25% (2.67 mV) as built | r32, 37e48c5 |
| clock pin slew, typical | 150 ps | 128.9 ps | r32, release runs of 37e48c5 |
| DRC | clean | clean, 3 of 3 items, 0 markers | r32, release runs of 37e48c5 |
| LVS | clean | clean, 11 of 11 items, 248,104 instances with the decap cells | r32, release runs of 37e48c5 |
| routing | no violation | no open, short or rule violation, no antenna violation in the routed database | r32, release runs of 37e48c5 |
| antenna ratio in the GDS, the SRAMs' own gates and wire included | the technology LEF's 200 | no ratio over 220; two nets of standard cells over 200, at 201.8 and 200.7 on Metal3; no gate inside an SRAM over 200 | r32, 37e48c5, `make antenna-strict` in `make signoff` |
| coverage | 90% of lines and branches | 100% of lines (535 of 535), 100% of branches (242 of 242) | r32, release runs of 37e48c5 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r32, release runs of 37e48c5 |
| decap capacitance, VDD to VSS | not specified | 5.593 nF in 164,605 decap cells (96.0% of the row sites free of logic, none left empty) | r32, 37e48c5 |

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
| `make ci` | the test command, which CI runs: the bench with coverage and mutants at 117.5 MHz, and beside it the strict antenna check on its bad input, the 125 MHz bench and the flow through placement with the early sign-off runs |
| `make` | synthesis to placement, placed timing, the layout picture and the floorplan check |
| `make signoff THREADS=8` | the layout to the GDS and its hand-off set, the `signoff` runs of both grades with the strict antenna check of the GDS beside them, and every project check |
| `make antenna-strict` | the strict antenna check of the final GDS alone, the SRAMs' own gates and wire included (about 20 minutes at one thread) |
| `signoff run signoff/keitele_tlc.toml -j 7 --release --out build/release/keitele_tlc` | the release run of the 117.5 MHz grade on the build folder of `make signoff` |
| `signoff run signoff/keitele_tlc_125.toml -j 7 --release --out build/release/keitele_tlc_125` | the release run of the 125 MHz grade, side by side with the other |

Every command is listed in [Commands](doc/commands.rst).

## Closed and open

Closed in release 2.4 (run r32 and the release runs of 37e48c5):
- Every SRAM input that logic drives, 1,468 of them, has an `sg13g2_antennanp` beside its pin, in the first row outside the macro's halo, 10 to 40 um from the pin (`flow/scripts/sram_diodes.tcl`). The global-route stage places them once its repairs are done, and each ECO round places one again for an input whose net its edits split: 1,510 diodes in all, 8,219 um2.
- The strict antenna check (`make antenna-strict`, `scripts/check_antenna_strict.py`) reads the final GDS with the SRAMs' gates and wire, counts a driver or diode only from the metal layer that joins it, and runs in `make signoff` beside the sign-off runs. On release 2.4's GDS it finds no ratio over 220 and no SRAM input over 200. CI runs it on its bad input (`make antenna-check-test`).
- The chip's side is in the integration notes ([Keitele-TLC integration](doc/integration.rst), Antennas): the abstract states no antenna values, so the chip should put diodes beside the block's input pins and beside the gates that its outputs drive.

Open:
- Two nets of standard cells are over the antenna limit of 200 in the GDS, at 201.8 (a gate of `u_aligner.shadow_angle_count[2]`) and 200.7 (a gate of `u_lane0.u_collar5.bist_addr[7]`) on Metal3. They stand within the 220 that the strict check allows; `check_antennas` on the routed database puts them under 200, and `repair_antennas` leaves them.
- The gates that the SRAM outputs drive have no diode of their own. The SRAM views state each output's driver diffusion, which `check_antennas` counts, and the strict check found none of these gates over 200 in release 2.4's GDS; a new route could change that, and only the strict check would show it.
- The standard cells take 732,319 um2 of the 736,964 um2 that the outline allows at 53.5% (utilization 53.41%): 4,645 um2 remain for any later fix.
- The known limitations of each release ([Keitele-TLC releases](doc/release.rst), Known limitations).
- No dynamic IR analysis is run, because the specification's IR limit is static. The decap capacitance is given for the chip's own analysis.
- The final database carries no placement blockage, so an ECO that places logic on it must create the floorplan's blockages again.

No ECO script or patch of an earlier release became unneeded: both ECO stages of the flow made edits in r32's layout.

## Releases

Each release is rebuilt from a clean checkout of its commit. The thread
count is part of the recipe, because the flow repeats exactly only at a
fixed count.

- 2.4, commit 37e48c5 (its documents in the commits after it): `make signoff THREADS=8`, then the two release runs above. Run r32 ran them on a clean clone of 37e48c5 into an empty build folder.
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
