#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
cell = re.compile(r"^(\s*\w+_ASAP7_75t_)R(\s)")
lines = open(source).read().splitlines(keepends=True)
total = sum(1 for line in lines if cell.match(line))
wanted = int(0.4 * total)
changed = 0
with open(target, "w") as handle:
    for line in lines:
        if changed < wanted and cell.match(line) and not re.match(r"^\s*(FILLER|DECAP|TAPCELL)", line):
            line = cell.sub(r"\1SL\2", line, count=1)
            changed += 1
        handle.write(line)
print(f"make_case: {changed} of {total} RVT cells turned to SLVT")
