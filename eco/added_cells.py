import re
import sys


def cells(path):
    """Names of the placed cells of a DEF, fill left out."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    return {name for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)
            if not master.startswith("sg13g2_fill")}


before, after = cells(sys.argv[1]), cells(sys.argv[2])
if before - after:
    sys.exit(f"{len(before - after)} cells of {sys.argv[1]} are missing from {sys.argv[2]}")
print("\n".join(sorted(after - before)))
