# ------------------------------------------------------------------------------
# picture.py : placement picture coloured by unit
# ------------------------------------------------------------------------------

import re

import pya

# Run as: klayout -zz -r picture.py -rd layout=X.def -rd lefs="A.lef B.lef"
#         -rd png=X.png -rd size=900
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef

source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

# Abstract cells come in empty, so their outlines are taken from LEF SIZE
sizes = {}
for lef in lefs.split():
    current = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            current = words[1]
        elif current and len(words) >= 4 and words[0] == "SIZE":
            sizes[current] = pya.Box(0, 0, round(float(words[1]) / source.dbu), round(float(words[3]) / source.dbu))

# Units by the first level of the instance name, with indices dropped
colours = {
    "g_writer.u_writer": 0x2b83ba,
    "g_bank.u_bank": 0xd7191c,
    "g_output.u_scheduler": 0x1a9641,
    "u_buffer": 0xfdae61,
    "u_route": 0x7b3294,
    "u_link": 0xc51b7d,
    "u_registers": 0x8c510a,
    "u_xbus": 0x4d4d4d,
}
other = 0xbdbdbd
macro = 0x303030

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("mcd")
layers = {}


def layer_for(key):
    if key not in layers:
        layers[key] = picture.layer(len(layers) + 1, 0)
    return layers[key]


for inst in top.each_inst():
    if inst.cell.name not in sizes:
        continue
    name = str(inst.property("name") or "")
    box = inst.trans * sizes[inst.cell.name]
    if inst.cell.name.startswith("RM_IHPSG13"):
        canvas.shapes(layer_for("macro")).insert(box)
        continue
    unit = re.sub(r"\\?\[\d+\\?\]", "", name.split("/")[0])
    key = unit if unit in colours else "other"
    canvas.shapes(layer_for(key)).insert(box)

die = pya.Box()
for line in open(layout):
    if line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        scale = source.dbu * float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(layout).read(4096)).group(1))
        die = pya.Box(round(numbers[0] / scale), round(numbers[1] / scale), round(numbers[2] / scale), round(numbers[3] / scale))
        break
canvas.shapes(layer_for("die")).insert(die)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "mcd"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

drawing_order = ["die", "other"] + list(colours) + ["macro"]
for key in drawing_order:
    if key not in layers:
        continue
    colour = {"die": 0xffffff, "other": other, "macro": macro}.get(key, colours.get(key))
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (picture.get_info(layers[key]).layer, index + 1)
    node.fill_color = colour
    node.frame_color = colour if key != "die" else 0x000000
    node.dither_pattern = 0 if key != "die" else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)

width = int(size)
box = die
height = int(width * box.height() / box.width())
view.resize(width, height)
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
