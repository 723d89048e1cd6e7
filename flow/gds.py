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
