# Keitele-TLC

Keitele-TLC is the transmit-leakage canceller of a coherent FMCW lidar
receiver. It takes each chirp's range spectrum from the range FFT, two bins
per cycle, subtracts for every bin a leakage estimate (a stored complex
coefficient times the transmit-monitor reference), updates the coefficient
with a normalized LMS step, and sends the residuals to the CFAR detector.
It is one flat block, `keitele_tlc`, in IHP SG13G2 at 117.5 MHz, with two
lanes, twelve 512x32 coefficient macros and two 256x16 power macros, full
muxed-D scan, a March C- memory BIST over all 14 macros and an IEEE 1149.1
TAP.

![Routed block](doc/images/keitele_tlc_routed.png)

The block is **not yet signed off**. `signoff run signoff/keitele_tlc.toml
-D layout=build/r08` ended SIGNOFF PASS, with 29 checks passed in all five
modes at the slow, typical and fast corners and nothing pending, but run
r08 was a layout built stage by stage: run r06's database with a second
ECO round and fill run on a copy of it, at the outline sized before RTL
freeze. The block is signed off when one `make signoff` from a clean
checkout, into an empty build folder, gives SIGNOFF PASS at the outline
fixed at RTL freeze and every project check passes on its database.

## RTL freeze

The RTL is frozen at commit 8beeda7. Its last changes had these reasons:

| change | reason |
|---|---|
| every macro enable held low in scan mode | the testbench's scan run on the final netlist flagged macro writes made by the shifting chains (run r03) |
| every register kept apart in synthesis (flow setting, the RTL is unchanged) | the rtl check found 238 registers without a partner, and one merged collar register drove both lanes' macros (run r04) |

Standard cells take 711,992 um2 after routing in run r08 (without fill,
decap and tap cells), and the macros 1,922,843 um2. The outline is fixed
from these figures at 53% utilization and 1.6:1: a core of 5,880 sites by
466 rows, 2,822.40 x 1,761.48 um, and a die of 2,852.16 x 1,791.72 um
(5.110 mm2), which the limits hold as the `die_area_um2` goal. The
derivation is in doc/floorplan.rst. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Slack is from the sign-off run on the extracted layout with 5% OCV and the
specification's uncertainty. Each figure names the run record in `runs/`
and the commit that made it. Run r08 is run r06's layout (commit abce7af)
with the second ECO round of commit 2d64c3e, judged by `signoff run
signoff/keitele_tlc.toml -D layout=build/r08 --record` on commit 2d64c3e.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core period | 8.51 ns, setup met at slow | met, +0.107 ns at slow in func, capture, bist and jtag | r08, 2d64c3e |
| hold | met at every corner | met, +0.008 ns worst (fast, func) | r08, 2d64c3e |
| shift at 50 MHz | met | met, setup +4.460 ns at slow, hold +0.030 ns at fast | r08, 2d64c3e |
| chirp time | 256 cycles | 256 cycles (`FIGURE chirp_cycles`) | testbench `workload`, 2d64c3e |
| latency | at most 8 cycles | 6 cycles (`FIGURE latency_cycles`) | testbench `workload`, 2d64c3e |
| cells | 31,000 planned, 62,000 ceiling | 44,929 at synthesis; 37,984 by unit, 36,892 without buffers | r06, abce7af |
| utilization | 53% | 53.21% after routing (52% placed) | r08, 2d64c3e |
| outline | about 1.6:1 | core 2,817.12 x 1,757.70 um (1.603:1) | r08, 2d64c3e |
| scan chains | 16, lengths within 2 | 16, 256 to 257 cells | r06, abce7af |
| scan hop | at most 150 um | 140.6 um | r06, abce7af |
| lockup latches | at every change of clock domain | 8 | r06, abce7af |
| hold buffers | under 10% of cell area | 1.48% (644 cells, 10,509 um2) | r08, 2d64c3e |
| static IR drop, workload window | 1.6% | 0.64% on VDD, 0.69% on VSS (80.2 mW) | r08, 2d64c3e |
| static IR drop, scan shift | 2% | 0.29% on VDD, 0.29% on VSS (36.0 mW at slow) | r08, 2d64c3e |
| clock pin slew, typical | 150 ps | 85.5 ps | r08, 2d64c3e |
| DRC | clean | clean (3 of 3 items, 862 rules) | r08, 2d64c3e |
| LVS | clean | clean (11 of 11 items) | r08, 2d64c3e |
| routing | no violation | no open, short or rule violation; no antenna violation | r08, 2d64c3e |
| coverage | 90% of lines and branches | 100% lines, 100% branches | signoff coverage, 2d64c3e |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff mutants, 2d64c3e |

Slack in run r08 by mode and corner, in ns:

