#!/usr/bin/env python3
# deliberate test bug: every decap cell of the final DEF is renamed to a
# plain fill cell, as if the finish stage had placed fill only
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="final DEF, changed in place")
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()
text, count = re.subn(r"^(\s*-\s+\S+\s+)sg13g2_decap_(4|8)\b",
                      lambda match: match.group(1) + "sg13g2_fill_" + match.group(2), text, flags=re.M)
with open(args.def_file, "w") as handle:
    handle.write(text)
print(f"{args.def_file}: {count} decap cells written as fill")
