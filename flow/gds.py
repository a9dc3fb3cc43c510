#!/usr/bin/env python3
# GDS stream-out
import os
import re
import sys
from collections import Counter

import klayout.db as db

build_dir = os.environ.get("BUILD_DIR", "build/sce")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.path.join(build_dir, "final.def")
gds_file = os.path.join(build_dir, "final.gds")
report_file = os.path.join(build_dir, "reports", "gds.txt")
design = "sce"
log_lines = []


def note(text):
    print(f"gds: {text}", flush=True)
    log_lines.append(text)


def fail(text):
    note(f"FAIL {text}")
    with open(report_file, "w") as report:
        report.write("\n".join(log_lines) + "\n")
    sys.exit(1)


# Find the masters and the signal vias that the DEF uses
note(f"reading {def_file}")
with open(def_file) as handle:
    def_text = handle.read()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.M | re.S)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.M | re.S)
if not components or not nets:
    fail("the DEF has no COMPONENTS or no NETS section")
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M))
keywords = {"NEW", "RECT", "VIRTUAL", "MASK", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "TAPER", "STYLE"}
signal_vias = Counter(
    name for name in re.findall(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][\w\[\]]*)", nets.group(1))
    if name not in keywords
)
note(f"{len(masters)} masters, {sum(signal_vias.values())} signal vias of {len(signal_vias)} kinds")

# Give the reader every LEF by its full path. The technology file names them relative to
# the DEF's folder, and a via it can't find is dropped with only a warning.
flavours = sorted({match.group(1) for name in masters if (match := re.search(r"_ASAP7_75t_(SL|L|R)$", name))})
macros = sorted(name for name in masters if name.startswith("fakeram"))
lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
lef_files += [os.path.join(platform_dir, "lef", f"{name}.lef") for name in macros]
cell_gds = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in flavours]
for path in lef_files + cell_gds:
    if not os.path.exists(path):
        fail(f"missing view {path}")

technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Read the DEF and empty every cell but the vias, so that the cells' own GDS replaces their LEF views
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
via_cells = {}
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_") or cell.name in signal_vias:
        via_cells[cell.name] = cell.cell_index()
        continue
    cell.clear()

# Merge the cell layouts
for path in cell_gds:
    note(f"merging {path}")
    layout.read(path)

# Copy the design alone to a new layout, leaving the unused library cells behind
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(layout.cell(design))

# Every cell must have a layout, except the SRAMs, which the kit ships as LEF views only
empty = sorted(cell.name for cell in output.each_cell() if cell.is_empty())
missing = [name for name in empty if not name.startswith("fakeram")]
note(f"cells without layout: {', '.join(empty) if empty else 'none'}")
if missing:
    fail(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")
orphans = [cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    fail(f"orphan cells: {', '.join(orphans[:10])}")

# Check that each signal via kind has its cuts and that every placement arrived
cut_layers = {f"V{level}": output.layer(db.LayerInfo(number, 0)) for level, number in
              ((0, 18), (1, 21), (2, 25), (3, 35), (4, 45), (5, 55), (6, 65), (7, 75), (8, 85), (9, 95))}
if not signal_vias:
    fail("the DEF has no routed signal vias")
placed = Counter()
top = output.cell(design)
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
cuts_by_layer = Counter()
for name, count in sorted(signal_vias.items()):
    cell = output.cell(name) or output.cell(f"VIA_{name}")
    if cell is None:
        fail(f"signal via {name} is not in the GDS")
    cuts = {layer: cell.shapes(index).size() for layer, index in cut_layers.items() if cell.shapes(index).size()}
    if not cuts:
        fail(f"signal via {name} has no cut shapes")
    if placed[cell.name] < count:
        fail(f"signal via {name}: {count} in the DEF, {placed[cell.name]} in the GDS")
    for layer, shapes in cuts.items():
        cuts_by_layer[layer] += shapes * count
for layer, total in sorted(cuts_by_layer.items()):
    note(f"signal via cuts on {layer}: {total}")

output.write(gds_file)
note(f"wrote {gds_file}")
with open(report_file, "w") as report:
    report.write("\n".join(log_lines) + "\n")
