# GDS of sas_former: the final DEF with the kit's cell and SRAM layouts, streamed by KLayout

import sys

import pya

# Arguments, given to KLayout by -rd
lef_files = lef_files.split()
cell_files = cell_files.split()

# DEF with every cell as a reference
# The technology's LEF list counts from the DEF's folder, so the LEFs are given here in full.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = map_file
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"{def_file} holds no cell {top}")

# Cell and SRAM layouts
for path in cell_files:
    layout.read(path)
for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# Port pins
# The kit's layer map puts a port's pin shape on datatype 2 as well as on the metal itself, and its name on
# datatype 25, which is where the kit's decks look for them. Every port of the DEF must be there.
with open(def_file) as file:
    ports = set()
    in_pins = False
    for line in file:
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and line.lstrip().startswith("- "):
            ports.add(line.split()[1].replace("\\", ""))
labelled = set()
pinned = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 25:
        labelled.update(shape.text_string for shape in top_cell.shapes(index).each(pya.Shapes.STexts))
    elif info.datatype == 2:
        pinned += top_cell.shapes(index).size()
print(f"Ports: {len(ports)} in the DEF, {len(labelled)} labelled, {pinned} pin shapes")
if ports - labelled:
    sys.exit(f"{len(ports - labelled)} ports have no label: {' '.join(sorted(ports - labelled)[:20])}")

# Every placed cell has a layout
missing = []
counts = {}
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    counts[cell.name] = 0
    if cell.is_ghost_cell() or cell.bbox().empty():
        missing.append(cell.name)
for instance in top_cell.each_inst():
    counts[instance.cell.name] += 1
vias = [name for name in counts if name.startswith(lefdef.via_cellname_prefix)]
macros = sorted(name for name in counts if name.startswith("RM_IHPSG13_"))
placed = sum(count for name, count in counts.items() if name not in vias)
print(f"Cells: {placed} instances of {len(counts) - len(vias)} cells, {len(vias)} kinds of via")
for name in macros:
    print(f"Macro {name}: {counts[name]}")
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"Wrote {gds_file}")
