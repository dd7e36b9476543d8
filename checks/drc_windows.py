import argparse
import collections
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--previous-def", help="an earlier release's final DEF, to add windows where the layout changed")
parser.add_argument("--top", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--columns", type=int, default=8)
parser.add_argument("--rows", type=int, default=4)
parser.add_argument("--halo", type=float, default=30.0)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=7200)
parser.add_argument("--only", nargs="*", default=None, help="check these windows alone")
parser.add_argument("--list", action="store_true", help="print the windows and stop")
args = parser.parse_args()
args.out = os.path.abspath(args.out)
started = time.time()

FILL = {"sg13g2_fill_1": 0.48, "sg13g2_fill_2": 0.96}
ROW_HEIGHT = 3.78
SPARE_MARGIN = 10.0
BUFFER_REACH = 30.0
CONE_REACH = 50.0
CONE_DEPTH = 2
CONE_FANOUT = 8
CONTROL_PINS = {"CLK", "GATE", "SCE", "SCD", "RESET_B", "SET_B"}
DENSITY_STEP = 15.0


def read_def(path, with_nets=False):
    components = {}
    pins = {}
    nets = {}
    section = None
    entry = ""
    name = None
    reading = False
    with open(path) as source:
        for line in source:
            if line.startswith("END "):
                section = None
                continue
            head = line.split(None, 1)[0] if line.strip() else ""
            if head in ("COMPONENTS", "PINS", "NETS") and line[0] != " ":
                section = head
                continue
            if section == "COMPONENTS":
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                entry = ""
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    name = match.group(1)
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and name is not None:
                    pins[name] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS" and with_nets:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    name = match.group(1)
                    nets[name] = []
                    reading = True
                if name is None or not reading:
                    continue
                text = line.split(" + ", 1)[0]
                nets[name] += re.findall(r"\( (\S+) (\S+) \)", text)
                if " + " in line or line.rstrip().endswith(";"):
                    reading = False
    text = open(path).read(20000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return units, die, components, pins, nets


def in_die(box):
    return box & db.DBox(*die)


def box_around(points, margin, smallest=0.0):
    box = db.DBox()
    for x, y in points:
        box += db.DPoint(x, y)
    box = box.enlarged(margin, margin)
    grow_x = max(0.0, smallest - box.width()) / 2
    grow_y = max(0.0, smallest - box.height()) / 2
    return in_die(box.enlarged(grow_x, grow_y))


# single-linkage groups of points closer than reach, in a fixed order
def groups_of(points, reach):
    order = sorted(points)
    owner = list(range(len(order)))

    def root(index):
        while owner[index] != index:
            owner[index] = owner[owner[index]]
            index = owner[index]
        return index

    for first in range(len(order)):
        for second in range(first + 1, len(order)):
            if order[second][0] - order[first][0] > reach:
                break
            if abs(order[second][1] - order[first][1]) <= reach:
                owner[root(second)] = root(first)
    groups = collections.defaultdict(list)
    for index, point in enumerate(order):
        groups[root(index)].append(point)
    return sorted(groups.values())


units, die, components, pins, nets = read_def(args.def_file, with_nets=True)


def centre(name):
    master, x, y, orientation = components[name]
    return x / units, y / units


# macros, from the DEF, as boxes in um
sizes = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}
macros = []
for master, x, y, orientation in components.values():
    if not master.startswith("RM_IHPSG13"):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x / units, y / units
    macros.append(db.DBox(left, bottom, left + width, bottom + height))
if len(macros) != 14:
    sys.exit(f"FAIL {len(macros)} SRAM macros in the DEF, 14 expected")

windows = []
notes = []

# spare groups
spares = collections.defaultdict(list)
for name in components:
    match = re.match(r"(spare_\d+)_", name)
    if match:
        spares[match.group(1)].append(centre(name))
for group in sorted(spares):
    windows.append((group, box_around(spares[group], SPARE_MARGIN, 40.0),
                    f"spare group of {len(spares[group])} cells"))

