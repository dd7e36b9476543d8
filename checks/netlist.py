import re

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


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
