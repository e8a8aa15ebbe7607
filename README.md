# Keitele-TLC

Keitele-TLC is the transmit-leakage canceller of a coherent FMCW lidar
receiver. It takes each chirp's range spectrum from the range FFT, two bins
per cycle, subtracts for every bin a leakage estimate (a stored complex
coefficient times the transmit-monitor reference), updates the coefficient
with a normalized LMS step, and sends the residuals to the CFAR detector.
An adaptation freeze (release 1.1) keeps cancelling while the coefficients
and powers stay as they are. It is one flat block, `keitele_tlc`, in IHP
SG13G2, with two lanes, twelve 512x32 coefficient macros and two 256x16
power macros, full muxed-D scan, a March C- memory BIST over all 14 macros
and an IEEE 1149.1 TAP. Release 2.0 is one layout for two speed grades,
117.5 MHz and 125 MHz.

![Routed block of release 2.0](doc/images/keitele_tlc_2_0_routed.png)

*The routed block of release 2.0 (sign-off run r21, commit 80e826e; the picture of trial t01, whose layout r21 repeats byte for byte, is the same file). Macros in grey, standard cells in green, pins in orange. Drawn by `flow/scripts/picture.py` from the final DEF (`make signoff` writes it as `build/keitele_tlc/6_final.png`).*

## Release 2.0 (signed off at 117.5 MHz and 125 MHz)

Release 2.0 is a new layout of release 1.1's function, signed off at
117.5 MHz against the specification's limits (`signoff/keitele_tlc.toml`)
and at 125 MHz (`signoff/keitele_tlc_125.toml`) on the same database, and
a drop-in for release 1.1: same outline, ports and positions, supply taps,
chain count, scan ports, TAP and MBIST status map. The freeze is folded
into the sources. doc/speed_grade.rst gives the grades' budgets, the path
classes at 8.0 ns and the changes (the `g` adder as a carry-select adder
over edges 6 to 8, capture flops fixed at the macros' pins, a 0.7 ns macro
clock lead), doc/design_review.rst rows R32 to R41 the review, and
doc/integration.rst the changes from release 1.1 for the chip team.

- **Sign-off run r21.** `make signoff THREADS=8` on a clean clone of
  commit 80e826e into an empty build folder, in one piece (9,372 s, 2 h 36 min),
  gave **SIGNOFF PASS** for both grades (`keitele_tlc: 30 passed` and
  `keitele_tlc_125: 30 passed`; frozen, rebuilt, levels and faults not
  applicable), and every project check passed, those that depend on the
  clk_core period at both grades (chain check, hold share 1.15%, utilization 53.11%, pins 241 of 241, scan-shift IR 0.26% on VDD and 0.25% on VSS, and at 8.51 ns and at 8.0 ns: scan shift 16 of 16 chains, scan exit 8 of 8 and `trst_n` in mid-shift 9 of 9 in both simulators, control outputs known after reset, MBIST through the TAP passing (175.9 us at 8.51 ns, 169.9 us at 8.0 ns) and then reporting the injected fault).
- **Release runs.** `signoff run signoff/keitele_tlc.toml -j 7 --release
  --out build/release/keitele_tlc` and the same for `keitele_tlc_125`, side
  by side on r21's build folder: **SIGNOFF PASS** for both (`keitele_tlc: 31 passed` and `keitele_tlc_125: 31 passed`; faults 8 of 8 caught, record 19 of 19; frozen, rebuilt and levels not applicable), in 38:11 and 38:20.
- Commits after 80e826e change only the CI target's scheduling (the two
  streams of `make ci` side by side), how the 125 MHz design file is
  written (only when its text changes), README, `doc/` and `runs/`; no
  flow input changes. r21's final database equals the trial t01's byte
  for byte (runs/r21_release_2_0.rst).

