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
from cell_models import (macro_core, annotation_errors, cell_sources, escaped, netlist_instances,  # noqa: E402
                         period_error)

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


def read_chains(chains_path):
    description = json.loads(Path(chains_path).read_text())
    chains = sorted(description["chains"], key=lambda c: int(c["scan_in"].split("[")[1].rstrip("]")))
    if len(chains) != 16:
        raise RuntimeError(f"{len(chains)} chains in {chains_path}")
    return chains


def shift_depths(chain):
    # shift edges between the bit a cell holds and the newest bit in the
    # chain; a lockup latch or falling-edge flop holds the bit of the rising
    # flop ahead of it
    depths = []
    rising = 0
    for cell in chain["cells"]:
        if cell["kind"] != "lockup" and cell["edge"] == "rise":
            depths.append(rising)
            rising += 1
        else:
            depths.append(max(rising - 1, 0))
    if rising != chain["flush_cycles"]:
        raise RuntimeError(f"chain {chain['index']}: {rising} rising-edge flops, flush {chain['flush_cycles']} cycles")
    return depths


def write_header(chains, header):
    lengths = [c["length"] for c in chains]
    cells = [len(c["cells"]) for c in chains]
    flush = [c["flush_cycles"] for c in chains]
    text = f"localparam int CHAINS = {len(chains)};\nlocalparam int MAX_FLUSH = {max(flush)};\n"
    for function, values in (("chain_length", lengths), ("chain_cells", cells), ("flush_cycles", flush)):
        text += f"\nfunction automatic int {function}(int chain);\n  case (chain)\n"
        text += "".join(f"    {i}: return {v};\n" for i, v in enumerate(values))
        text += "    default: return 0;\n  endcase\nendfunction\n"
    header.write_text(text)


def cell_output(cell):
    return f"dut.{escaped(cell['instance'])}.Q"


def write_shift_cells_header(chains, header):
    text = "task automatic check_cells(input int t);\n"
    for index, chain in enumerate(chains):
        for position, (cell, depth) in enumerate(zip(chain["cells"], shift_depths(chain))):
            text += f'  check_cell({index}, {position}, {depth}, {cell_output(cell)}, "{cell["instance"]}", t);\n'
    text += "endtask\n"
    header.write_text(text)


def find_cell(chains, pattern):
    found = [(index, position, cell) for index, chain in enumerate(chains)
             for position, cell in enumerate(chain["cells"]) if re.match(pattern, cell["instance"])]
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} chain cells match {pattern}")
    return found[0]


def cell_depth(chains, index, position):
    cell = chains[index]["cells"][position]
    if cell["kind"] == "lockup" or cell["edge"] != "rise":
        raise RuntimeError(f"chain {index} position {position} is not a rising-edge flop")
    return shift_depths(chains[index])[position]


def write_cells_header(chains, header):
    held_low = [find_cell(chains, pattern) for pattern in ACKNOWLEDGE]
    request = find_cell(chains, REQUEST)
    done_copy = find_cell(chains, DONE_COPY)
    outputs = ", ".join(cell_output(cell) for _, _, cell in held_low)
    # case functions rather than unpacked array parameters, which Icarus
    # does not take
    text = f"localparam int LOW_CELLS = {len(held_low)};\n"
    for function, values in (("low_chain", [index for index, _, _ in held_low]),
                             ("low_depth", [cell_depth(chains, index, position) for index, position, _ in held_low])):
        text += f"\nfunction automatic int {function}(int index);\n  case (index)\n"
        text += "".join(f"    {i}: return {v};\n" for i, v in enumerate(values))
        text += "    default: return -1;\n  endcase\nendfunction\n"
    text += f"\nwire [LOW_CELLS-1:0] low_cells = {{{outputs}}};\n"
    text += f"wire request_cell = {cell_output(request[2])};\n"
    text += f"wire done_copy_cell = {cell_output(done_copy[2])};\n"
    header.write_text(text)


def write_macros_header(netlist, header):
    macros = sorted(name for cell, instances in netlist_instances(str(netlist)).items()
                    if cell.startswith("RM_IHPSG13_") for name, _ in instances)
    if not macros:
        raise RuntimeError(f"no macros found in {netlist}")
    paths = [f"dut.{escaped(name)}" for name in macros]
    text = f"localparam int MACROS = {len(macros)};\n"
    for port in ("a", "b"):
        upper = port.upper()
        clocks = ", ".join(f"{path}.u_model.{port}_clk" for path in paths)
        enables = ", ".join(f"{path}.{upper}_MEN | {path}.{upper}_BIST_MEN" for path in paths)
        text += f"wire [MACROS-1:0] macro_clock_{port} = {{{clocks}}};\n"
        text += f"wire [MACROS-1:0] macro_enable_{port} = {{{enables}}};\n"
    header.write_text(text)


def model_errors(output):
    # (time in ps, line) of every $error, as Verilator or Icarus prints it
    errors = []
    lines = output.splitlines()
    for index, line in enumerate(lines):
        verilator = re.match(r"\[(\d+)\] %Error", line)
        if verilator:
            errors.append((int(verilator.group(1)), line))
        elif line.startswith("ERROR: "):
            icarus = re.match(r"\s+Time: (\d+) ", lines[index + 1] if index + 1 < len(lines) else "")
            if not icarus:
                raise RuntimeError(f"no time given for: {line}")
            errors.append((int(icarus.group(1)), line))
    return errors


