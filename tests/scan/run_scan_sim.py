#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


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


def write_header(chains_path, header):
    description = json.loads(Path(chains_path).read_text())
    chains = sorted(description["chains"], key=lambda c: int(c["scan_in"].split("[")[1].rstrip("]")))
    if len(chains) != 16:
        raise RuntimeError(f"{len(chains)} chains in {chains_path}")
    lengths = [c["length"] for c in chains]
    flush = [c["flush_cycles"] for c in chains]
    text = f"localparam int CHAINS = {len(chains)};\nlocalparam int MAX_FLUSH = {max(flush)};\n"
    for function, values in (("chain_length", lengths), ("flush_cycles", flush)):
        text += f"\nfunction automatic int {function}(int chain);\n  case (chain)\n"
        text += "".join(f"    {i}: return {v};\n" for i, v in enumerate(values))
        text += "    default: return 0;\n  endcase\nendfunction\n"
    header.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain description (JSON)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    log = work / "scan_shift.log"
    try:
        if not Path(args.netlist).exists():
            raise RuntimeError(f"{args.netlist} not found")
        write_header(args.chains, work / "scan_chains.svh")
        sources = [ROOT / "tests/scan/scan_shift_tb.sv", Path(args.netlist).resolve(), *cell_models(work),
                   *sorted((ROOT / "tb/models").glob("*.sv"))]
        started = time.time()
        if args.simulator == "verilator":
            command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb", "-Wno-fatal",
                       "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", str(work / "obj"), f"-I{work}",
                       *map(str, sources)]
            # the macro models' own checks of functional traffic fire while
            # shifting, so they may not stop the run
            simulate = [str(work / "obj/Vscan_shift_tb"), "+verilator+error+limit+1000000000"]
        else:
            command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), f"-I{work}", "-s", "scan_shift_tb",
                       *map(str, sources)]
            simulate = ["vvp", "-n", str(work / "scan_shift.vvp")]
        build = subprocess.run(command, capture_output=True, text=True)
        (work / "build.log").write_text(build.stdout + build.stderr)
        if build.returncode != 0:
            raise RuntimeError(f"{args.simulator} build failed, see {work / 'build.log'}")
        built = time.time()
        run = subprocess.run(simulate, capture_output=True, text=True, timeout=1800)
        log.write_text(run.stdout + run.stderr)
        finished = time.time()
    except (RuntimeError, OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"scan_shift: FAIL: {error}")
        return 1
    for line in run.stdout.splitlines():
        if line.startswith("scan_shift:"):
            print(line)
    print(f"scan_shift: build {built - started:.0f} s, run {finished - built:.0f} s, log {log}")
    if run.returncode != 0 or "scan_shift: PASS" not in run.stdout:
        print("scan_shift: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
