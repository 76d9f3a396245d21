#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py GOOD.saif BAD.saif")
    good, bad = sys.argv[1:]

    # Cells with generated names (_012345_) are named again, as a netlist of the
    # same RTL from another synthesis run would name them.
    renamed = 0
    with open(good) as source, open(bad, "w") as target:
        for line in source:
            match = re.match(r"(    \(INSTANCE )(_\d+_)$", line.rstrip("\n"))
            if match:
                line = f"{match[1]}{match[2]}1\n"
                renamed += 1
            target.write(line)
    if renamed == 0:
        sys.exit(f"make_case: no generated cell names in {good}")
    print(f"make_case: {renamed} cells renamed in {bad}")


if __name__ == "__main__":
    main()
