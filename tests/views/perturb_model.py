#!/usr/bin/env python3
# Timing model with one pin's checks moved
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: perturb_model.py MODEL PIN PS OUT")
model, pin, shift, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

current = None
check = False
moved = 0
lines = []
with open(model) as handle:
    for line in handle:
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            current = found.group(1)
        found = re.search(r"timing_type : (\w+)", line)
        if found:
            check = found.group(1).startswith("setup_")
        found = re.match(r'(\s*values\(")([-0-9.eE]+)("\);)$', line.rstrip("\n"))
        if found and current == pin and check:
            line = f"{found.group(1)}{float(found.group(2)) + shift:.5f}{found.group(3)}\n"
            moved += 1
        lines.append(line)
if not moved:
    sys.exit(f"perturb_model: {pin} has no setup value in {model}")
with open(out, "w") as handle:
    handle.writelines(lines)
print(f"perturb_model: moved {moved} setup values of {pin} by {shift} ps into {out}")
