"""Stream a placed or routed DEF to GDS, with the library cells kept as instances."""

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", default="build/tech/tech.tcl")
parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a hardened block's view")
parser.add_argument("--macro", action="append", default=[], help="NAME=GDS of a hardened block")
parser.add_argument("--black-box", action="append", default=[], help="pattern of masters that have no layout")
options = parser.parse_args()

failures = []


def fail(text):
    print(f"stream: error: {text}")
    failures.append(text)


# Never leave an old or partial GDS behind
if os.path.exists(options.out):
    os.remove(options.out)

# Technology setup
tech = {}
with open(options.tech) as setup:
    for line in setup:
        found = re.match(r"set tech\(([\w,]+)\) (.*)", line.strip())
        if found:
            tech[found.group(1)] = found.group(2).strip("{}").split()

platform = tech["platform"][0]

# The LEF paths must be absolute. KLayout looks for relative ones from the
# DEF's folder, and a via it can't find is dropped with a warning only.
lefs = [os.path.abspath(path) for path in tech["tech_lef"] + tech["cell_lefs"] + tech["macro_lefs"] + options.lef]
for path in lefs:
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
if failures:
    sys.exit(1)

kit = db.Technology()
kit.load(os.path.join(platform, "KLayout", "asap7.lyt"))
reader = kit.load_layout_options
lefdef = reader.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
reader.lefdef_config = lefdef

# What the DEF holds: masters, and via references by name
masters = collections.Counter()
vias = collections.Counter()
design = None
section = None
statement = []
keywords = {"NEW", "RECT", "VIRTUAL", "MASK", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "SHAPE", "STYLE", "TAPER", "TAPERRULE"}


