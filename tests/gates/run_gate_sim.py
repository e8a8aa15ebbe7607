#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests/scan"))
from run_scan_sim import cell_models  # noqa: E402


def expected_fails(tap_description, fault):
    # status bits 14:1 of the macro that the fault path names
    if not fault:
        return 0
    description = json.loads(Path(tap_description).read_text())
    status = next(r for r in description["data_registers"] if r["name"] == "STATUS")
    bits = [int(bit) for field in status["fields"] for bit, path in field.get("macros", {}).items() if fault in path]
    if len(bits) != 1:
        raise RuntimeError(f"fault path {fault} names {len(bits)} macros in {tap_description}")
    return 1 << (bits[0] - 1)


def build(simulator, sources, work, top):
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", top, "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", str(work / "obj"), *map(str, sources)]
        binary = [str(work / f"obj/V{top}")]
    else:
        command = ["iverilog", "-g2012", "-o", str(work / f"{top}.vvp"), "-s", top, *map(str, sources)]
        binary = ["vvp", "-n", str(work / f"{top}.vvp")]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"{simulator} build failed, see {work / 'build.log'}")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=("reset", "mbist"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="icarus")
    parser.add_argument("--fault", default="", help="macro instance path substring given to +mbist_fault")
    parser.add_argument("--tap", help="TAP description (JSON), for the fail bit of --fault")
    args = parser.parse_args()
    simulator = args.simulator
    work = Path(args.work).resolve() / simulator
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not Path(args.netlist).exists():
            raise RuntimeError(f"{args.netlist} not found")
        plusargs = [f"+test={args.test}", "+period_ns=8.51"]
        if args.fault:
            plusargs += [f"+mbist_fault={args.fault}", f"+expect_fail={expected_fails(args.tap, args.fault):x}"]
        sources = [ROOT / "tests/gates/gate_tb.sv", Path(args.netlist).resolve(), *cell_models(work.parent),
                   *sorted((ROOT / "tb/models").glob("*.sv"))]
        started = time.time()
        binary = build(simulator, sources, work, "gate_tb")
        built = time.time()
        run = subprocess.run(binary + plusargs, capture_output=True, text=True, timeout=3600)
        finished = time.time()
    except (RuntimeError, OSError, ValueError, KeyError, StopIteration, subprocess.SubprocessError) as error:
        print(f"gate_sim: FAIL: {error}")
        return 1
    name = args.test + (f"_fault_{args.fault}" if args.fault else "")
    log = work / f"{name}.log"
    log.write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("gate_sim:") or "reads stuck" in line:
            print(line)
    print(f"gate_sim: {name} on {simulator}, build {built - started:.0f} s, run {finished - built:.0f} s, log {log}")
    if run.returncode != 0 or "gate_sim: PASS" not in run.stdout:
        print("gate_sim: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
