#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb

from grade_design import grade_period

DESIGN = "keitele_tlc"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture", "bist", "jtag")
LIBERTY = [("func", corner) for corner in CORNERS] + [
    (mode, corner) for mode in MODES[1:] for corner in ("slow", "fast")]
SPEF_SCALE = {"slow": "1.12", "typ": "1", "fast": "0.88"}
SHIFT_PERIOD_NS = 20.0
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
GDS_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
              126: "TopMetal1", 134: "TopMetal2"}
TOLERANCE_UM = 0.001

# Liberty arc roles that serve each expected kind
ROLES = {
    "setup": {"setup", "recovery"},
    "hold": {"hold", "removal"},
    "clock_to_output": {"Reg_Clk_to_Q", "Latch_En_to_Q"},
}

faults = []


def fail(item, reason):
    faults.append(f"{item}: {reason}")


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def netlist_ports(path):
    text = path.read_text()
    match = re.search(rf"\bmodule\s+{DESIGN}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"check_views: FAIL {path}: no module {DESIGN}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb == "":
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise SystemExit(f"check_views: FAIL {path}: no ports in module {DESIGN}")
    return ports


def present(handoff, grades):
    files = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", "chains.json", "tap.json"]
    files += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    for view in grades:
        files += [f"{view}_{mode}_{corner}.lib" for mode, corner in LIBERTY]
        files += [f"{view}_{mode}.sdc" for mode in MODES]
        files += [f"{view}_{mode}_timing.rpt" for mode in MODES]
    for name in files:
        path = handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(name, "missing or empty")
    for name in ("chains.json", "tap.json"):
        try:
            json.loads((handoff / name).read_text())
        except (OSError, ValueError) as error:
            fail(name, f"not readable as JSON ({error})")


def read_back(build, handoff, threads, grades):
    env = dict(os.environ, BUILD_DIR=str(build),
               VIEW_LIBS=" ".join(str(handoff / f"{view}_{mode}_{corner}.lib")
                                  for view in grades for mode, corner in LIBERTY))
    script = Path(__file__).with_name("check_views.tcl")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), str(script)],
                         env=env, capture_output=True, text=True, timeout=1800)
    facts = defaultdict(list)
    for line in run.stdout.splitlines():
        if line.startswith("readback: "):
            kind, *rest = line.split()[1:]
            facts[kind].append(rest)
    if run.returncode != 0 or not facts["end"]:
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-15:])
        raise SystemExit(f"check_views: FAIL read-back session stopped (exit {run.returncode})\n{tail}")
    return facts


def same_size(item, size, die):
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(size, die)):
        fail(item, f"size {size[0]:.3f} x {size[1]:.3f} um, block {die[0]:.3f} x {die[1]:.3f} um")


def check_lef(facts, ports, die):
    for error in facts["lef_error"]:
        fail("LEF", " ".join(error))
    if not facts["lef_size"]:
        fail("LEF", "no size read")
        return
    same_size("LEF", [float(v) for v in facts["lef_size"][0]], die)
    pins = {}
    for name, io_type, use, *layers in facts["lef_pin"]:
        pins[name] = (io_type, use, set(layers))
    for port, direction in ports.items():
        if port not in pins:
            fail("LEF", f"no pin {port}")
            continue
        io_type, use, layers = pins[port]
        if io_type.lower() != direction:
            fail("LEF", f"pin {port} is {io_type}, the netlist's port is {direction}")
        if not layers:
            fail("LEF", f"pin {port} has no shape")
        if "TopMetal2" in layers:
            fail("LEF", f"pin {port} on TopMetal2")
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            fail("LEF", f"no supply pin {supply}")
        elif pins[supply][1] != use or pins[supply][2] != {"TopMetal1"}:
            fail("LEF", f"{supply} is {pins[supply][1]} on {sorted(pins[supply][2])}, expected {use} on TopMetal1")
    for extra in sorted(set(pins) - set(ports) - set(SUPPLIES)):
        fail("LEF", f"pin {extra} is not a netlist port")
    obstructed = {layer for layer, in facts["lef_obs"]}
    if obstructed != OBSTRUCTED:
        fail("LEF", f"obstructions on {sorted(obstructed)}, expected {sorted(OBSTRUCTED)}")
    return pins


