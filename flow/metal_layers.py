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
def placements(layout):
    top = layout.top_cell()
    found = []
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if "_ASAP7_75t_" in name or name.startswith(("fakeram", "sre_")):
            found.append((name, str(inst.trans)))
    return sorted(found)


base_placements = placements(base)
revised_placements = placements(revised)
moved = sorted(set(base_placements) ^ set(revised_placements))

# Shapes of each layer over the whole hierarchy
layers = sorted({(info.layer, info.datatype) for layout in (base, revised) for info in layout.layer_infos()})
lines = [f"# base {args.base}", f"# revised {args.revised}",
         f"Layers: {len(base_placements)} placed cells, {len(moved)} placements differ"]
changed = []
for layer, datatype in layers:
    name = names.get((layer, datatype), "unnamed")
    regions = []
    for layout in (base, revised):
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(layout.top_cell().begin_shapes_rec(index))
        regions.append(region)
    differing = (regions[0] ^ regions[1]).merged().count()
    label = f"{layer}/{datatype} {name}"
    if differing:
        changed.append(name.split()[0] if name != "unnamed" else f"{layer}/{datatype}")
        lines.append(f"changed {label}: {differing} differing polygons")
    else:
        lines.append(f"same {label}")

unchanged = sorted({names.get(key, f"{key[0]}/{key[1]}").split()[0] for key in layers} - set(changed))
lines.append(f"Layers: changed {' '.join(sorted(set(changed)))}")
lines.append(f"Layers: unchanged {' '.join(unchanged)}")
lines.extend(f"placement differs {name} {trans}" for name, trans in moved[:20])
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[2:3] + lines[-2 - min(len(moved), 20):][:2]))

broken = sorted(set(args.keep) & set(changed))
if moved or broken:
    sys.exit(f"Layers: {len(moved)} placements differ, kept layers changed: {' '.join(broken)}")
