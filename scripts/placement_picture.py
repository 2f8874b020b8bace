# Picture of a placed DEF with each top-level unit in its own colour and the macros in grey
# klayout -zz -rd def_file=PLACED.def -rd lef_files="A.lef B.lef" -rd picture=OUT.png -rd size=900x600 [-rd spares=1] -r scripts/placement_picture.py
import re
import pya

UNIT_COLOURS = [
    ("u_row_decoder", 0xE6194B),
    ("u_col_", 0x3CB44B),
    ("u_set_bank", 0x4363D8),
    ("u_data", 0x4363D8),
    ("u_rel", 0x4363D8),
    ("u_axis_out", 0xF58231),
    ("u_csr_bridge", 0x911EB4),
    ("u_row_buffer", 0xC8A000),
    ("u_rowbuf", 0xC8A000),
    ("u_row_drain", 0xC8A000),
    ("u_rc_frontend", 0xC8A000),
    ("u_csyn", 0x3CB44B),
]
OTHER_COLOUR = 0x909090
MACRO_COLOUR = 0xD0D0D0
OUTLINE_COLOUR = 0x000000
SPARE_COLOUR = 0xE00000

# With -rd spares=1 only the spare cells are coloured, each cluster framed and named
try:
    spares
except NameError:
    spares = ""
show_spares = spares not in ("", "0")
spare_pattern = re.compile(r"spare_([a-z0-9]+)_")
clusters = {}

# Cell sizes
sizes = {}
for lef in lef_files.split():
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# Placement
text = open(def_file).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}


def layer_for(colour):
    if colour not in layers:
        layers[colour] = layout.layer(len(layers) + 1, 0)
    return layers[colour]


corners = [pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]), pya.DPoint(die[2], die[3]), pya.DPoint(die[0], die[3])]
top.shapes(layer_for(OUTLINE_COLOUR)).insert(pya.DPath(corners + corners[:1], 4.0))

entry_pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", re.S)
for entry in components.split(";"):
    found = entry_pattern.search(entry)
    if not found or found.group(2) not in sizes:
        continue
    name, master, x, y, orient = found.groups()
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    left = float(x) / dbu
    bottom = float(y) / dbu
    name = name.replace("\\", "")
    spare = spare_pattern.match(name)
    if master.startswith("RM_IHPSG13"):
        colour = MACRO_COLOUR
    elif show_spares:
        colour = SPARE_COLOUR if spare else OTHER_COLOUR
        if spare:
            box = pya.DBox(left, bottom, left + cell_width, bottom + cell_height)
            clusters[spare.group(1)] = clusters.get(spare.group(1), box) + box
    else:
        colour = next((value for prefix, value in UNIT_COLOURS if name.startswith(prefix)), OTHER_COLOUR)
    top.shapes(layer_for(colour)).insert(pya.DBox(left, bottom, left + cell_width, bottom + cell_height))

for cluster, box in clusters.items():
    frame = box.enlarged(12)
    corners = [frame.p1, pya.DPoint(frame.right, frame.bottom), frame.p2, pya.DPoint(frame.left, frame.top)]
    top.shapes(layer_for(SPARE_COLOUR)).insert(pya.DPath(corners + corners[:1], 4.0))
    top.shapes(layer_for(OUTLINE_COLOUR)).insert(pya.DText(cluster, frame.right + 6, frame.top))

# Rendering
view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().cell("placement")
background = 0xE4E4E4 if show_spares else OTHER_COLOUR
if show_spares and OTHER_COLOUR in layers:
    layers[background] = layers.pop(OTHER_COLOUR)
for colour in [MACRO_COLOUR, background] + [value for value in layers if value not in (MACRO_COLOUR, background, OUTLINE_COLOUR)] + [OUTLINE_COLOUR]:
    if colour not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[colour]).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_box(pya.DBox(die[0], die[1], die[2], die[3]).enlarged(30))
image_width, image_height = (int(value) for value in size.split("x"))
view.save_image(picture, image_width, image_height)
