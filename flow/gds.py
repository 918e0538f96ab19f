"""GDS merge of the routed block"""

import argparse
import os
import re
import sys
from xml.etree import ElementTree

import klayout.db as db

# Metal layers of the platform's layer map, and the datatypes of drawn shapes and of pins
METAL_LAYERS = {f"M{n}": layer for n, layer in zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
DRAWN = 0
PIN = 251

parser = argparse.ArgumentParser(description="Merge the cells' GDS into the routed DEF")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="GDS of the standard cells")
parser.add_argument("--black-box", default="", help="pattern of the macros that have no GDS")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Make the run-time copy of the technology
# KLayout finds the LEF files relative to the DEF's folder, so the copy lists them that way and lies beside
# the output. Given from elsewhere, the signal vias would be lost with only a warning.
def_folder = os.path.dirname(os.path.realpath(args.def_file))
tree = ElementTree.parse(args.tech)
lefdef = tree.getroot().find("reader-options/lefdef")
for old in lefdef.findall("lef-files"):
    lefdef.remove(old)
for lef in args.lef:
    entry = ElementTree.SubElement(lefdef, "lef-files")
    entry.text = os.path.relpath(os.path.realpath(lef), def_folder)
tech_copy = os.path.join(os.path.dirname(os.path.abspath(args.out)), "stream.lyt")
tree.write(tech_copy)
print(f"gds: technology copy {tech_copy}")

# Read the routed DEF
tech = db.Technology()
tech.load(tech_copy)
layout = db.Layout()
layout.read(args.def_file, tech.load_layout_options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: the DEF has no cell {args.top}")
print(f"gds: read {args.def_file}, {layout.cells()} cells")

# Empty every cell but the top and the vias, then fill them from the cells' GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)
    print(f"gds: merged {gds}")

# Copy the top level alone into the output
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

# Check that every cell has a layout, and that the DEF's vias came through
black_box = re.compile(args.black_box) if args.black_box else None
faults = []
if not any(cell.name.startswith("VIA_") for cell in merged.each_cell()):
    faults.append("no via of the routes came through: the reader found no LEF")
for cell in merged.each_cell():
    if cell.is_empty():
        if black_box and black_box.fullmatch(cell.name):
            print(f"gds: {cell.name} stays empty, as a macro without GDS")
        else:
            faults.append(f"{cell.name} has no layout")
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        faults.append(f"{cell.name} is placed nowhere")

# Draw the block's pins as metal
# The DEF reader puts the pins of the top on the pin datatype only, so a wire of the chip that stops at a pin
# could end short of drawn metal.
copied = 0
for name, number in METAL_LAYERS.items():
    pins = merged.find_layer(number, PIN)
    if pins is None:
        continue
    drawn = merged.layer(number, DRAWN)
    region = db.Region(merged_top.shapes(pins))
    merged_top.shapes(drawn).insert(region)
    copied += region.count()
print(f"gds: {copied} pin shapes drawn on their metal")

if faults:
    for fault in faults:
        print(f"gds: FAULT {fault}")
    sys.exit(f"gds: {len(faults)} faults, nothing written")
merged.write(args.out)
print(f"gds: wrote {args.out}")
