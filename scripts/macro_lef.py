#!/usr/bin/env python3
import re
import sys

# The 128x64 register file's M4 supply rails start 24 nm from its 24 nm
# signal pins, so that every third pin track ends beside a rail corner and no
# route into those pins can meet the M4 end-of-line rules. The 64x64 view sets
# its rails back to 96 nm. This writes a run-time copy of the 128x64 view with
# the rails set back alike; pins, obstructions and size are unchanged.
SET_BACK = {"0.048": "0.096", "8.312": "8.264"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_lef.py KIT.lef COPY.lef")
    source, target = sys.argv[1:]
    lines = open(source).read().splitlines(keepends=True)

    in_supply = False
    changed = 0
    rect = re.compile(r"^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+\S+\s*;.*)$", re.S)
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] in (["PIN", "VDD"], ["PIN", "VSS"]):
            in_supply = True
        elif words[:1] == ["END"] and len(words) == 2 and words[1] in ("VDD", "VSS"):
            in_supply = False
        elif in_supply:
            match = rect.match(line)
            if match and match.group(2) in SET_BACK and match.group(4) in SET_BACK:
                lines[index] = (match.group(1) + SET_BACK[match.group(2)] + match.group(3)
                                + SET_BACK[match.group(4)] + match.group(5))
                changed += 1
    if changed == 0:
        sys.exit(f"macro_lef: no supply rails to set back in {source}")
    open(target, "w").write("".join(lines))
    print(f"macro_lef: {changed} rails set back in {target}")


if __name__ == "__main__":
    main()
