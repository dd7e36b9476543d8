import re

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def read_vcd(path):
    """Scalar signals of a VCD as {name: [(time_ps, value)]}, vectors left out."""
    text = open(path).read()
    header, _, body = text.partition("$enddefinitions")
    scale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if not scale or not body:
        raise ValueError(f"{path}: no timescale or no value changes")
    tick = int(scale.group(1)) * UNITS[scale.group(2)]
    names = {}
    for code, name in re.findall(r"\$var\s+\w+\s+1\s+(\S+)\s+(\S+)(?:\s+\[\d+\])?\s+\$end", header):
        names.setdefault(code, []).append(name)
    changes = {name: [] for codes in names.values() for name in codes}
    time = 0.0
    for line in body.split("\n")[1:]:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            time = int(line[1:]) * tick
        elif line[0] in "bBrR" and len(line.split()) == 2:
            continue
        elif line[0] in "01xXzZ" and line[1:] in names:
            for name in names[line[1:]]:
                changes[name].append((time, line[0].lower()))
        else:
            raise ValueError(f"{path}: line not understood: {line[:60]}")
    return changes


def sample(changes, times):
    """Values of one signal at each of the given times, taken just before the time."""
    values = []
    index = 0
    value = "x"
    for time in times:
        while index < len(changes) and changes[index][0] < time:
            value = changes[index][1]
            index += 1
        values.append(value)
    return values
