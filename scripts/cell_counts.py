#!/usr/bin/env python3
# Cell counts of a netlist

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--macro", action="append", default=[])
arguments = parser.parse_args()

# Read the instances of the top module
text = open(arguments.netlist).read()
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
module = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
if not module:
    sys.exit(f"no module {arguments.top} in {arguments.netlist}")
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "supply0", "supply1"}
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", flags=re.M)
masters = [name for name, _ in instance.findall(module.group(1)) if name not in keywords]

# Sort the cells into kinds
kinds = collections.Counter()
flavours = collections.Counter()
for master in masters:
    if master in arguments.macro:
        kinds["macros"] += 1
        continue
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        kinds["flops"] += 1
    elif master.startswith("ICG"):
        kinds["clock gates"] += 1
    elif master.startswith(("BUF", "HB")):
        kinds["buffers"] += 1
    elif master.startswith("INV"):
        kinds["inverters"] += 1
    elif master.startswith(("TIE", "TAP", "FILL", "DECAP")):
        kinds["ties and physical"] += 1
    else:
        kinds["logic"] += 1
    flavour = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master)
    flavours[flavour.group(1) if flavour else "other"] += 1

# Print the table
cells = sum(flavours.values())
print(f"netlist: {arguments.netlist}")
for kind in ("logic", "inverters", "buffers", "flops", "clock gates", "ties and physical", "macros"):
    print(f"{kind:<20} {kinds[kind]:>8}")
print(f"{'standard cells':<20} {cells:>8}")
for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    share = 100.0 * flavours[flavour] / cells if cells else 0.0
    print(f"{name + ' share':<20} {share:>7.1f}%")
if flavours["other"]:
    print(f"{'unknown flavour':<20} {flavours['other']:>8}")
