import glob
import os
import re
import sys

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sizes = {}
blocks = set()
for lef in [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")):
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(master)

path = sys.argv[1]
text = open(path).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
rows = re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)
components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not (units and rows and components):
    sys.exit(f"{path}: units, rows or components missing")
units = float(units.group(1))

# the rows are the core, and the macros sit inside it over cut rows
row_height = sizes["sg13g2_inv_1"][1]
x0 = min(float(x) for master, x, y, count, step in rows) / units
x1 = max(float(x) + int(count) * float(step) for master, x, y, count, step in rows) / units
y0 = min(float(y) for master, x, y, count, step in rows) / units
y1 = max(float(y) for master, x, y, count, step in rows) / units + row_height
core = (x1 - x0) * (y1 - y0)

cell_area = macro_area = 0.0
placed = 0
for master, status in re.findall(r"^\s*- \S+ (\S+)(?:.*?\+ (PLACED|FIXED|UNPLACED))?", components.group(2), re.M):
    if master not in sizes:
        sys.exit(f"{path}: no LEF size for {master}")
    if re.match(r"sg13g2_(fill|decap)", master):
        continue
    placed += status in ("PLACED", "FIXED")
    width, height = sizes[master]
    if master in blocks:
        macro_area += width * height
    else:
        cell_area += width * height
if placed == 0:
    sys.exit(f"{path}: no placed component")

print(f"placed utilization {100 * (cell_area + macro_area) / core:.1f}% "
      f"(cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 over a core of {x1 - x0:.1f} x {y1 - y0:.1f} um) in {path}")
