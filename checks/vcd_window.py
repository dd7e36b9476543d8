import argparse
import statistics
import sys

# The window opens at the first input beat, so that table loading after reset stays out of the power figures.
TRIGGER = "s_axis_tvalid"
CLOCK = "clk"
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("window")
parser.add_argument("--period-ns", type=float, required=True, help="the core clock period that the activity must have")
args = parser.parse_args()
source, window = args.source, args.window
with open(source) as vcd, open(window, "w") as out:
    header = []
    scopes = []
    trigger = None
    clock = None
    unit = None
    timescale = ""
    for line in vcd:
        header.append(line)
        words = line.split()
        if words[:1] == ["$timescale"] or timescale:
            timescale += " " + " ".join(word for word in words if word != "$timescale")
            if "$end" in words:
                text = timescale.replace("$end", "").strip()
                number = text.rstrip("afpnumsAFPNUMS").strip()
                unit = float(number) * UNITS[text[len(number):].strip()]
                timescale = ""
        if words[:1] == ["$scope"]:
            scopes.append(words[2])
        elif words[:1] == ["$upscope"]:
            scopes.pop()
        elif words[:1] == ["$var"] and len(scopes) == 1 and words[4] == TRIGGER:
            trigger = words[3]
        elif words[:1] == ["$var"] and len(scopes) == 1 and words[4] == CLOCK:
            clock = words[3]
        if line.startswith("$enddefinitions"):
            break
    if trigger is None or clock is None or unit is None:
        sys.exit(f"{source}: no {TRIGGER}, {CLOCK} or timescale at the top of the bench")
    out.writelines(header)

    values = {}
    start = None
    time = 0
    rises = []
    for line in vcd:
        if line[:1] == "1" and line[1:].strip() == clock:
            rises.append(time)
        if line[0] == "#":
            time = int(line[1:])
            if start is not None:
                out.write(f"#{time - start}\n")
            continue
        if start is None:
            if line[0] == "$":
                continue
            code = line.split()[-1] if line[0] in "bBrR" else line[1:].strip()
            values[code] = line
            # the window starts at time 0 with every value held at that moment
            if code == trigger and line[0] == "1":
                start = time
                out.write("#0\n$dumpvars\n")
                out.writelines(values.values())
                out.write("$end\n")
        else:
            out.write(line)
    if start is None:
        sys.exit(f"{source}: {TRIGGER} never rises")

# The bench runs at its own default period unless it is given one, and power scales with the clock, so activity at
# any other period than the constraints' is refused.
if len(rises) < 3:
    sys.exit(f"{source}: {CLOCK} rises {len(rises)} times")
period = statistics.median(later - earlier for earlier, later in zip(rises, rises[1:])) * unit
if abs(period - args.period_ns) > 0.01 * args.period_ns:
    print(f"FAIL {source}: {CLOCK} period {period:.3f} ns, not the constraints' {args.period_ns} ns")
    sys.exit(1)
print(f"{window}: from the first input beat at {start} of {time} time units in {source}, {CLOCK} period {period:.3f} ns")
