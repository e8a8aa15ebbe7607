import json
import os
from pathlib import Path


def read(chains):
    path = Path(chains)
    if path.is_absolute():
        raise SystemExit(f"{chains}: give the path from the project's root")
    return json.loads(path.read_text())


def write(chains, description):
    # A new file is renamed over the old one, so a linked copy of the build
    # folder never reaches the file it was copied from.
    path = Path(chains)
    temporary = path.with_name(path.name + ".fault")
    temporary.write_text(json.dumps(description, indent=1) + "\n")
    os.replace(temporary, path)


def chain(description, index):
    return next(c for c in description["chains"] if c["index"] == index)
