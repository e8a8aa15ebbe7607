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

![Routed block of release 1.0](doc/images/keitele_tlc_routed.png)

*The routed block of release 1.0 (run r17): macros in grey, standard cells in green, pins in orange. Drawn by `flow/scripts/picture.py` from the final DEF (`make signoff` writes it as `build/keitele_tlc/6_final.png`).*

## Release 1.0

This is **release 1.0** of the block, tag `v1.0`. It is **signed off**:

- **Sign-off run r17.** `make signoff THREADS=8` on a clean checkout of
  commit 447b22a, into an empty build folder, in one piece, gave
  **SIGNOFF PASS** (30 checks passed; frozen, rebuilt and levels not
  applicable), and every project check passed on its final database.
- **Release run.** `signoff run signoff/keitele_tlc.toml -D
  layout=build/keitele_tlc -j 8 --release` on r17's build folder gave
  **SIGNOFF PASS**, with nothing pending and the six planted faults caught
  (faults 6 of 6).
- **Rebuild.** From a clean checkout of the tag, with the tools listed
  under Building:

  ```
  make signoff THREADS=8
  signoff run signoff/keitele_tlc.toml -D layout=build/keitele_tlc -j 8 --release
  ```

  The thread count is part of the recipe (see doc/release.rst). Commits
  after 447b22a up to the tag change only the README, `doc/` and `runs/`,
  which no stage reads.

The release's contents, its figures by run and its known limitations are
in doc/release.rst, the hand-off set is described in doc/integration.rst,
and the runs are recorded in runs/r16_r17_release.rst.

**Closed:** the specification and interface, the reference model and the
self-checking testbench, the RTL at full size, the constraints of the five
modes, synthesis, the outline fixed at RTL freeze, scan replacement, the
power grid, placement, chain stitching with the chain and TAP
descriptions, the clock tree, routing, both ECO rounds, fill, GDS, the
hand-off set with its read-back, the planted faults, and the sign-off.

**Open:**
- Hold at the slow corner is below run r08's margin (+0.100 ns against
  +0.120 ns in func, +0.113 against +0.242 ns in shift). Setup at slow and
  hold at fast beat r08's. No hold repair aims at the slow corner, and the
  coefficient macros' data-input hold time of 0.794 ns sets the func
  figure.
- The wire estimate before routing is 0.37 ns pessimistic on average on
  the 50 worst setup paths of the routed block (`make rc-compare` on run
  r15), so repair before routing does more than sign-off needs.
- The known limitations of doc/release.rst.

## Targets and results

Figures are from the sign-off run r17 (commit 447b22a) and its sign-off
command, on the extracted layout with 5% OCV and the specification's
uncertainty, unless a row names another source.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core period | 8.51 ns, setup met at slow | met, +0.162 ns at slow in func, capture, bist and jtag | r17, 447b22a |
| hold | met at every corner | met, +0.024 ns at fast, +0.052 ns at typ, +0.100 ns at slow | r17, 447b22a |
| shift at 50 MHz | met | setup +4.737 ns at slow; hold +0.024 ns at fast | r17, 447b22a |
| chirp time | 256 cycles | 256 cycles (`FIGURE chirp_cycles`) | testbench `workload`, r17 |
| latency | at most 8 cycles | 6 cycles (`FIGURE latency_cycles`) | testbench `workload`, r17 |
| cells | 31,000 planned, 62,000 ceiling | 44,929 at synthesis; 37,984 by unit, 36,892 without buffers | r17; by unit r06 |
| utilization | 53% | 53.09% after routing | r17, 447b22a |
| outline | about 1.6:1, fixed at RTL freeze | core 2,822.40 x 1,761.48 um (1.602:1), die 2,852.16 x 1,791.72 um (5,110,272 um2, goal 5,097,000 to 5,123,000) | r17, 447b22a |
| scan chains | 16, lengths within 2 | 16, 256 to 257 cells | r17, 447b22a |
| scan hop | at most 150 um | 136.1 um | r17, 447b22a |
| lockup latches | at every change of clock domain | 8 | r17, 447b22a |
| hold buffers | under 10% of cell area | 1.72% (747 cells, 12,323 um2) | r17, 447b22a |
| static IR drop, workload window | 1.6% | 0.69% (7.49 mV, 79.2 mW) | r17, 447b22a |
| static IR drop, scan shift | 2% | 0.32% on VDD, 0.25% on VSS | r17, 447b22a |
| clock pin slew, typical | 150 ps | 113.7 ps | r17, 447b22a |
| DRC | clean | clean (3 of 3 items) | r17, 447b22a |
| LVS | clean | clean (11 of 11 items) | r17, 447b22a |
| routing | no violation | no open, short or rule violation; no antenna violation | r17, 447b22a |
| coverage | 90% of lines and branches | 100% lines, 100% branches | r17, 447b22a |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r17, 447b22a |

Slack in run r17 by mode and corner, in ns:

| mode | setup slow | setup typ | setup fast | hold slow | hold typ | hold fast |
|---|---|---|---|---|---|---|
| func | +0.162 | +1.525 | +1.962 | +0.100 | +0.052 | +0.024 |
| shift | +4.737 | +5.515 | +5.952 | +0.113 | +0.078 | +0.024 |
| capture | +0.162 | +1.525 | +1.962 | +0.113 | +0.078 | +0.024 |
| bist | +0.162 | +1.525 | +1.962 | +0.100 | +0.052 | +0.024 |
| jtag | +0.162 | +1.525 | +1.962 | +0.100 | +0.052 | +0.024 |

The block is one flat level, so flat timing across a hierarchy does not
apply.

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
| `signoff run signoff/keitele_tlc.toml -D layout=build/keitele_tlc -j 8 --release` | the release run on a finished build folder: every check with the release bars, nothing pending, and the planted faults; the layout is named from the project's root, since each fault is planted in a copy of the project |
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
(`doc/verification.rst`), and six of them fail on the planted faults of
every release run (`[[fault]]` in `signoff/keitele_tlc.toml`).

| check | script | run r17 |
|---|---|---|
| floorplan: utilization of the outline and of the placed design, aspect, keep-outs, pin sides, macro rows and orientation, routing layers | `scripts/check_floorplan.tcl` | pass (placement) |
| scan chains: count, balance, hops, lockup latches, chain ends | `scripts/check_chains.py` | pass |
| scan shift through every chain on the final netlist, no macro access in scan mode | `tests/scan/run_scan_sim.py` | pass |
| scan exit by BYPASS and `trst_n` in mid-shift on the final netlist, two-state and four-state | `tests/scan/run_scan_sim.py --test exit`, `--test trst` | pass, both simulators |
| control outputs known after reset, final netlist | `tests/gates/run_gate_sim.py reset` | pass |
| MBIST through the TAP on the final netlist | `tests/gates/run_gate_sim.py mbist` | pass, and fails on the injected fault |
| hold-buffer share | `scripts/check_hold_share.tcl` | pass, 1.72% |
| utilization and aspect ratio, 52.5% to 53.5% | `scripts/check_utilization.tcl` | pass, 53.09%, 1.602:1 |
| IR drop at scan-shift activity | `scripts/check_ir_shift.tcl` | pass, 0.32% |
| hand-off set read back | `scripts/check_views.py` | pass |

## Documents

The specification, interface, floorplan and clocking, design review,
integration notes and verification are in `doc/`. The run records
are in `runs/`.
