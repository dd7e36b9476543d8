import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--columns", type=int, default=8)
parser.add_argument("--rows", type=int, default=4)
parser.add_argument("--halo", type=float, default=30.0)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=7200)
parser.add_argument("--only", nargs="*", default=None, help="check these windows alone")
args = parser.parse_args()
args.out = os.path.abspath(args.out)
os.makedirs(args.out, exist_ok=True)

# macros, from the DEF, as boxes in um
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
sizes = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}
macros = []
for master, x, y, orientation in re.findall(r"\n\s*- \S+ (RM_IHPSG13\S+) .*?(?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    macros.append(db.DBox(left, bottom, left + width, bottom + height))
if len(macros) != 14:
    sys.exit(f"FAIL {len(macros)} SRAM macros in the DEF, 14 expected")

# windows
width = (die[2] - die[0]) / args.columns
height = (die[3] - die[1]) / args.rows
windows = []
for column in range(args.columns):
    for row in range(args.rows):
        core = db.DBox(die[0] + column * width, die[1] + row * height,
                       die[0] + (column + 1) * width, die[1] + (row + 1) * height)
        windows.append((f"w{column}_{row}", core))
if args.only is not None:
    windows = [(name, core) for name, core in windows if name in args.only]
    if len(windows) != len(args.only):
        sys.exit(f"FAIL unknown window in {args.only}")

# each window clipped with its halo and flattened
for name, core in windows:
    path = os.path.join(args.out, f"{name}.gds")
    if os.path.exists(path):
        continue
    piece = db.Layout()
    piece.read(args.gds)
    clipped = piece.clip(piece.cell(args.top).cell_index(), core.enlarged(args.halo, args.halo).to_itype(piece.dbu))
    piece.cell(clipped).name = "window"
    piece.flatten(clipped, -1, True)
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    piece.write(path + ".part", options)
    os.replace(path + ".part", path)


def check(name):
    gds = os.path.join(args.out, f"{name}.gds")
    report = os.path.join(args.out, f"{name}.lyrdb")
    log = os.path.join(args.out, f"{name}.log")
    if os.path.exists(report):
        return name, 0
    command = ["klayout", "-b", "-r", args.deck, "-rd", f"input={gds}", "-rd", f"report={report}.part",
               "-rd", "topcell=window", "-rd", "threads=1", "-rd", "run_mode=flat",
               "-rd", f"log={log}", "-rd", "no_recommended=false"]
    with open(log + ".out", "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status == 0:
        os.replace(report + ".part", report)
    return name, status


failed = []
with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    for name, status in pool.map(check, [name for name, core in windows]):
        if status != 0:
            failed.append(name)
if failed:
    print(f"FAIL the deck did not finish on {len(failed)} windows: {' '.join(failed)}")
    sys.exit(1)

# markers in each window's own area
counted = collections.Counter()
in_macros = collections.Counter()
places = collections.defaultdict(list)
rules = set()
for name, core in windows:
    database = rdb.ReportDatabase("")
    database.load(os.path.join(args.out, f"{name}.lyrdb"))
    for category in database.each_category():
        rules.add(category.name())
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = None
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            if box is not None:
                break
        if box is None:
            sys.exit(f"FAIL a marker of {rule} in {name} has no shape")
        centre = box.center()
        if not (core.left <= centre.x < core.right and core.bottom <= centre.y < core.top):
            continue
        if any(macro.contains(centre) for macro in macros):
            in_macros[rule] += 1
        else:
            counted[rule] += 1
            places[rule].append((round(centre.x, 2), round(centre.y, 2)))

print(f"{len(windows)} windows of {width:.2f} x {height:.2f} um with a {args.halo:.0f} um halo, {len(rules)} rules")
for rule in sorted(set(counted) | set(in_macros)):
    print(f"{rule:12s} {counted[rule]:6d} outside the macros {in_macros[rule]:6d} inside  {places[rule][:3]}")
json.dump({"counted": counted, "in_macros": in_macros, "places": places}, open(os.path.join(args.out, "markers.json"), "w"))
total = sum(counted.values())
print(f"{'FAIL' if total else 'PASS'} {total} markers outside the SRAM macros")
sys.exit(1 if total else 0)
