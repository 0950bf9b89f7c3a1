# Layer-by-layer comparison of a released GDS with a metal revision's
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("revised")
parser.add_argument("report")
parser.add_argument("--names", help="KLayout layer properties (.lyp) that name the layers")
parser.add_argument("--keep", nargs="*", default=[], help="layers that must not change, by name")
args = parser.parse_args()

names = {}
if args.names:
    with open(args.names) as handle:
        for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+)</name>", handle.read()):
            names[(int(layer), int(datatype))] = name.strip()


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        sys.exit(f"Layers: cannot read {path}: {error}")
    if layout.cells() == 0:
        sys.exit(f"Layers: {path} holds no cell")
    return layout


base = load(args.base)
revised = load(args.revised)
top_names = {base.top_cell().name, revised.top_cell().name}
if len(top_names) != 1:
    sys.exit(f"Layers: the top cells differ ({', '.join(sorted(top_names))})")


# Cells of the kit and the blocks, which a metal-only change leaves where they were. Vias are cells too in the
# stream, and they may change.
def placed(name):
    return "_ASAP7_75t_" in name or name.startswith(("fakeram", "sre_"))


def cells(layout):
    return {cell.name: cell for cell in layout.each_cell()}


def layers_of(layout, cell):
    found = set()
    for info_index in layout.layer_indexes():
        if not cell.bbox_per_layer(info_index).empty():
            info = layout.get_info(info_index)
            found.add((info.layer, info.datatype))
    return found


# Each cell is compared once, on its own shapes and on its instances. A via or other unplaced cell whose
# instances differ counts on every layer that it draws.
base_cells = cells(base)
revised_cells = cells(revised)
layers = sorted({(info.layer, info.datatype) for layout in (base, revised) for info in layout.layer_infos()})
differing = {key: 0 for key in layers}
moved = []
for name in sorted(set(base_cells) | set(revised_cells)):
    if name not in base_cells or name not in revised_cells:
        continue
    for key in layers:
        regions = []
        for layout, cell in ((base, base_cells[name]), (revised, revised_cells[name])):
            index = layout.find_layer(*key)
            regions.append(db.Region(cell.shapes(index)) if index is not None else db.Region())
        differing[key] += (regions[0] ^ regions[1]).merged().count()
    counts = {}
    for sign, layout, cell in ((1, base, base_cells[name]), (-1, revised, revised_cells[name])):
        for inst in cell.each_inst():
            child = layout.cell(inst.cell_index)
            for element in range(inst.size()):
                key = (child.name, str(inst.trans) if inst.size() == 1 else f"{inst.trans} {element}")
                counts[key] = counts.get(key, 0) + sign
    for (child_name, trans), count in counts.items():
        if count == 0:
            continue
        if placed(child_name):
            moved.append((name, child_name, trans))
            continue
        layout, child = (base, base_cells[child_name]) if count > 0 else (revised, revised_cells[child_name])
        for key in layers_of(layout, child):
            differing[key] += abs(count)

placements = sum(1 for cell in base.top_cell().each_inst() if placed(base.cell(cell.cell_index).name))
lines = [f"# base {args.base}", f"# revised {args.revised}",
         f"Layers: {len(base_cells)} cells, {placements} placed in the top cell, {len(moved)} placements differ"]
changed = []
for layer, datatype in layers:
    name = names.get((layer, datatype), "unnamed")
    label = f"{layer}/{datatype} {name}"
    if differing[(layer, datatype)]:
        changed.append(name.split()[0] if name != "unnamed" else f"{layer}/{datatype}")
        lines.append(f"changed {label}: {differing[(layer, datatype)]} differing polygons and vias")
    else:
        lines.append(f"same {label}")

unchanged = sorted({names.get(key, f"{key[0]}/{key[1]}").split()[0] for key in layers} - set(changed))
lines.append(f"Layers: changed {' '.join(sorted(set(changed)))}")
lines.append(f"Layers: unchanged {' '.join(unchanged)}")
lines.extend(f"placement differs in {cell}: {child} {trans}" for cell, child, trans in moved[:20])
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join([lines[2]] + [line for line in lines if line.startswith("Layers: ")][1:]))

broken = sorted(set(args.keep) & set(changed))
if moved or broken:
    sys.exit(f"Layers: {len(moved)} placements differ, kept layers changed: {' '.join(broken)}")
