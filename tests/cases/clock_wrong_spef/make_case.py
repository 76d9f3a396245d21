#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py ROUTED.spef OTHER.spef")
    source, target = sys.argv[1:]

    # Clock tree nets take names that this layout does not have, as they
    # would in the extraction of another layout.
    count = 0
    with open(source) as text, open(target, "w") as copy:
        in_map = False
        for line in text:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*\d+ ", line):
                in_map = False
            if in_map:
                line, hits = re.subn(r"^(\*\d+ )(clknet_\S+)$", r"\1\2_other", line)
                count += hits
            copy.write(line)
    if count == 0:
        sys.exit(f"make_case: no clock tree net in the name map of {source}")
    print(f"make_case: {count} clock tree nets renamed")


if __name__ == "__main__":
    main()