| mode | setup slow | setup typ | setup fast | hold slow | hold typ | hold fast |
|---|---|---|---|---|---|---|
| func | +0.107 | +1.351 | +1.858 | +0.120 | +0.047 | +0.008 |
| shift | +4.460 | +5.341 | +5.848 | +0.242 | +0.106 | +0.030 |
| capture | +0.107 | +1.351 | +1.858 | +0.242 | +0.106 | +0.030 |
| bist | +0.107 | +1.351 | +1.858 | +0.120 | +0.047 | +0.008 |
| jtag | +0.107 | +1.351 | +1.858 | +0.120 | +0.047 | +0.008 |

## Status

Closed: the specification and interface, the reference model and the
self-checking testbench (12 runs, all passing on the RTL, the synthesized
netlist and the final netlist), the RTL at full size, the constraints for
the five modes, synthesis, the floorplan, scan replacement, the power
grid, placement, chain stitching with the chain and TAP descriptions, the
clock tree, routing, both ECO rounds, fill, GDS and the hand-off views.
`signoff/pending` is empty.

Open: the project's utilization check fails by 0.21 points at routing
(53.21% against its 53.0% bound), since the outline was sized before the
final cell area was known; the outline above is the figure for the next
floorplan. The r08 layout was built stage by stage (run r06's stages, then
the second ECO round and fill by hand with the committed scripts), and
`make signoff` has not yet been run in one piece from a clean checkout.

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Building

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants through `signoff`, synthesis, floorplan, scan replacement, power grid, placement, placed timing, the floorplan check, chain stitching, the chain check and `signoff run --early` |
| `make` | synthesis to placement, placed timing, the layout picture and the floorplan check |
| `make final` | clock tree, global and detailed routing, both ECO rounds, fill and the GDS |
| `make views` | the hand-off set from the final layout (GDS, LEF, Liberty of every mode and corner each in a session of its own, netlist, SPEF, SDC, timing summaries), then its read-back |
| `make views-check` | the read-back of the hand-off set alone |
| `make signoff THREADS=8` | every stage to the GDS and the hand-off set, the full `signoff` run, then every project check on the final netlist and layout; fails at the end if any of them failed |
| `make supply-taps` | copies the supply taps that the power grid stage derives into the sign-off configuration |
| `make rc-compare` | estimated against extracted slack on the 50 worst paths, before and after the fitted wire values |
| `make stitch` | chain stitching by location, and the chain description |
| `make chains-check` | the chain check (count, lengths, hops, lockup latches, chain ends) |
| `make scan-sim` | scan shift through every chain, scan mode entered through the TAP (`SCAN_NETLIST`, default the stitched netlist) |
| `make scan-exit-sim` | chains loaded with ones, scan mode left by BYPASS, no MBIST run by itself |
| `make trst-shift-sim` | `trst_n` in mid-shift, then a chirp whose residuals equal the signal |
| `make scan-exit-sim-4state`, `make trst-shift-sim-4state` | the same two runs in four-state simulation (Icarus), failing on an unknown macro enable or output |
| `make gate-sim` | four-state simulation (Icarus): no control output unknown after reset (`GATE_NETLIST`) |
| `make mbist-gate-sim` | MBIST through the TAP on the netlist, passing and then failing on an injected fault |
| `make hold-share` | hold-buffer area against 10% of the standard-cell area (`FINAL_DB`) |
| `make utilization` | utilization and aspect ratio of the routed block |
| `make ir-shift` | static IR drop at scan-shift activity, fed at the five taps per rail, against 2% |
| `make tap-description` | the TAP description for hand-off |
| `make bench` | the testbench, coverage and mutants through `signoff` |

Stages are redone when the content of their inputs changes. Results are
written to `build/`, or to the folder given as `BUILD=`.

## Project checks

These checks are the project's own and cover what `signoff` does not
measure. Each was seen to fail once on a doctored input
(`doc/verification.rst`).

| check | script | run r08 |
|---|---|---|
| floorplan: utilization, keep-outs, pin sides, macro rows and orientation, routing layers, IR tap positions | `scripts/check_floorplan.tcl` | pass (placement) |
| scan chains: count, balance, hops, lockup latches, chain ends | `scripts/check_chains.py` | pass |
| scan shift through every chain on the final netlist, no macro access in scan mode | `tests/scan/run_scan_sim.py` | pass |
| scan exit by BYPASS and `trst_n` in mid-shift on the final netlist | `tests/scan/run_scan_sim.py --test exit`, `--test trst` | pass |
| control outputs known after reset, final netlist | `tests/gates/run_gate_sim.py reset` | pass |
| MBIST through the TAP on the final netlist | `tests/gates/run_gate_sim.py mbist` | pass, and fails on the injected fault |
| hold-buffer share | `scripts/check_hold_share.tcl` | pass, 1.48% |
| utilization and aspect ratio | `scripts/check_utilization.tcl` | fail, 53.21% against 53.0%; aspect 1.603:1 passes |
| IR drop at scan-shift activity | `scripts/check_ir_shift.tcl` | pass, 0.29% |

## Documents

The specification, interface, floorplan and clocking, design review,
integration notes and verification are in `doc/`. The run records
are in `runs/`.