# reset trunks, from each synchronizer to its region buffers
# The local levels of the trees spread over the whole die and are left to the grid windows.
trunk = sorted(name for name in components if re.match(r"reset_tree_\w+?_(root|\w+_trunk|\w+_region|trunk|region)_\d+$", name))
if args.previous_def is not None and not (spares and "reset_tree_core_root" in {re.sub(r"_\d+$", "", name) for name in trunk}):
    sys.exit("FAIL no spare groups or no root buffer of the core reset tree in the DEF")
for tree in sorted({name.split("_")[2] for name in trunk}):
    points = collections.defaultdict(set)
    for name in trunk:
        if name.split("_")[2] == tree:
            points[centre(name)].add(re.sub(r"_\d+$", "", name[len(f"reset_tree_{tree}_"):]))
    for name in components:
        if name.startswith(f"u_reset_{tree}_delay.stage" if tree in ("core", "axil") else f"u_reset_{tree}.stage"):
            points[centre(name)].add("synchronizer")
    for index, group in enumerate(groups_of(list(points), BUFFER_REACH)):
        parts = sorted(set().union(*(points[point] for point in group)))
        windows.append((f"reset_{tree}_{index}", box_around(group, 20.0, 60.0), f"{tree} reset " + ", ".join(parts)))

# clock branches of the single-port macros, from the tree buffer that a macro's clock buffer was moved to
tap_of = {}
for net, members in nets.items():
    buffers = [cell for cell, pin in members if cell.startswith("clock_macro_buffer_") and pin == "A"]
    drivers = [cell for cell, pin in members if cell in components and pin in ("X", "Y")]
    for buffer in buffers:
        tap_of[buffer] = drivers[0] if drivers else None
for buffer in sorted(tap_of):
    points = [centre(buffer)] + ([centre(tap_of[buffer])] if tap_of[buffer] else [])
    label = re.sub(r"[^A-Za-z0-9]+", "_", buffer[len("clock_macro_buffer_"):]).strip("_")
    windows.append((f"clock_{label}", box_around(points, 20.0, 60.0),
                    f"clock branch from {tap_of[buffer]} to {buffer}"))

# the egress under the m_axis pins and in the FIFO row's gap west of them
fifo = sorted((box for box in macros if abs(box.height() - 136.97) < 0.01), key=lambda box: box.left)
stream_pins = [(x / units, y / units) for name, (x, y) in pins.items() if name.startswith("m_axis_")]
if len(fifo) != 4 or not stream_pins:
    sys.exit("FAIL no FIFO row or no m_axis pins in the DEF")
gap_left, gap_right = max(((left.right, right.left) for left, right in zip(fifo, fifo[1:])), key=lambda gap: gap[1] - gap[0])
egress_right = max(x for x, y in stream_pins) + 30.0
windows.append(("egress", in_die(db.DBox(gap_left, die[1], egress_right, fifo[0].top + 30.0)),
                f"egress under the m_axis pins and the FIFO gap from {gap_left:.1f} to {gap_right:.1f} um"))