| figure | limit | release 1.1 (r19) | r21 at 117.5 MHz | r21 at 125 MHz |
|---|---|---|---|---|
| worst setup, slow, func/capture/bist/jtag | met | +0.162 ns | +0.674 ns | +0.304 ns |
| worst setup, typ / fast | met | +1.525 / +1.962 ns | +1.464 / +1.917 ns | +1.254 / +1.707 ns |
| worst setup, slow, shift | met | +4.738 ns | +4.664 ns | +4.664 ns |
| worst hold, fast / typ / slow (func, bist, jtag) | met | +0.024 / +0.052 / +0.100 ns | +0.055 / +0.105 / +0.178 ns | same |
| worst hold, fast / typ / slow (capture, shift) | met | +0.024 / +0.078 / +0.113 ns | +0.066 / +0.124 / +0.178 ns | same |
| standard cells | at most 736,964 um2 (the outline's budget) | 717,025 um2 | 717,653 um2 | same |
| utilization | 52.5 to 53.5% | 53.10% | 53.11% | same |
| IR drop, workload window | 1.6% | 0.69% at 79.17 mW | 0.68% at 79.28 mW | 0.72% at 84.31 mW |
| IR drop, scan shift (VDD, VSS) | 2% | 0.32%, 0.25% | 0.26%, 0.25% | same (shift clocks do not depend on the grade) |
| clock insertion, skew at slow | | 2.944 ns, 0.654 ns | 2.729 ns, 0.668 ns | same |
| clock-pin slew, typical | 150 ps | 113.7 ps | 136.9 ps | same |
| chains, longest hop, lockup latches | 16 within 2, 150 um | 256 to 258, 136.4 um, 8 | 260 to 261, 141.8 um, 10 | same |
| hold cells | under 10% | 1.72% | 1.15% (506 cells, every one counted) | same |
| pins against release 1.1 | equal | | 241 of 241 equal | same |
| bench, coverage, mutants | 12 runs; 90%; 26 of 30, 14 of 20 | pass; 100%; 28 of 30, 19 of 20 | 16 of 16 items; 100% of lines and branches; 28 of 30, 19 of 20 | 16 of 16 items; 100%; 28 of 30, 19 of 20 |

Figures from r21's sign-off runs and project checks (commit 80e826e);
release 1.1's from r19 (commit 43f0615).

To rebuild release 2.0, from a clean checkout of main:

```
make signoff THREADS=8
signoff run signoff/keitele_tlc.toml -j 7 --release --out build/release/keitele_tlc
signoff run signoff/keitele_tlc_125.toml -j 7 --release --out build/release/keitele_tlc_125
```

The thread count is part of the recipe: the flow repeats exactly only at a
fixed count. Release 1.1 and 1.0 are rebuilt from their own commits
(43f0615 and 447b22a), each with `make signoff THREADS=8` there.

## Release 1.1 (signed off, superseded by 2.0)

Release 1.1 adds the adaptation freeze: bit 10 of the configuration
packet, taken at the next chirp start, stops every store write and flag
change while every bin is cancelled as before (doc/specification.rst,
Freeze; doc/interface.rst). It is made as an ECO on release 1.0's routed
database (doc/eco_freeze.rst). Release 1.0's RTL, testbench, constraints
and flow scripts are unchanged. The RTL, model and bench change is one
patch, `eco/freeze.patch`, which `make` applies to a copy of the sources.

It is **signed off**:

- **Sign-off run r19.** `make signoff THREADS=8` on a clean checkout of
  commit 43f0615, into an empty build folder, in one piece (8,728 s, 2 h 25 min), gave
  **SIGNOFF PASS** for release 1.0 (`signoff/keitele_tlc.toml`, 30
  passed) and for release 1.1 (`signoff/keitele_tlc_freeze.toml`, 31
  passed; rebuilt, levels and faults not applicable), and every project
  check passed on both final netlists.
- **Release run.** `signoff run signoff/keitele_tlc_freeze.toml -D
  layout=build/keitele_tlc_freeze -j 6 --release` gave **SIGNOFF PASS**
  (32 passed, faults 6 of 6, record 19 of 19) on the folder of trial run
  f04, whose ECO database, final netlist, DEF and chain description equal
  r19's byte for byte.

- **Rebuild.** From a clean checkout of commit 43f0615, with the tools
  listed under Building:

  ```
  make signoff THREADS=8
  signoff run signoff/keitele_tlc_freeze.toml -D layout=build/keitele_tlc_freeze -j 8 --release
  ```

  The first command builds release 1.0 and signs it off, applies the ECO,
  signs the ECO off, and runs every project check on both final
  netlists. The thread count is part of the recipe (doc/release.rst).

Release 1.0 is the layout of commit 447b22a (run r17), with the documents
of commit 28d3fe5. The releases are named by these commits. doc/release.rst
gives each release's contents, figures and known limitations, and
doc/integration.rst the changes from release 1.0 for the chip team.

**The change, against its goals** (the ECO's sign-off configuration,
`signoff/keitele_tlc_freeze.toml`):

| figure | goal | run r19, commit 43f0615 |
|---|---|---|
| cells added | at most 40 | 7 (2 scan flops, 2 muxes, an or2, a nor2b, 1 delay cell) |
| cells removed | 0 | 0 |
| cells moved | 0 | 0 |
| cells resized | 0 | 0 |
| nets rerouted | at most 100 | 62 (21 on the new cells' pins, the rest the router's neighbours) |
| ports, pins, pin order, outline, placement | unchanged from release 1.0 | unchanged (`frozen`, 5 of 5) |

| mode | worst setup slack at slow, 1.0 → 1.1 | worst hold slack at fast, 1.0 → 1.1 |
|---|---|---|
| func, capture, bist, jtag | +0.162 → +0.162 ns | +0.024 → +0.024 ns |
| shift | +4.737 → +4.738 ns | +0.024 → +0.024 ns |

**Closed:** the freeze's specification, interface and integration notes,
its design review (R19 to R31), the patch with the bench's six freeze
cases, the gate-level change with its chain insertion, the incremental
route of the touched nets, the targeted hold round, fill, GDS, the
hand-off set of release 1.1 with its read-back, and the ECO's sign-off
configuration with its frozen table and goals.

**Open:**
- Nothing of the ECO is left open against its goals or the limits.
- The known limitations of doc/release.rst, for release 1.1 and for
  release 1.0. Among them: no lane keeps its own copy of the freeze
  register (design review R25, R27), and hold at the slow corner stays
  below run r08's margin as in release 1.0.

## Targets and results

Figures are from release 2.0's sign-off run r21 (commit 80e826e) and its
sign-off runs of both grades, on the extracted layout with 5% OCV and the
specification's uncertainty, unless a row names another source. Release
1.1's figures (run r19) and 1.0's (run r17) are in doc/release.rst.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period | 8.51 ns, setup met at slow; 8.0 ns in the 125 MHz grade | met, +0.674 ns at 8.51 ns and +0.304 ns at 8.0 ns, at slow in func, capture, bist and jtag | r21 |
| hold | met at every corner | met, +0.055 ns at fast, +0.105 ns at typ, +0.178 ns at slow | r21 |
| shift at 50 MHz | met | setup +4.664 ns at slow; hold +0.066 ns at fast | r21 |
| chirp time | 256 cycles | 256 cycles (`FIGURE chirp_cycles`), both grades | testbench `workload`, r21 |
| latency | at most 8 cycles | 6 cycles (`FIGURE latency_cycles`), both grades | testbench `workload`, r21 |
| cells | 31,000 planned, 62,000 ceiling | 45,516 at synthesis, 50,600 placed; 36,377 logic cells | r21 |
| utilization | 53% | 53.11% after routing | r21 |
| outline | about 1.6:1, fixed at RTL freeze | core 2,822.40 x 1,761.48 um (1.602:1), die 2,852.16 x 1,791.72 um (5,110,272 um2, goal 5,097,000 to 5,123,000), release 1.0's | r21 |
| scan chains | 16, lengths within 2 | 16, 260 to 261 cells | r21 |
| scan hop | at most 150 um | 141.8 um | r21 |
| lockup latches | at every change of clock domain | 10 | r21 |
| hold buffers | under 10% of cell area | 1.15% (506 cells) | r21 |
| static IR drop, workload window | 1.6% | 0.68% (7.35 mV) at 79.28 mW at 117.5 MHz; 0.72% (7.81 mV) at 84.31 mW at 125 MHz | r21 |
| static IR drop, scan shift | 2% | 0.26% on VDD (2.83 mV), 0.25% on VSS (2.71 mV) | r21 |
| clock pin slew, typical | 150 ps | 136.9 ps | r21 |
| DRC | clean | clean (3 of 3 items) | r21 |
| LVS | clean | clean (11 of 11 items) | r21 |
| routing | no violation | no open, short or rule violation; no antenna violation | r21 |
| coverage | 90% of lines and branches | 100% lines, 100% branches | r21 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r21 |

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
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU patch and
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

| command | what it does |
|---|---|
| `make ci` | the test command, in two streams side by side: testbench, coverage and mutants through `signoff` at 8 threads; and at 7 threads the 125 MHz grade's bench, then synthesis, floorplan, scan replacement, power grid, placement, placed timing, the floorplan check, chain stitching, the chain check and `signoff run --early` of both grades |
| `make` | synthesis to placement, placed timing, the layout picture and the floorplan check |
| `make final` | clock tree, global and detailed routing, both ECO rounds, fill and the GDS |
| `make views` | the hand-off set from the final layout (GDS, LEF, netlist and SPEF once, and for each grade Liberty of every mode and corner each in a session of its own, SDC and timing summaries, named `keitele_tlc_*` at 117.5 MHz and `keitele_tlc_125_*` at 125 MHz), then its read-back |
| `make views-check` | the read-back of the hand-off set alone |
| `make signoff THREADS=8` | the layout to the GDS and its hand-off set, then the `signoff` runs of both grades side by side on it (`build/keitele_tlc/logs/signoff_<configuration>.log`), then every project check, those that depend on the clk_core period once at each grade; fails at the end if any of them failed |
| `make grade-designs` | writes the 125 MHz grade's design file `build/grades/keitele_tlc_125/design.json`, a generated copy of `design.json` with the period of `signoff/keitele_tlc_125.toml`'s modes, and checks `design.json` against `signoff/keitele_tlc.toml`; `make bench-125` and `make signoff` run it first |
| `make bench-125` | lock, design and bench checks of `signoff/keitele_tlc_125.toml`, the bench at 8.0 ns |
| `signoff run signoff/keitele_tlc.toml -D layout=build/keitele_tlc -j 8 --release` | the release run on a finished build folder: every check with the release bars, nothing pending, and the planted faults; the layout is named from the project's root, since each fault is planted in a copy of the project |
| `make supply-taps` | copies the supply taps that the power grid stage derives into `signoff/keitele_tlc.shared.toml`, the part that both grades' configurations include |
| `make rc-compare` | estimated against extracted slack on the 50 worst paths, before and after the fitted wire values |
| `make stitch` | chain stitching by location, and the chain description |
| `make chains-check` | the chain check (count, lengths, hops, lockup latches, chain ends) |
| `make scan-sim` | scan shift through every chain, scan mode entered through the TAP (`SCAN_NETLIST`, default the stitched netlist) |
| `make scan-exit-sim` | chains loaded with ones, scan mode left by BYPASS, no MBIST run by itself (clk_core at `CORE_PERIOD_NS_CHECK`, 8.51 ns unless set, as in the next four rows) |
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
(`doc/verification.rst`), and eight of them fail on the planted faults of
every release run (`[[fault]]` in `signoff/keitele_tlc.shared.toml`).

| check | script | release 2.0, r21 |
|---|---|---|
| floorplan: utilization of the outline and of the placed design, aspect, keep-outs, pin sides, macro rows and orientation, routing layers | `scripts/check_floorplan.tcl` | pass (placement) |
| scan chains: count, balance, hops, lockup latches, chain ends | `scripts/check_chains.py` | pass, 16 of 260 to 261 cells, hop 141.8 um, 10 lockup latches |
| scan shift through every chain on the final netlist, no macro access in scan mode | `tests/scan/run_scan_sim.py` | pass, 16 of 16 chains, at both grades |
| scan exit by BYPASS and `trst_n` in mid-shift on the final netlist, two-state and four-state | `tests/scan/run_scan_sim.py --test exit`, `--test trst` | pass, 8 of 8 and 9 of 9, both simulators, at both grades |
| control outputs known after reset, final netlist | `tests/gates/run_gate_sim.py reset` | pass, at both grades |
| MBIST through the TAP on the final netlist | `tests/gates/run_gate_sim.py mbist` | pass (175.9 us at 8.51 ns, 169.9 us at 8.0 ns), and reports the injected fault (fail bits 00001000000000) at both grades |
| hold-buffer share: every cell marked by hold repair, every kit delay cell and every hold cell name | `scripts/check_hold_share.tcl` | pass, 1.15% (506 cells; release 1.1: 1.72%, 748 cells as counted now) |
| pins equal to release 1.1's committed table (`flow/pins_release_1_1.csv`, written by `scripts/write_pin_table.tcl`) | `scripts/check_pins.tcl` | pass, 241 of 241 |
| utilization and aspect ratio, 52.5% to 53.5% | `scripts/check_utilization.tcl` | pass, 53.11%, 1.602:1 |
| IR drop at scan-shift activity | `scripts/check_ir_shift.tcl` | pass, 0.26% on VDD, 0.25% on VSS |
| hand-off set read back | `scripts/check_views.py` | pass, both grades |

## Documents

The specification, interface, floorplan and clocking, design review,
integration notes, verification, the freeze ECO's plan and the releases
are in `doc/`. The run records are in `runs/`.
