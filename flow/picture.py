import re
import sys

import pya

resolution = float(resolution)


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# spare cells from the def
dbu = None
die = None
declared = None
read = 0
spares = {}
with open(def_file) as lines:
    for number, line in enumerate(lines, 1):
        words = line.split()
        if declared is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = 1.0 / int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if len(words) < 4 or words[0] != "-" or words[-1] != ";":
            fail(f"{def_file}:{number}: cannot read component: {line.strip()}")
        read += 1
        name = words[1]
        master = words[2]
        if not name.startswith("spare_"):
            continue

        # spare_<group>_<type>_<n>, where the type is the master without its library prefix
        cell_type = master.split("_", 1)[-1]
        group = re.fullmatch(rf"spare_(\w+)_{re.escape(cell_type)}_\d+", name)
        place = re.search(r" \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW]) ", line)
        if not group or not place:
            fail(f"{def_file}:{number}: cannot read spare cell: {line.strip()}")
        x = int(place.group(1)) * dbu
        y = int(place.group(2)) * dbu
        orient = place.group(3)
        spares.setdefault(group.group(1), []).append((name, master, x, y, orient))

if dbu is None or die is None or len(die) != 4:
    fail(f"{def_file}: no UNITS or DIEAREA before COMPONENTS")
if declared is None:
    fail(f"{def_file}: no COMPONENTS")
if read != declared:
    fail(f"{def_file}: read {read} of {declared} components")
if not spares:
    fail(f"{def_file}: no spare cells")
print(f"{len(spares)} spare groups, {sum(len(cells) for cells in spares.values())} cells")

# final layout
view = pya.LayoutView()
for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-visible", "false"), ("cell-box-visible", "false")):
    view.set_config(key, value)
view.load_layout(gds_file, False)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()

# kit layers
kit_layers = {
    "Activ": (1, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
    "prBoundary": (189, 4),
}
layers = {name: layout.layer(*number) for name, number in kit_layers.items()}

# macros are the instances taller than a few rows
macro_layer = layout.layer(pya.LayerInfo("macros"))
for instance in top.each_inst():
    if instance.dbbox().height() > 20.0:
        top.shapes(macro_layer).insert(instance.dbbox())

# spare groups, enlarged so that each shows as a dot
sizes = {}
spare_layer = layout.layer(pya.LayerInfo("spares"))
for group, cells in spares.items():
    area = pya.DBox()
    for name, master, x, y, orient in cells:
        if master not in sizes:
            cell = layout.cell(master)
            if cell is None:
                fail(f"{gds_file}: no cell {master} for {name}")
            outline = cell.dbbox_per_layer(layers["prBoundary"])
            sizes[master] = outline if not outline.empty() else cell.dbbox()
        width = sizes[master].width()
        height = sizes[master].height()
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        area += pya.DBox(x, y, x + width, y + height)
    top.shapes(spare_layer).insert(area.enlarged(10.0, 10.0))

# spares that a metal-only change uses, from its change list when one is given
used = set()
if "change_list" in globals() and change_list:
    with open(change_list) as lines:
        for line in lines:
            words = line.split()
            if words and words[0] == "spare":
                if len(words) < 2:
                    fail(f"{change_list}: cannot read: {line.strip()}")
                used.add(words[1])
    placed = {name for cells in spares.values() for name, master, x, y, orient in cells}
    if not used or not used <= placed:
        fail(f"{change_list}: used spares not in {def_file}: {sorted(used - placed) or 'none listed'}")
used_layer = layout.layer(pya.LayerInfo("used spares"))
for cells in spares.values():
    for name, master, x, y, orient in cells:
        if name in used:
            top.shapes(used_layer).insert(pya.DBox(x, y, x + sizes[master].width(), y + sizes[master].height()).enlarged(6.0, 6.0))

# legend in a strip under the die
die_box = pya.DBox(die[0] * dbu, die[1] * dbu, die[2] * dbu, die[3] * dbu)
strip = 16 * resolution
legend_layer = layout.layer(pya.LayerInfo("legend"))
font = pya.TextGenerator.default_generator()
left = die_box.left + 4 * resolution
bottom = die_box.bottom - 13 * resolution
legend = [("spare cell groups", spare_layer), ("SRAM macros", macro_layer)]
if used:
    legend.insert(1, ("spares used by the change", used_layer))
for label, layer in legend:
    top.shapes(layer).insert(pya.DBox(left, bottom, left + 14 * resolution, bottom + 10 * resolution))
    text = font.text(label, layout.dbu, 10 * resolution / font.dheight())
    text.move(int((left + 20 * resolution) / layout.dbu), int(bottom / layout.dbu))
    top.shapes(legend_layer).insert(text)
    left += 20 * resolution + text.bbox().width() * layout.dbu + 16 * resolution

# from the bottom up: layer, hierarchy level, colour, opacity
styles = [
    (layers["Activ"], 1, (85, 95, 108), 1.0),
    (macro_layer, None, (40, 100, 160), 1.0),
    (layers["Metal2"], 0, (230, 70, 70), 0.3),
    (layers["Metal3"], 0, (70, 220, 90), 0.3),
    (layers["Metal4"], 0, (250, 170, 50), 0.3),
    (layers["Metal5"], 0, (120, 140, 255), 0.3),
    (layers["TopMetal1"], 0, (235, 235, 235), 0.4),
    (spare_layer, None, (255, 0, 255), 1.0),
    (used_layer, None, (255, 230, 0), 1.0),
    (legend_layer, None, (220, 220, 220), 1.0),
]

# each layer is drawn alone as a coverage mask and blended in, since the view has no opacity
area = pya.DBox(die_box.left, die_box.bottom - strip, die_box.right, die_box.top)
width = round(area.width() / resolution)
height = round(area.height() / resolution)
image = [(20.0, 20.0, 20.0)] * (width * height)
for source, level, color, opacity in styles:
    node = pya.LayerPropertiesNode()
    node.source_layer_index = source
    if level is not None:
        node.set_lower_hier_level(level, False)
        node.set_upper_hier_level(level + 1, False)
    node.fill_color = 0xffffff
    node.frame_color = 0xffffff
    node.dither_pattern = 0
    node.width = 0
    view.clear_layers()
    view.insert_layer(view.end_layers(), node)
    mask = view.get_pixels_with_options(width, height, 0, 3, 0, area)
    red, green, blue = color
    for index in range(width * height):
        cover = (mask.pixel(index % width, index // width) & 0xff) / 255.0 * opacity
        if cover > 0.0:
            old_red, old_green, old_blue = image[index]
            image[index] = (old_red + (red - old_red) * cover,
                            old_green + (green - old_green) * cover,
                            old_blue + (blue - old_blue) * cover)

output = pya.PixelBuffer(width, height)
for index, (red, green, blue) in enumerate(image):
    output.set_pixel(index % width, index // width, 0xff000000 | round(red) << 16 | round(green) << 8 | round(blue))
output.write_png(picture)
print(f"picture {picture}: {width} x {height} pixels, {resolution} um a pixel")