def marker(output, text):
    found = re.search(rf"^{text} (\d+) ps", output, re.M)
    return int(found.group(1)) if found else None


def window_errors(output, prefix, test):
    # Errors while the macros are watched in scan mode fail every test. The
    # scan mode tests also fail on errors from their own later start, once
    # the traffic after the exit is clean.
    errors = model_errors(output)
    start = marker(output, f"{prefix}: macros watched from")
    end = marker(output, f"{prefix}: macros watched to")
    late = marker(output, f"{prefix}: macro checks from") if test else None
    if f"{prefix}: PASS" in output:
        if start is None or end is None:
            raise RuntimeError("the testbench did not mark where tlc_macro_check::quiet was set and cleared")
        if test and late is None:
            raise RuntimeError("the testbench gave no start for the macro checks after the exit")
    if start is None:
        return [], len(errors)
    failing = [line for when, line in errors
               if start <= when and (end is None or when <= end) or late is not None and when >= late]
    return failing, len(errors) - len(failing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain description (JSON)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", choices=sorted(TESTS), default="shift")
    parser.add_argument("--simulator", choices=("verilator", "icarus"),
                        help="icarus for the shift, verilator for the scan mode tests by default")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build jobs")
    parser.add_argument("--period-ns", type=float,
                        help="clk_core period of the speed grade, for the scan mode tests; the shift test runs both "
                             "clocks at 20 ns and takes none")
    args = parser.parse_args()
    top, test, prefix = TESTS[args.test]
    if test and args.period_ns is None:
        parser.error(f"--test {args.test} needs --period-ns")
    if not test and args.period_ns is not None:
        parser.error("the shift test takes no --period-ns")
    simulator = args.simulator or ("verilator" if test else "icarus")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{prefix}.log"
    try:
        if not Path(args.netlist).exists():
            raise RuntimeError(f"{args.netlist} not found")
        chains = read_chains(args.chains)
        write_header(chains, work / "scan_chains.svh")
        if test:
            write_cells_header(chains, work / "scan_cells.svh")
        else:
            write_shift_cells_header(chains, work / "scan_cells_shift.svh")
        netlist = Path(args.netlist).resolve()
        write_macros_header(netlist, work / "scan_macros.svh")
        models, tops = cell_sources(simulator, netlist, f"{top}.dut", work)
        sources = [macro_core(simulator), ROOT / f"tests/scan/{top}.sv", netlist, *models]
        includes = [f"-I{work}", f"-I{ROOT / 'tests/scan'}"]
        plusargs = [f"+test={test}", f"+period_ns={args.period_ns}"] if test else []
        started = time.time()
        if simulator == "verilator":
            command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", top, "-Wno-fatal",
                       "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", str(work / "obj"), *includes,
                       *map(str, sources)]
            # the runner decides which macro model errors fail the run, so
            # none may stop the simulation
            simulate = [str(work / f"obj/V{top}"), "+verilator+error+limit+1000000000", *plusargs]
        else:
            command = ["iverilog", "-g2012", "-gspecify", "-o", str(work / f"{top}.vvp"), *includes, "-s", top,
                       *[f"-s{extra}" for extra in tops], *map(str, sources)]
            simulate = ["vvp", "-n", str(work / f"{top}.vvp"), *plusargs]
        build = subprocess.run(command, capture_output=True, text=True)
        (work / "build.log").write_text(build.stdout + build.stderr)
        if build.returncode != 0:
            raise RuntimeError(f"{simulator} build failed, see {work / 'build.log'}")
        built = time.time()
        run = subprocess.run(simulate, capture_output=True, text=True, timeout=1800)
        log.write_text(run.stdout + run.stderr)
        finished = time.time()
        model_errors, other_errors = window_errors(run.stdout + run.stderr, prefix, test)
        sdf_errors = annotation_errors(run.stdout + run.stderr)
    except (RuntimeError, OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        print(f"{prefix}: FAIL: {error}")
        return 1
    for line in run.stdout.splitlines():
        if line.startswith(f"{prefix}:") and line != f"{prefix}: PASS":
            print(line)
    for line in model_errors[:10]:
        print(f"{prefix}: macro model: {line}")
    for line in sdf_errors[:10]:
        print(f"{prefix}: {line}")
    print(f"{prefix}: {len(model_errors)} macro model errors while watched"
          f"{' or after the checks started' if test else ''}, {other_errors} at other times")
    period_fault = period_error(run.stdout, prefix, args.period_ns) if test else None
    if period_fault:
        print(f"{prefix}: FAIL: {period_fault}")
    clock = f" at {args.period_ns:.3f} ns" if test else ""
    print(f"{prefix}: {simulator}{clock}, build {built - started:.0f} s, run {finished - built:.0f} s, log {log}")
    if run.returncode != 0 or f"{prefix}: PASS" not in run.stdout or model_errors or sdf_errors or period_fault:
        print(f"{prefix}: FAIL")
        return 1
    print(f"{prefix}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
