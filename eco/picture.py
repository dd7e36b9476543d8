import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--spares-used", required=True)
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

used = [line.split()[0] for line in open(args.spares_used) if line.strip() and not line.startswith("#")]
if not used:
    raise SystemExit("picture: no used spare in " + args.spares_used)

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = {}
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section):
    name, master, x, y, orientation = match.groups()
    width, height = sizes[master]
    components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, width, height)
missing = [name for name in used if name not in components]
if missing:
    raise SystemExit(f"picture: {len(missing)} used spares not in the DEF, first {missing[0]}")

# every net of a used spare, from the spare's centre to the other cells on it
segments = []
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
for item in section.split(";"):
    pins = [name.replace("\\", "") for name, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
    for spare in set(pins).intersection(used):
        segments += [(spare, name) for name in pins if name != spare and name in components]
if not segments:
    raise SystemExit("picture: no net of a used spare in " + args.def_file)

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("marabou_lse")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["macro", "spare", "net", "used"])}


def box(x, y, width, height):
    return db.DBox(x, y, x + width, y + height)


def centre(name):
    master, x, y, width, height = components[name]
    return db.DPoint(x + width / 2, y + height / 2)


for name, (master, x, y, width, height) in components.items():
    if master.startswith("RM_IHPSG13"):
        top.shapes(layers["macro"]).insert(box(x, y, width, height))
    elif name.startswith("spare_") and name not in used:
        top.shapes(layers["spare"]).insert(box(x - 2, y - 2, width + 4, height + 4))
for spare, other in segments:
    top.shapes(layers["net"]).insert(db.DPath([centre(spare), centre(other)], 0.8))
for name in used:
    master, x, y, width, height = components[name]
    top.shapes(layers["used"]).insert(box(x - 3, y - 3, width + 6, height + 6))

points = [centre(name) for pair in segments for name in pair]
area = db.DBox(min(p.x for p in points) - 60, min(p.y for p in points) - 60,
               max(p.x for p in points) + 60, max(p.y for p in points) + 60)

view = lay.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
styles = {"macro": (0x8fbc5a, 0x405a28), "spare": (0x903030, 0x903030), "net": (0xffe040, 0xffe040),
          "used": (0x30ff60, 0x30ff60)}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.frame_color, properties.fill_color = styles[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.zoom_box(area)
view.save_image(args.out, 1200, int(1200 * area.height() / area.width()) if area.width() > area.height() else 900)
print(f"picture: {len(used)} used spares, {len(segments)} connections, window {area}")
