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

![Placed block](doc/images/keitele_tlc_placed.png)

The block is **not signed off**. It has been synthesized, placed and
stitched; the clock tree, routing and the full sign-off run are the open
work listed below.

## Targets and results

Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty. Each figure names the run record in `runs/`
and the commit that made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core period | 8.51 ns | setup -0.282 ns placed, ideal clocks, func and bist | r02, 1c2715f |
| chirp time | 256 cycles | 256 cycles (`FIGURE chirp_cycles`) | testbench `workload`, 891313e |
| latency | at most 8 cycles | 6 cycles (`FIGURE latency_cycles`) | testbench `workload`, 891313e |
| cells | 31,000 planned, 62,000 ceiling | 37,578 (36,485 without buffers) | r01, 3ded9d0 |
| utilization | 53% | 51.62% placed | r02, 1c2715f |
| outline | about 1.6:1 | core 2,817.12 x 1,757.70 um (1.60:1) | r01, 3ded9d0 |
| scan chains | 16, lengths within 2 | 16, 238 to 239 flops | r02, 1c2715f |
| scan hop | at most 150 um | 134.1 um | r02, 1c2715f |
| lockup latches | at every change of clock domain | 8 | r02, 1c2715f |
| coverage | 90% of lines and branches | 100% lines, 99.6% branches | signoff coverage, 891313e |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | signoff mutants, 891313e |
| hold buffers | under 10% of cell area | not yet measured (no clock tree) | |
| static IR drop | 1.6% at full-rate power, 2% in shift | not yet measured | |
| DRC, LVS | clean | not yet routed | |

## Status

Closed: the specification and interface, the reference model and the
self-checking testbench (12 runs, all passing), the RTL at full size, the
constraints for the five modes, synthesis, the floorplan with macro and
pin placement by query, scan replacement, the power grid, placement, and
chain stitching with the chain and TAP descriptions.

Open: the clock tree, timing repair, routing, fill and GDS, the hand-off
views, and the full sign-off run in every mode and corner. The open
sign-off items stand in `signoff/pending`.

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Building

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants through `signoff`, synthesis, floorplan, scan replacement, power grid, placement, placed timing, the floorplan check and `signoff run --early` |
| `make` | synthesis to placement, placed timing, the layout picture and the floorplan check |
| `make stitch` | chain stitching by location, and the chain description |
| `make chains-check` | the chain check (count, lengths, hops, lockup latches, chain ends) |
| `make scan-sim` | scan shift through every chain on the stitched netlist, scan mode entered through the TAP |
| `make gate-sim` | four-state simulation (Icarus): no control output unknown after reset |
| `make mbist-gate-sim` | MBIST through the TAP on the netlist, passing and then failing on an injected fault |
| `make tap-description` | the TAP description for hand-off |
| `make bench` | the testbench, coverage and mutants through `signoff` |

Stages are redone when the content of their inputs changes. Results are
written to `build/`.

## Project checks

These checks are the project's own and cover what `signoff` does not
measure. Each was seen to fail once on a doctored input.

| check | script |
|---|---|
| floorplan: utilization, keep-outs, pin sides, macro rows and orientation, routing layers, IR tap positions | `scripts/check_floorplan.tcl` |
| scan chains: count, balance, hops, lockup latches, chain ends | `scripts/check_chains.py` |
| scan shift through every chain | `tests/scan/run_scan_sim.py` |
| control outputs known after reset | `tests/gates/run_gate_sim.py reset` |
| MBIST through the TAP on the netlist | `tests/gates/run_gate_sim.py mbist` |

## Documents

The specification, interface, floorplan and clocking, and design review
are in `doc/`. The run records are in `runs/`.