if args.previous_def is not None:
    previous_units, previous_die, previous, previous_pins, unused = read_def(args.previous_def)
    if previous_die != die:
        sys.exit(f"FAIL the die of {args.previous_def} differs")

    # Cells are compared by name with their numbers taken out, because synthesis and repair number theirs anew.
    def pattern(name):
        return re.sub(r"\d+", "#", name)

    def placed(table, table_units):
        found = collections.defaultdict(list)
        for name, (master, x, y, orientation) in table.items():
            if master not in FILL:
                found[pattern(name)].append((name, x / table_units, y / table_units))
        return found

    now, before = placed(components, units), placed(previous, previous_units)
    added = sorted(key for key in now if key not in before and not key.startswith(("spare_", "reset_tree_")))
    removed = sorted(key for key in before if key not in now)

    # new cells, with the logic that they drive and that drives them, through data pins alone
    connected = collections.defaultdict(set)
    for net, members in nets.items():
        cells = [cell for cell, pin in members if cell in components and pin not in CONTROL_PINS]
        if len(members) <= CONE_FANOUT:
            for cell in cells:
                connected[cell].update(cells)
    for key in added:
        cells = {name for name, x, y in now[key]}
        if len(cells) > 64:
            notes.append(f"{len(cells)} new {key} are left to the grid windows")
            continue
        reached = set(cells)
        for depth in range(CONE_DEPTH):
            reached |= {other for cell in reached for other in connected[cell]}
        label = re.split(r"[\\$\[]", key.split(".")[-1])[0]
        reason = f"{len(cells)} new {key}"
        if len(reached) > len(cells):
            reason += f" and {len(reached) - len(cells)} cells within {CONE_DEPTH} nets of them"
        for index, group in enumerate(groups_of([centre(name) for name in sorted(reached)], CONE_REACH)):
            windows.append((f"new_{label}_{index}", box_around(group, 10.0, 40.0),
                            f"{reason}, {len(group)} here"))
    for key in removed:
        for index, group in enumerate(groups_of([(x, y) for name, x, y in before[key]], CONE_REACH)):
            windows.append((f"removed_{re.sub(r'[^A-Za-z0-9]+', '_', key).strip('_')}_{index}", box_around(group, 10.0, 40.0),
                            f"{len(group)} of {key} removed"))

    # pins that moved
    moved_pins = sorted(name for name in pins if name in previous_pins
                        and (pins[name][0] / units, pins[name][1] / units)
                        != (previous_pins[name][0] / previous_units, previous_pins[name][1] / previous_units))
    for index, group in enumerate(groups_of([(pins[name][0] / units, pins[name][1] / units) for name in moved_pins], CONE_REACH)):
        windows.append((f"pins_{index}", box_around(group, 10.0, 40.0), f"{len(group)} pins moved"))

    moves = sorted(math.hypot(components[name][1] / units - previous[name][1] / previous_units,
                              components[name][2] / units - previous[name][2] / previous_units)
                   for name in components if name in previous and components[name][0] not in FILL)
    notes.append(f"{len(moved_pins)} pins moved, {sum(move > 1.0 for move in moves)} of {len(moves)} cells of the same name"
                 f" moved more than 1 um (median {moves[len(moves) // 2]:.0f} um)")

    # The standard cells were placed anew, so moves are measured as the change of placed cell area in each tile. Every
    # free site holds a fill cell, so that change is the change of fill area.
    columns, rows = args.columns * 4, args.rows * 4
    tile_width, tile_height = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows

    def fill_area(table, table_units):
        area = collections.Counter()
        for master, x, y, orientation in table.values():
            if master in FILL:
                key = (min(int((x / table_units - die[0]) / tile_width), columns - 1),
                       min(int((y / table_units - die[1]) / tile_height), rows - 1))
                area[key] += FILL[master] * ROW_HEIGHT
        return area

    fill_now, fill_before = fill_area(components, units), fill_area(previous, previous_units)
    for column in range(columns):
        for row in range(rows):
            change = 100.0 * (fill_before[column, row] - fill_now[column, row]) / (tile_width * tile_height)
            if abs(change) >= DENSITY_STEP:
                tile = db.DBox(die[0] + column * tile_width, die[1] + row * tile_height,
                               die[0] + (column + 1) * tile_width, die[1] + (row + 1) * tile_height)
                windows.append((f"moved_{column}_{row}", tile,
                                f"placed cell area {change:+.0f} % of the tile against the previous release"))

# grid of release 1.0
width = (die[2] - die[0]) / args.columns
height = (die[3] - die[1]) / args.rows
for column in range(args.columns):
    for row in range(args.rows):
        core = db.DBox(die[0] + column * width, die[1] + row * height,
                       die[0] + (column + 1) * width, die[1] + (row + 1) * height)
        windows.append((f"w{column}_{row}", core, "grid window of release 1.0"))

names = [name for name, core, reason in windows]
if len(set(names)) != len(names):
    sys.exit("FAIL two windows have the same name")
if args.only is not None:
    windows = [window for window in windows if window[0] in args.only]
    if len(windows) != len(args.only):
        sys.exit(f"FAIL unknown window in {args.only}")

print(f"{len(windows)} windows with a {args.halo:.0f} um halo")
for name, core, reason in windows:
    print(f"  {name:28s} ({core.left:7.2f} {core.bottom:7.2f}) ({core.right:7.2f} {core.top:7.2f})  {reason}")