def check_gds(path, ports, die, lef_pins):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        fail("GDS", f"top cells {tops}, expected [{DESIGN}]")
        return
    top = layout.top_cell()
    box = top.dbbox()
    same_size("GDS", [box.width(), box.height()], die)
    if abs(box.left) > TOLERANCE_UM or abs(box.bottom) > TOLERANCE_UM:
        fail("GDS", f"origin at ({box.left}, {box.bottom})")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if GDS_LAYERS.get(info.layer) == "TopMetal2" and not kdb.Region(top.begin_shapes_rec(index)).is_empty():
            fail("GDS", f"shapes on TopMetal2 ({info})")
    labels = defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels[shape.text.string].append((info.layer, shape.text.x, shape.text.y))
    pin_shapes = {}
    for number in GDS_LAYERS:
        index = layout.find_layer(number, 2)
        pin_shapes[number] = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()
    for port in list(ports) + list(SUPPLIES):
        if port not in labels:
            fail("GDS", f"no label {port}")
            continue
        for number, x, y in labels[port]:
            layer = GDS_LAYERS.get(number, f"layer {number}")
            if lef_pins and port in lef_pins and layer not in lef_pins[port][2]:
                fail("GDS", f"label {port} on {layer}, LEF pin on {sorted(lef_pins[port][2])}")
            point = kdb.Region(kdb.Box(x - 1, y - 1, x + 1, y + 1))
            if number in pin_shapes and (pin_shapes[number] & point).is_empty():
                fail("GDS", f"label {port} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) lies on no {layer} pin shape")


def check_liberty(facts, build, ports, view):
    pins = defaultdict(dict)
    arcs = defaultdict(set)
    for name, pin, direction in facts["lib_pin"]:
        pins[name][pin] = direction
    for name, origin, target, role in facts["lib_arc"]:
        arcs[name].add((origin, group_of(target), role))
    done = {name for name, in facts["lib_done"]}
    for name, *error in facts["lib_error"]:
        fail(name, " ".join(error))
    groups = defaultdict(list)
    for port in ports:
        groups[group_of(port)].append(port)

    for mode, corner in LIBERTY:
        name = f"{view}_{mode}_{corner}"
        if name not in done:
            fail(name, "not loaded")
            continue
        for port, direction in ports.items():
            if port not in pins[name]:
                fail(name, f"no pin {port}")
            elif pins[name][port] != direction:
                fail(name, f"pin {port} is {pins[name][port]}, the netlist's port is {direction}")
        # OpenSTA lists each bus by its name as well as by its bits
        for extra in sorted(set(pins[name]) - set(ports) - set(SUPPLIES) - set(groups)):
            fail(name, f"pin {extra} is not a netlist port")

        # arcs that the mode's timing asks for, from the session that wrote the model
        expected_file = build / "objects" / f"{view}_views_{mode}_{corner}_arcs.txt"
        if not expected_file.is_file():
            fail(name, f"no list of timed port groups ({expected_file.name})")
            continue
        expected = [line.split() for line in expected_file.read_text().splitlines() if line.strip()]
        kinds = {direction for _, direction, _, _ in expected}
        if kinds != {"input", "output"}:
            fail(name, f"timed port groups list only {sorted(kinds)}")
        covered = set()
        found = 0
        for fields in expected:
            if len(fields) != 4 or fields[0] not in groups or fields[3] not in ROLES:
                fail(name, f"unreadable line in {expected_file.name}: {' '.join(fields)}")
                continue
            group, direction, clock, kind = fields
            covered.add(group)
            if not any(origin == clock and target == group and role in ROLES[kind]
                       for origin, target, role in arcs[name]):
                fail(name, f"no {kind} arc from {clock} to {group}")
            else:
                found += 1
        untimed = sorted(set(groups) - covered)
        print(f"{name}: {len(pins[name])} pins, {found} of {len(expected)} timed port arcs, "
              f"untimed in {mode}: {' '.join(untimed) or 'none'}")


def clock_to_output_ns(path):
    text = path.read_text()
    values = []
    for block in re.findall(r"timing_type : (?:rising|falling)_edge;(.*?)\n      \}", text, re.S):
        for table in re.findall(r"cell_(?:rise|fall)\(\w+\) \{.*?values\(\"([^\"]*)\"\)", block, re.S):
            values += [float(v) for v in table.split(",")]
    return sum(values) / len(values) if values else None


# Each corner's model is written in its own session, because with several
# corners loaded the fast model took the slow clock-to-output.
def check_corner_order(handoff, view):
    for mode in MODES:
        corners = [corner for m, corner in LIBERTY if m == mode]
        delays = {}
        for corner in corners:
            path = handoff / f"{view}_{mode}_{corner}.lib"
            if path.is_file():
                delays[corner] = clock_to_output_ns(path)
        if len(delays) != len(corners) or None in delays.values():
            fail(f"{view}_{mode}", "no clock-to-output tables to compare across corners")
            continue
        order = sorted(corners, key=lambda corner: -delays[corner])
        if order != corners:
            fail(f"{view}_{mode}", "mean clock-to-output not slowest at slow and fastest at fast: "
                 + ", ".join(f"{corner} {delays[corner]:.3f} ns" for corner in corners))
        else:
            print(f"{view}_{mode}: mean clock-to-output "
                  + ", ".join(f"{corner} {delays[corner]:.3f} ns" for corner in corners))


def check_spef(handoff):
    for corner in CORNERS:
        path = handoff / f"{DESIGN}_{corner}.spef"
        if not path.is_file():
            continue
        with path.open() as spef:
            head = "".join(next(spef, "") for _ in range(40))
        if not re.search(rf'^\*DESIGN\s+"{DESIGN}"', head, re.M):
            fail(path.name, "no *DESIGN line for the block")
        if not re.search(rf"^\*C_UNIT\s+{re.escape(SPEF_SCALE[corner])}\s+PF", head, re.M):
            fail(path.name, f"capacitance unit not scaled by {SPEF_SCALE[corner]}")


