#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py ABSTRACT.lef BLOCKED.lef")
    source, target = sys.argv[1:]
    text = open(source).read()

    # An M3 obstruction over the whole north-east quarter, as the router's
    # own abstract gives when the notch keeps its obstructions.
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"make_case: no SIZE in {source}")
    width, height = (float(v) for v in size.groups())
    shape = f"    LAYER M3 ;\n      RECT  {width / 2:.3f} {height / 2:.3f} {width:.3f} {height:.3f} ;\n"
    text, count = re.subn(r"^(\s*OBS\s*\n)", lambda match: match.group(1) + shape, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"make_case: no OBS section in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