def count_vias(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    for index, token in enumerate(tokens):
        name = None
        if token == ")" and index + 1 < len(tokens):
            name_index = index + 1
            if tokens[name_index] == "MASK":
                name_index += 2
            if name_index < len(tokens) and re.match(r"[A-Za-z_]", tokens[name_index]) and tokens[name_index] not in keywords:
                name = tokens[name_index]
        elif token == "VIA" and index > 0 and tokens[index - 1] == "+":
            # + VIA name [orient] ( x y ) ( x y ) ... places one via a point
            points = 0
            for later in tokens[index + 2:]:
                if later in ("+", "NEW", ";"):
                    break
                points += later == "("
            vias[tokens[index + 1]] += points
            continue
        if name is None:
            continue
        copies = 1
        rest = tokens[name_index + 1:name_index + 7]
        if "DO" in rest[:2]:
            start = rest.index("DO")
            copies = int(rest[start + 1]) * int(rest[start + 3])
        vias[name] += copies
        # Stacked vias follow each other at one point (VIA23 VIA12)
        for later in tokens[name_index + 1:]:
            if not re.match(r"[A-Za-z_]", later) or later in keywords or later in ("DO", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                break
            vias[later] += 1


with open(options.def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and section is None:
            design = words[1]
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            masters[words[2]] += 1
        elif section in ("NETS", "SPECIALNETS"):
            statement.append(line)
            if line.rstrip().endswith(";"):
                count_vias(" ".join(statement))
                statement = []

if design is None:
    fail(f"{options.def_file} names no design")
    sys.exit(1)
print(f"stream: {options.def_file}: design {design}, {sum(masters.values())} components of {len(masters)} masters, "
      f"{sum(vias.values())} vias of {len(vias)} kinds")

# DEF with the LEF views, then every master emptied for its layout
layout = db.Layout()
layout.read(options.def_file, reader)
if not layout.has_cell(design):
    fail(f"KLayout read no cell {design}")
    sys.exit(1)
top = layout.cell(design)

# Short path ends
# KLayout joins a wire whose first or last segment is shorter than half its
# width into one path, and gives the joined end the short segment's
# extension. That cuts off the extension of the longer segment before it
# (harq_lane/r6: 7 wires on M2, which sign-off's LVS found missing). A
# square of the wire's width on that vertex gives the extension back.
restored = 0
for index in layout.layer_indexes():
    squares = []
    for shape in top.shapes(index).each():
        if not shape.is_path():
            continue
        points = list(shape.path.each_point())
        half = shape.path.width // 2
        if len(points) < 3:
            continue
        for end, inner in ((points[0], points[1]), (points[-1], points[-2])):
            if end.distance(inner) < half:
                squares.append(db.Box(inner.x - half, inner.y - half, inner.x + half, inner.y + half))
    for square in squares:
        top.shapes(index).insert(square)
    restored += len(squares)
print(f"stream: {restored} short path ends given their wire's extension back")

for name in masters:
    if layout.has_cell(name):
        layout.cell(name).clear()
    else:
        fail(f"master {name} did not come in with the DEF (no LEF for it)")


def drawn(cell):
    return {index: db.Region(cell.begin_shapes_rec(index)) for index in layout.layer_indexes()}


via_shapes = {name: drawn(layout.cell("VIA_" + name)) for name in vias if layout.has_cell("VIA_" + name)}

# Layouts
# The kit's cell libraries are added into the emptied cells. A hardened
# block's own GDS comes last and replaces its cell whole, together with the
# library cells inside it, which are the kit's again.
libraries = sorted(glob.glob(os.path.join(platform, "gds", "*.gds")))
for path in libraries:
    layout.read(path)

own = {}
for entry in options.macro:
    name, path = entry.split("=", 1)
    if not os.path.isfile(path):
        fail(f"no layout {path} for {name}")
        continue
    own[name] = path
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(path, replace)

# Library cells that the design does not use
while len(list(layout.top_cells())) > 1:
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

# Checks
# Each master has its layout, except a black box that has none anywhere.
# Each component and each via of the DEF is an instance in the top cell.
placed = collections.Counter()
for instance in top.each_inst():
    placed[layout.cell(instance.cell_index).name] += instance.size()

for name, count in sorted(masters.items()):
    if not layout.has_cell(name):
        fail(f"master {name} is missing from the GDS")
        continue
    cell = layout.cell(name)
    if cell.bbox().empty():
        if any(fnmatch.fnmatch(name, pattern) for pattern in options.black_box) and name not in own:
            print(f"stream: {name} has no layout and stays a black box ({count} instances)")
        else:
            fail(f"master {name} has no layout in {', '.join(map(os.path.basename, libraries + list(own.values())))}")
    if placed[name] != count:
        fail(f"{name}: {placed[name]} instances in the GDS, {count} in the DEF")

for name, count in sorted(vias.items()):
    cell_name = "VIA_" + name
    if not layout.has_cell(cell_name) or layout.cell(cell_name).bbox().empty():
        fail(f"via {name} has no geometry in the GDS ({count} in the DEF)")
    elif placed[cell_name] != count:
        fail(f"via {name}: {placed[cell_name]} in the GDS, {count} in the DEF")
    else:
        merged = drawn(layout.cell(cell_name))
        if any(not (shapes ^ merged[index]).is_empty() for index, shapes in via_shapes[name].items()):
            fail(f"via {name} of the DEF was replaced by a different one of the same name in a macro's GDS")

unknown = sorted(name for name in placed if name not in masters and name[4:] not in vias)
for name in unknown:
    fail(f"the GDS places {name}, which the DEF does not")

# A block's GDS from another run than its LEF view would be placed wrongly
# wherever it is mirrored.
outlines = {}
for path in lefs:
    with open(path) as view:
        text = view.read()
    for name in own:
        found = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\b", text, re.M | re.S)
        size = found and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(1), re.M)
        if size:
            origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", found.group(1), re.M)
            left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
            outlines[name] = db.DBox(left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))

for name in own:
    if name not in masters:
        fail(f"{name} is given a layout but the DEF has no instance of it")
    elif name not in outlines:
        fail(f"{name} has no MACRO with a SIZE in the LEF files")
    elif layout.cell(name).bbox() != outlines[name].to_itype(layout.dbu):
        fail(f"{name}: the layout spans {layout.cell(name).dbbox()} um, its LEF {outlines[name]} um")

for cell in layout.each_cell():
    if "$" in cell.name:
        fail(f"cell {cell.name} came in twice")

if failures:
    print(f"stream: {len(failures)} errors, no GDS written")
    sys.exit(1)

# Dates are left out, so that the same DEF gives the same file
writer = db.SaveLayoutOptions()
writer.format = "GDS2"
writer.write_context_info = False
writer.gds2_write_timestamps = False
partial = options.out + ".partial"
layout.write(partial, writer)
os.replace(partial, options.out)
print(f"stream: {options.out}: {sum(masters.values())} instances, {sum(vias.values())} vias, {sum(1 for _ in layout.each_cell())} cells")