for note in notes:
    print(f"note: {note}")
if args.list:
    sys.exit(0)
os.makedirs(args.out, exist_ok=True)

# A window's earlier result is reused only for the same GDS, deck and halo, and the same box.
stamp_path = os.path.join(args.out, "inputs.json")
listing_path = os.path.join(args.out, "windows.txt")
stamp = {"gds": os.path.abspath(args.gds), "size": os.path.getsize(args.gds), "modified": os.path.getmtime(args.gds),
         "deck": os.path.abspath(args.deck), "halo": args.halo}
listed = {}
if os.path.exists(stamp_path) and json.load(open(stamp_path)) == stamp and os.path.exists(listing_path):
    for line in open(listing_path):
        listed[line.split()[0]] = line
for name, core, reason in windows:
    line = f"{name} {core.left:.3f} {core.bottom:.3f} {core.right:.3f} {core.top:.3f} {reason}\n"
    if listed.get(name, "").split()[1:5] != line.split()[1:5]:
        for suffix in (".gds", ".lyrdb"):
            if os.path.exists(os.path.join(args.out, name + suffix)):
                os.remove(os.path.join(args.out, name + suffix))
    listed[name] = line
json.dump(stamp, open(stamp_path, "w"))
with open(listing_path, "w") as listing:
    listing.writelines(listed[name] for name in sorted(listed))

# each window clipped with its halo and flattened
layout = None
for name, core, reason in windows:
    path = os.path.join(args.out, f"{name}.gds")
    if os.path.exists(path):
        continue
    if layout is None:
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top).cell_index()
    clipped = layout.clip(top, core.enlarged(args.halo, args.halo).to_itype(layout.dbu))
    layout.cell(clipped).name = "window"
    layout.flatten(clipped, -1, True)
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(path + ".part", options)
    os.replace(path + ".part", path)
    layout.delete_cell(clipped)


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
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status == 0:
        os.replace(report + ".part", report)
    return name, status


failed = []
with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    for name, status in pool.map(check, [name for name, core, reason in windows]):
        if status != 0:
            failed.append(name)
if failed:
    print(f"FAIL the deck did not finish on {len(failed)} windows: {' '.join(failed)}")
    sys.exit(1)

# markers in each window's own area
# Windows overlap, so a marker is counted once for the die and listed with every window whose area holds it.
markers = collections.defaultdict(list)
in_macros = collections.Counter()
in_halos = collections.Counter()
rules = set()
for name, core, reason in windows:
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
        point = box.center()
        if not (core.left <= point.x < core.right and core.bottom <= point.y < core.top):
            in_halos[rule] += 1
            continue
        place = (rule, round(point.x, 2), round(point.y, 2))
        if any(macro.contains(point) for macro in macros):
            if place not in markers:
                in_macros[rule] += 1
            markers[place].append(None)
        else:
            markers[place].append(name)

counted = collections.Counter(rule for (rule, x, y), seen in markers.items() if None not in seen)
print(f"{len(windows)} windows with a {args.halo:.0f} um halo, {len(rules)} rules")
for rule in sorted(set(counted) | set(in_macros)):
    print(f"{rule:12s} {counted[rule]:6d} outside the macros {in_macros[rule]:6d} inside")
for (rule, x, y), seen in sorted(markers.items()):
    if None not in seen:
        print(f"  {rule:12s} ({x}, {y}) in {' '.join(seen)}")
print(f"{sum(in_halos.values())} markers in the halos alone, on {len(in_halos)} rules")
json.dump({"counted": counted, "in_macros": in_macros, "in_halos": in_halos,
           "markers": [[rule, x, y, seen] for (rule, x, y), seen in sorted(markers.items())]},
          open(os.path.join(args.out, "markers.json"), "w"))
total = sum(counted.values())
print(f"{(time.time() - started) / 60:.0f} minutes for {len(windows)} windows on {args.jobs} jobs")
print(f"{'FAIL' if total else 'PASS'} {total} markers outside the SRAM macros")
sys.exit(1 if total else 0)
