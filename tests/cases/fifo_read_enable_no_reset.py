import argparse
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
changed = 0
for path in args.rtl:
    target = os.path.join(args.out, os.path.basename(path))
    shutil.copyfile(path, target)

    # the frame FIFO's read enable out of its reset branch
    if os.path.basename(path) == "lse_frame_fifo.sv":
        text = open(path).read()
        reset_line = "      read_enable <= 1'b0;\n"
        if text.count(reset_line) != 1 or "read_enable <= read_request;" not in text:
            sys.exit(f"{path}: the read enable's reset is not where this case expects it")
        open(target, "w").write(text.replace(reset_line, ""))
        changed += 1
if changed != 1:
    sys.exit("no lse_frame_fifo.sv among the RTL files")
print(f"{args.out}: the frame FIFO's read enable keeps its value in reset")
