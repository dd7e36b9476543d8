import re
import sys

# The window opens at the first input beat, so that table loading after reset stays out of the power figures.
TRIGGER = "s_axis_tvalid"

source, window = sys.argv[1:3]
with open(source) as vcd, open(window, "w") as out:
    header = []
    scopes = []
    trigger = None
    for line in vcd:
        header.append(line)
        words = line.split()
        if words[:1] == ["$scope"]:
            scopes.append(words[2])
        elif words[:1] == ["$upscope"]:
            scopes.pop()
        elif words[:1] == ["$var"] and len(scopes) == 1 and words[4] == TRIGGER:
            trigger = words[3]
        if line.startswith("$enddefinitions"):
            break
    if trigger is None:
        sys.exit(f"{source}: no {TRIGGER} at the top of the bench")
    out.writelines(header)

    values = {}
    start = None
    time = 0
    for line in vcd:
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
print(f"{window}: from the first input beat at {start} of {time} time units in {source}")
