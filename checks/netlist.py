import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
SPARE = re.compile(r"^spare_\d\d_[a-z0-9]+_\d+$")


def read_cells(path):
    """Cells of a flat gate netlist as (master, name, {pin: net})."""
    text = open(path).read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def is_flop(master):
    return bool(re.match(r"sg13g2_s?df", master))


def read_spares_used(path):
    """Spare cells that an ECO put to use, as {cell: net of its output}."""
    used = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            sys.exit(f"{path}: not a spare cell and its output net: {line.strip()}")
        used[words[0].replace("\\", "")] = words[1].replace("\\", "")
    return used


def misused_spares(used, cells):
    """Listed cells that are not spare cells of the netlist, or whose output is not on the listed net."""
    outputs = {}
    for master, name, pins in cells:
        if SPARE.match(name):
            output = next((pins[pin] for pin in ("Q", "X", "Y") if pin in pins), "")
            outputs[name] = output.replace("\\", "")
    return sorted(name for name, net in used.items() if outputs.get(name) != net)
