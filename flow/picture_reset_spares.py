import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = {}
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section):
    name, master, x, y, orientation = match.groups()
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    components[name] = (master, float(x) / units, float(y) / units, width, height)

# tree connections, from each driver's centre to its loads' centres
segments = []
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
for item in section.split(";"):
    words = item.split()
    if len(words) < 2 or words[0] != "-" or not words[1].startswith("reset_tree_core_"):
        continue
    pins = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    driver = [name for name, pin in pins if pin == "X"]
    if len(driver) != 1:
        raise SystemExit(f"picture: net {words[1]} has no single driver")
    segments += [(driver[0], name) for name, pin in pins if pin != "X"]
if not segments:
    raise SystemExit("picture: no reset tree net in " + args.def_file)

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("marabou_lse")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "spare", "tree"])}


def box(x, y, width, height):
    return db.DBox(x, y, x + width, y + height)


def centre(name):
    master, x, y, width, height = components[name]
    return db.DPoint(x + width / 2, y + height / 2)


top.shapes(layers["die"]).insert(box(die[0], die[1], die[2] - die[0], die[3] - die[1]))
for name, (master, x, y, width, height) in components.items():
    if master.startswith("RM_IHPSG13"):
        top.shapes(layers["macro"]).insert(box(x, y, width, height))
    elif name.startswith("spare_"):
        # drawn larger than the cells, so that each group shows at the scale of the die
        top.shapes(layers["spare"]).insert(box(x - 6, y - 6, width + 12, height + 12))
for driver, load in segments:
    top.shapes(layers["tree"]).insert(db.DPath([centre(driver), centre(load)], 1.5))

view = lay.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
styles = {"die": (0x303030, 0x101010), "macro": (0x8fbc5a, 0x405a28), "spare": (0xff3030, 0xff3030),
          "tree": (0x40a0ff, 0x40a0ff)}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.frame_color, properties.fill_color = styles[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(args.out, 1400, 700)
print(f"picture: {len(segments)} tree connections, {sum(n.startswith('spare_') for n in components)} spare cells")
