# GDS stream-out
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

print(f"gds: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Fail on a placed cell that no LEF defines. KLayout draws a dummy macro for it with only a warning, and the
# mirrored lanes then stood off their places in the GDS (run 22).
defined = set()
for path in lefs.split(","):
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                defined.add(words[1])
undefined = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if not layout.cell(index).name.startswith("VIA_") and layout.cell(index).name not in defined})
if undefined:
    raise RuntimeError("cells that no LEF defines: " + " ".join(undefined))

# Replace each cell's abstract by its layout
merged = set()
for path in gds.split(","):
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        merged.add(cell.name)
    print(f"gds: merged {path}")

# Add the database's own wire shapes, which reach past a path's last point where the DEF reader stops at it
routing_layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
added = 0
with open(wires) as wire_list:
    units = float(wire_list.readline().split()[1])
    for line in wire_list:
        name, x_min, y_min, x_max, y_max = line.split()
        layer = layout.layer(pya.LayerInfo(routing_layers[name], 0))
        top.shapes(layer).insert(pya.DBox(int(x_min) / units, int(y_min) / units, int(x_max) / units, int(y_max) / units))
        added += 1
print(f"gds: added {added} wire shapes from the database")

# Fail on any placed cell that still has no layout, except the SRAMs, which ship without one. The vias that the
# DEF reader builds (VIA_*) carry their own shapes and must not be empty.
missing = []
allowed = allow_empty.split(",")
for index in top.each_child_cell():
    cell = layout.cell(index)
    name = cell.name
    if name.startswith("VIA_"):
        if cell.bbox().empty():
            missing.append(name)
    elif name not in merged and not any(name.startswith(prefix) for prefix in allowed):
        missing.append(name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)))

layout.write(out)
print(f"gds: wrote {out}")
