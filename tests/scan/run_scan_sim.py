#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# test: testbench top, plusarg value, prefix of its report lines
TESTS = {
    "shift": ("scan_shift_tb", None, "scan_shift"),
    "exit": ("scan_mode_tb", "exit", "scan_exit"),
    "trst": ("scan_mode_tb", "trst", "scan_trst"),
}

# registers that the scan mode tests load or watch, found by instance name
REQUEST = r"u_tap\.(start_request|request_q)\$"
DONE_COPY = r"u_tap\.done_copy_q\$"
ACKNOWLEDGE = (r"u_mbist\.(start_acknowledge|acknowledge_q)\$", r"u_sync_acknowledge\.stage1_q\$",
               r"u_sync_acknowledge\.q\$")


def kit_liberty():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RuntimeError("PDK_ROOT is not set")
    path = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if not path.exists():
        raise RuntimeError(f"{path} not found")
    return path


def cell_models(work):
    # behavioural cells from the kit's Liberty; the clock gates come from tests/models
    models = work / "kit_cells.v"
    liberty = kit_liberty()
    if not models.exists() or models.stat().st_mtime < liberty.stat().st_mtime:
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
                       check=True)
    return [models, ROOT / "tests/models/sg13g2_clock_gates.v"]


def read_chains(chains_path):
    description = json.loads(Path(chains_path).read_text())
    chains = sorted(description["chains"], key=lambda c: int(c["scan_in"].split("[")[1].rstrip("]")))
    if len(chains) != 16:
        raise RuntimeError(f"{len(chains)} chains in {chains_path}")
    return chains


def write_header(chains, header):
    lengths = [c["length"] for c in chains]
    flush = [c["flush_cycles"] for c in chains]
    text = f"localparam int CHAINS = {len(chains)};\nlocalparam int MAX_FLUSH = {max(flush)};\n"
    for function, values in (("chain_length", lengths), ("flush_cycles", flush)):
        text += f"\nfunction automatic int {function}(int chain);\n  case (chain)\n"
        text += "".join(f"    {i}: return {v};\n" for i, v in enumerate(values))
        text += "    default: return 0;\n  endcase\nendfunction\n"
    header.write_text(text)


def net_reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def find_cell(chains, pattern):
    found = [(index, position, cell) for index, chain in enumerate(chains)
             for position, cell in enumerate(chain["cells"]) if re.match(pattern, cell["instance"])]
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} chain cells match {pattern}")
    return found[0]


def cell_depth(chains, index, position):
    # rising-edge flops ahead of the cell, which is the number of shift edges
    # between its bit and the last one; lockup latches and falling-edge flops
    # add none
    chain = chains[index]
    cell = chain["cells"][position]
    if cell["kind"] == "lockup" or cell["edge"] != "rise":
        raise RuntimeError(f"chain {index} position {position} is not a rising-edge flop")
    ahead = [c for c in chain["cells"][:position + 1] if c["kind"] != "lockup" and c["edge"] == "rise"]
    return len(ahead) - 1


def write_cells_header(chains, header):
    held_low = [find_cell(chains, pattern) for pattern in ACKNOWLEDGE]
    request = find_cell(chains, REQUEST)
    done_copy = find_cell(chains, DONE_COPY)
    chain_list = ", ".join(str(index) for index, _, _ in held_low)
    depth_list = ", ".join(str(cell_depth(chains, index, position)) for index, position, _ in held_low)
    nets = ", ".join(net_reference(cell["register"]) for _, _, cell in held_low)
    text = f"localparam int LOW_CELLS = {len(held_low)};\n"
    text += f"localparam int LOW_CHAIN [LOW_CELLS] = '{{{chain_list}}};\n"
    text += f"localparam int LOW_DEPTH [LOW_CELLS] = '{{{depth_list}}};\n\n"
    text += f"wire [LOW_CELLS-1:0] low_cells = {{{nets}}};\n"
    text += f"wire request_cell = {net_reference(request[2]['register'])};\n"
    text += f"wire done_copy_cell = {net_reference(done_copy[2]['register'])};\n"
    header.write_text(text)


def late_model_errors(output, prefix):
    # macro model errors after the point from which the testbench expects clean traffic
    marker = re.search(rf"^{prefix}: macro checks from (\d+) ps$", output, re.M)
    if not marker:
        raise RuntimeError("the testbench gave no start for the macro checks")
    start = int(marker.group(1))
    return [m.group(0) for m in re.finditer(r"^\[(\d+)\] %Error.*$", output, re.M) if int(m.group(1)) >= start]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain description (JSON)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", choices=sorted(TESTS), default="shift")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    args = parser.parse_args()
    top, test, prefix = TESTS[args.test]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{prefix}.log"
    try:
        if test and args.simulator != "verilator":
            raise RuntimeError("the scan mode tests read the macro model errors from a Verilator log")
        if not Path(args.netlist).exists():
            raise RuntimeError(f"{args.netlist} not found")
        chains = read_chains(args.chains)
        write_header(chains, work / "scan_chains.svh")
        if test:
            write_cells_header(chains, work / "scan_cells.svh")
        sources = [ROOT / f"tests/scan/{top}.sv", Path(args.netlist).resolve(), *cell_models(work),
                   *sorted((ROOT / "tb/models").glob("*.sv"))]
        plusargs = [f"+test={test}"] if test else []
        started = time.time()
        if args.simulator == "verilator":
            command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", top, "-Wno-fatal",
                       "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", str(work / "obj"), f"-I{work}",
                       *map(str, sources)]
            # the macro models' own checks of functional traffic fire while
            # shifting, so they may not stop the run
            simulate = [str(work / f"obj/V{top}"), "+verilator+error+limit+1000000000", *plusargs]
        else:
            command = ["iverilog", "-g2012", "-o", str(work / f"{top}.vvp"), f"-I{work}", "-s", top,
                       *map(str, sources)]
            simulate = ["vvp", "-n", str(work / f"{top}.vvp"), *plusargs]
        build = subprocess.run(command, capture_output=True, text=True)
        (work / "build.log").write_text(build.stdout + build.stderr)
        if build.returncode != 0:
            raise RuntimeError(f"{args.simulator} build failed, see {work / 'build.log'}")
        built = time.time()
        run = subprocess.run(simulate, capture_output=True, text=True, timeout=1800)
        log.write_text(run.stdout + run.stderr)
        finished = time.time()
        model_errors = late_model_errors(run.stdout + run.stderr, prefix) if test else []
    except (RuntimeError, OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        print(f"{prefix}: FAIL: {error}")
        return 1
    for line in run.stdout.splitlines():
        if line.startswith(f"{prefix}:") and line != f"{prefix}: PASS":
            print(line)
    for line in model_errors[:10]:
        print(f"{prefix}: macro model: {line}")
    if test:
        print(f"{prefix}: {len(model_errors)} macro model errors after the checks started")
    print(f"{prefix}: build {built - started:.0f} s, run {finished - built:.0f} s, log {log}")
    if run.returncode != 0 or f"{prefix}: PASS" not in run.stdout or model_errors:
        print(f"{prefix}: FAIL")
        return 1
    print(f"{prefix}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
