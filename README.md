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

The block is **not signed off**. It has been taken through the clock tree,
routing, fill and GDS, and a full run of `signoff` in all five modes and at
the slow, typical and fast corners ended with the failures listed in
`signoff/pending` and below.

## Targets and results

Slack is from the sign-off run on the extracted layout with 5% OCV and the
specification's uncertainty. Each figure names the run record in `runs/`
and the commit that made it. Run r03 was made from commit f87eafc with the
clock-tree and routing stage scripts of commit 7edcc9c.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core period | 8.51 ns, setup met at slow | -0.769 ns in func, capture, bist and jtag (14 endpoints) | r03, f87eafc |
| hold | met at every corner | -0.165 ns at slow, -0.114 ns at fast (output FIFO scan paths) | r03, f87eafc |
| shift at 50 MHz | met | setup and hold met but the same FIFO hold paths | r03, f87eafc |
| chirp time | 256 cycles | 256 cycles (`FIGURE chirp_cycles`) | testbench `workload`, 70d6c39 |
| latency | at most 8 cycles | 6 cycles (`FIGURE latency_cycles`) | testbench `workload`, 70d6c39 |
| cells | 31,000 planned, 62,000 ceiling | 37,578 (36,485 without buffers) at synthesis | r01, 3ded9d0 |
| utilization | 53% | 53% after routing (51.62% placed) | r03, f87eafc |
| outline | about 1.6:1 | core 2,817.12 x 1,757.70 um (1.60:1) | r01, 3ded9d0 |
| scan chains | 16, lengths within 2 | 16, 238 to 239 flops | r03, f87eafc |
| scan hop | at most 150 um | 134.1 um | r03, f87eafc |
| lockup latches | at every change of clock domain | 8 | r03, f87eafc |
| hold buffers | under 10% of cell area | 1.22% (500 buffers, 8,239 um2) at global route | r03, f87eafc |
| static IR drop, workload window | 1.6% | 0.64% on VDD, 0.66% on VSS | r03, f87eafc |
| static IR drop, scan shift | 2% | not yet measured | |
| DRC | clean | clean (3 of 3 items, main and extra rules) | r03, f87eafc |
| LVS | clean | clean (11 of 11 items) | r03, f87eafc |
| routing | no violation | 0 detailed-route violations, no antenna violation | r03, f87eafc |
| coverage | 90% of lines and branches | 100% lines, 100% branches | signoff coverage, 70d6c39 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff mutants, 70d6c39 |

## Status

Closed: the specification and interface, the reference model and the
self-checking testbench (12 runs, all passing on the RTL and the
synthesized netlist), the RTL at full size, the constraints for the five
modes, synthesis, the floorplan with macro and pin placement by query,
scan replacement, the power grid, placement, chain stitching with the
chain and TAP descriptions, the clock tree, routing, fill and GDS. In run
r03 these sign-off checks passed: lock, design, size, equiv, antenna,
crossings, placement, grid, parasitics, corners, routing, bench, macros,
coverage, power, constrained, exceptions, sdc, ir, mutants, lvs, drc and
goals.

Open, with their figures in `signoff/pending`: setup on lane 1's residual
stage, hold on the output FIFO's scan paths, slew on the power unit's
write data and the SRAM address pins, clock slew at typical on one gated
bank, the RTL-to-netlist register match, and the scan run of the
testbench on the final netlist. The hand-off views, the ECO stage, the
IR drop at scan-shift activity and the gate-level scan and MBIST runs on
the final netlist are not done yet. RTL freeze is not declared.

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
| `make final` | clock tree, global and detailed routing, fill and the GDS |
| `make signoff` | every stage to the GDS, the full `signoff` run, then the project's own checks on the final netlist |
| `make stitch` | chain stitching by location, and the chain description |
| `make chains-check` | the chain check (count, lengths, hops, lockup latches, chain ends) |
| `make scan-sim` | scan shift through every chain on the stitched netlist, scan mode entered through the TAP |
| `make scan-exit-sim` | chains loaded with ones, scan mode left by BYPASS, no MBIST run by itself |
| `make trst-shift-sim` | `trst_n` in mid-shift, then a chirp whose residuals equal the signal |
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
