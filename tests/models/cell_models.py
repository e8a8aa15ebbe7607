import functools
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# shared core of the macro models, which also holds the tlc_macro_check package
MACRO_CORE = ROOT / "tb/models/tlc_sram_2p_model.sv"
# Icarus 13 does not build the unpacked structs and queues of the bench
# model's same-word check, so Icarus runs take release 1.0's model of the
# macro core, which differs from it only by that check.
ICARUS_MACRO_CORE = ROOT / "tests/models/tlc_sram_2p_icarus.sv"


def macro_core(simulator):
    return ICARUS_MACRO_CORE if simulator == "icarus" else MACRO_CORE

# clock-to-Q delay given to every kit flop in Icarus, in ns
CLOCK_TO_Q_NS = 0.1


def kit_file(relative):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RuntimeError("PDK_ROOT is not set")
    path = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell" / relative
    if not path.exists():
        raise RuntimeError(f"{path} not found")
    return path


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))


@functools.lru_cache
def netlist_instances(netlist):
    # cell type -> list of (instance name, has connections)
    text = Path(netlist).read_text()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\))?", text, re.M):
        cell, name, empty = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            continue
        instances.setdefault(cell, []).append((name.lstrip("\\"), empty is None))
    return instances


def physical_cells(netlist, models, work):
    # Cells that the models lack are accepted only as physical-only cells,
    # which the netlist instantiates without connections.
    defined = set().union(*(module_names(path) for path in models))
    defined |= module_names(netlist)
    missing = set()
    for cell, instances in netlist_instances(str(netlist)).items():
        if cell in defined:
            continue
        connected = [name for name, has_ports in instances if has_ports]
        if connected:
            raise RuntimeError(f"no model for {cell} (instance {connected[0]})")
        missing.add(cell)
    path = work / "physical_cells.v"
    path.write_text("".join(f"module {cell}();\nendmodule\n" for cell in sorted(missing)))
    return [path]


def liberty_models(work):
    # behavioural cells from the kit's Liberty for Verilator, which cannot
    # run the kit's sequential primitives; the clock gates come from
    # tests/models because read_liberty skips their state tables
    liberty = kit_file("lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    models = work / "kit_cells.v"
    if not models.exists() or models.stat().st_mtime < liberty.stat().st_mtime:
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
                       check=True)
    return [models, ROOT / "tests/models/sg13g2_clock_gates.v"]


def kit_models():
    return [kit_file("verilog/sg13g2_stdcell.v"), kit_file("verilog/sg13g2_udp.v")]


def flop_cells(models):
    # cell types built on the kit's edge-triggered primitive, with their outputs
    flops = {}
    for path in models:
        for match in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", Path(path).read_text(), re.M | re.S):
            name, body = match.groups()
            if re.search(r"^\s*ihp_dff", body, re.M):
                flops[name] = [port for port in ("Q", "Q_N") if re.search(rf"\boutput\b[^;]*\b{port}\b", body)]
    return flops


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return f"\\{name} "


def clock_to_q_annotation(netlist, scope, work):
    # In Icarus the kit's flops change Q in the same time step as the clock
    # edge, so a flop deeper in the clock tree takes its neighbour's new value.
    # A small clock-to-Q delay, annotated on every flop instance, removes the
    # race. Icarus does not find the netlist's escaped instance names, which
    # contain dots, in an SDF file, so each instance gets its own
    # $sdf_annotate call with the instance as scope and one SDF file for its
    # cell type.
    flops = flop_cells(kit_models())
    instances = netlist_instances(str(netlist))
    calls = []
    for cell in sorted(set(flops) & set(instances)):
        sdf = work / f"{cell}.sdf"
        paths = "".join(f" (IOPATH (posedge CLK) {port} ({CLOCK_TO_Q_NS}) ({CLOCK_TO_Q_NS}))" for port in flops[cell])
        sdf.write_text(f'(DELAYFILE\n(SDFVERSION "3.0")\n(TIMESCALE 1ns)\n'
                       f'(CELL (CELLTYPE "{cell}") (INSTANCE) (DELAY (ABSOLUTE{paths})))\n)\n')
        calls += [f'    $sdf_annotate("{sdf}", {scope}.{escaped(name)});\n' for name, _ in instances[cell]]
    if not calls:
        raise RuntimeError(f"no kit flops found in {netlist}")
    path = work / "clock_to_q.v"
    path.write_text("module clock_to_q;\n  initial begin\n" + "".join(calls) + "  end\nendmodule\n")
    return path


def cell_sources(simulator, netlist, scope, work):
    # cell and macro models for the netlist, and any extra top modules
    wrappers = sorted((ROOT / "tb/models").glob("RM_*.sv"))
    core = macro_core(simulator)
    if not core.exists() or len(wrappers) != 2:
        raise RuntimeError(f"expected {core} and two macro wrappers in tb/models")
    macros = [core, *wrappers]
    if simulator == "icarus":
        models = kit_models()
        annotation = clock_to_q_annotation(netlist, scope, work)
        return [*models, *physical_cells(netlist, [*models, *macros], work), *macros, annotation], ["clock_to_q"]
    models = liberty_models(work)
    return [*models, *physical_cells(netlist, [*models, *macros], work), *macros], []


def annotation_errors(output):
    return [line for line in output.splitlines() if line.startswith(("SDF ERROR", "SDF WARNING"))]


def period_error(output, prefix, period_ns):
    # the clk_core period that the testbench reports must be the one asked for
    found = re.findall(rf"^{prefix}: clk_core period ([\d.]+) ns$", output, re.M)
    if len(found) != 1:
        return f"the testbench reported its clk_core period {len(found)} times"
    if abs(float(found[0]) - period_ns) > 0.0005:
        return f"the testbench ran at {found[0]} ns, not at {period_ns:.3f} ns"
    return None
