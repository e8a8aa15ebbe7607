#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tests/models"))
from cell_models import annotation_errors, cell_sources, period_error  # noqa: E402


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


def build(simulator, sources, tops, work, top):
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", top, "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", str(work / "obj"), *map(str, sources)]
        binary = [str(work / f"obj/V{top}")]
    else:
        command = ["iverilog", "-g2012", "-gspecify", "-o", str(work / f"{top}.vvp"), "-s", top,
                   *[f"-s{extra}" for extra in tops], *map(str, sources)]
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
    parser.add_argument("--period-ns", required=True, type=float, help="clk_core period of the speed grade")
    args = parser.parse_args()
    simulator = args.simulator
    work = Path(args.work).resolve() / simulator
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not Path(args.netlist).exists():
            raise RuntimeError(f"{args.netlist} not found")
        plusargs = [f"+test={args.test}", f"+period_ns={args.period_ns}"]
        if args.fault:
            plusargs += [f"+mbist_fault={args.fault}", f"+expect_fail={expected_fails(args.tap, args.fault):x}"]
        netlist = Path(args.netlist).resolve()
        models, tops = cell_sources(simulator, netlist, "gate_tb.dut", work)
        started = time.time()
        binary = build(simulator, [ROOT / "tests/gates/gate_tb.sv", netlist, *models], tops, work, "gate_tb")
        built = time.time()
        run = subprocess.run(binary + plusargs, capture_output=True, text=True, timeout=3600)
        finished = time.time()
    except (RuntimeError, OSError, ValueError, KeyError, StopIteration, subprocess.SubprocessError) as error:
        print(f"gate_sim: FAIL: {error}")
        return 1
    name = args.test + (f"_fault_{args.fault}" if args.fault else "")
    log = work / f"{name}.log"
    log.write_text(run.stdout + run.stderr)
    output = run.stdout + run.stderr
    # $error lines of the macro models, from either simulator
    model_errors = [line for line in output.splitlines()
                    if re.match(r"(\[\d+\] )?%Error|ERROR:", line) and "gate_tb.sv" not in line]
    sdf_errors = annotation_errors(output)
    for line in run.stdout.splitlines():
        if (line.startswith("gate_sim:") and line != "gate_sim: PASS") or "reads stuck" in line:
            print(line)
    for line in (model_errors + sdf_errors)[:10]:
        print(f"gate_sim: {line}")
    period_fault = period_error(run.stdout, "gate_sim", args.period_ns)
    if period_fault:
        print(f"gate_sim: FAIL: {period_fault}")
    print(f"gate_sim: {len(model_errors)} macro model errors")
    if run.returncode != 0:
        last = [line for line in output.splitlines() if line[:1].strip()][-1:] or ["no output"]
        print(f"gate_sim: simulator exit code {run.returncode}: {last[0]}")
    print(f"gate_sim: {name} on {simulator} at {args.period_ns:.3f} ns, build {built - started:.0f} s, "
          f"run {finished - built:.0f} s, log {log}")
    if run.returncode != 0 or "gate_sim: PASS" not in run.stdout or model_errors or sdf_errors or period_fault:
        print("gate_sim: FAIL")
        return 1
    print("gate_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
