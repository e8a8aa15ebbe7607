import os
import re
from pathlib import Path


def tie_low(netlist, instance, pin):
    # the cell's connection list runs from its name to the first ");"
    path = Path(netlist)
    if path.is_absolute():
        raise SystemExit(f"{netlist}: give the path from the project's root")
    text = path.read_text()
    name = re.escape(instance if re.fullmatch(r"\w+", instance) else f"\\{instance} ")
    cell = re.search(rf"^\s*\w+\s+{name}\s*\(.*?\);", text, re.S | re.M)
    if not cell:
        raise SystemExit(f"{instance} not found in {netlist}")
    body, count = re.subn(rf"\.{pin}\((?:[^()]|\([^()]*\))*\)", f".{pin}(1'b0)", cell.group(0))
    if count != 1:
        raise SystemExit(f"{instance} has {count} {pin} pins in {netlist}")

    # A new file is renamed over the old one, so a linked copy of the build
    # folder never reaches the file it was copied from.
    temporary = path.with_name(path.name + ".fault")
    temporary.write_text(text[:cell.start()] + body + text[cell.end():])
    os.replace(temporary, path)
    print(f"{instance}: {pin} tied low in {netlist}")