# each grade's SDC as read at its own clk_core period, shift at the tester's
def check_sdc_timing(handoff, view, period_ns):
    for mode in MODES:
        path = handoff / f"{view}_{mode}.sdc"
        if path.is_file():
            text = path.read_text()
            for clock in ("clk_core", "tck"):
                if not re.search(rf"create_clock\s.*-name\s+{clock}\b", text):
                    fail(path.name, f"no clock {clock}")
            expected = SHIFT_PERIOD_NS if mode == "shift" else period_ns
            core = re.search(r"create_clock\s+-name\s+clk_core\s+-period\s+([\d.]+)", text)
            if not core:
                fail(path.name, "no period read for clk_core")
            elif abs(float(core.group(1)) - expected) > 0.0005:
                fail(path.name, f"clk_core period {core.group(1)} ns, the grade's is {expected} ns")
            else:
                print(f"{path.name}: clk_core period {core.group(1)} ns")
        path = handoff / f"{view}_{mode}_timing.rpt"
        if not path.is_file():
            continue
        text = path.read_text()
        for corner in CORNERS:
            row = re.search(rf"^{corner}\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$", text, re.M)
            if not row:
                fail(path.name, f"no slack row for {corner}")
            else:
                print(f"{path.name}: {corner} setup {row.group(1)} ns, hold {row.group(2)} ns")
            for check in ("setup", "hold"):
                title = f"{corner} corner, {mode} mode: three worst {check} paths"
                section = text.split(title, 1)
                if len(section) < 2:
                    fail(path.name, f"no section '{title}'")
                    continue
                body = re.split(r"^\w+ corner, \w+ mode: ", section[1], flags=re.M)[0]
                paths = len(re.findall(r"^\s*-?\d+\.\d+\s+slack \((MET|VIOLATED)\)", body, re.M))
                if paths != 3:
                    fail(path.name, f"{paths} paths under '{title}', expected 3")
                # scan_en is timed in shift mode only, and held low in the others
                title = f"{corner} corner, {mode} mode: paths from scan_en, {check}, "
                section = text.split(title, 1)
                if len(section) < 2:
                    fail(path.name, f"no section '{title.rstrip(', ')}'")
                    continue
                head = re.match(r"(\d+) endpoints\n", section[1])
                if not head:
                    fail(path.name, f"no endpoint count under '{title.rstrip(', ')}'")
                    continue
                ends = int(head.group(1))
                body = re.split(r"^\w+ corner, \w+ mode: ", section[1], flags=re.M)[0]
                slack = re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", body, re.M)
                if mode == "shift" and (ends == 0 or len(slack) != 1):
                    fail(path.name, f"scan_en {check} at {corner}: {ends} endpoints and {len(slack)} paths, "
                         "shift mode must time it")
                elif mode != "shift" and (ends or slack):
                    fail(path.name, f"scan_en {check} at {corner}: {ends} endpoints timed, "
                         f"{mode} mode holds it low")
                elif mode == "shift":
                    print(f"{path.name}: {corner} scan_en {check} {ends} endpoints, worst {slack[0][0]} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--threads", default=2, type=int)
    parser.add_argument("--grade", action="append", required=True,
                        help="sign-off configuration of a speed grade, whose name its views carry")
    args = parser.parse_args()
    handoff = args.build / "handoff"
    grades = {}
    for view in args.grade:
        config = Path("signoff") / f"{view}.toml"
        try:
            grades[view] = grade_period(config, tomllib.loads(config.read_text()))[0]
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            raise SystemExit(f"check_views: FAIL {config}: {error}")

    present(handoff, grades)
    if not (handoff / f"{DESIGN}.v").is_file():
        return report()
    ports = netlist_ports(handoff / f"{DESIGN}.v")
    facts = read_back(args.build, handoff, args.threads, grades)
    die = [float(v) for v in facts["die"][0]]
    db_ports = {name for name, use in facts["db_port"] if use == "SIGNAL"}
    if db_ports != set(ports):
        fail("netlist", f"ports differ from the final database: {sorted(db_ports ^ set(ports))[:10]}")
    print(f"block {die[0]} x {die[1]} um, {len(ports)} ports in {len({group_of(p) for p in ports})} groups")

    lef_pins = check_lef(facts, ports, die)
    if (handoff / f"{DESIGN}.gds").is_file():
        check_gds(handoff / f"{DESIGN}.gds", ports, die, lef_pins)
    check_spef(handoff)
    for view, period_ns in grades.items():
        check_liberty(facts, args.build, ports, view)
        check_corner_order(handoff, view)
        check_sdc_timing(handoff, view, period_ns)
    return report()


def report():
    for fault in faults:
        print(f"check_views: FAIL {fault}")
    if faults:
        print(f"check_views: FAIL, {len(faults)} faults")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
