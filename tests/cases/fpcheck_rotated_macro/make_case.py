#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py PLACED.def ROTATED.def")
    source, target = sys.argv[1:]
    text = open(source).read()

    # The first register file macro is turned to R180 (DEF S), which the
    # floorplan forbids.
    pattern = re.compile(r"^(\s*- \S+ fakeregfile_\w+ \+ \w+ \( -?\d+ -?\d+ \) )N ;", re.M)
    text, count = pattern.subn(r"\1S ;", text, count=1)
    if count != 1:
        sys.exit(f"make_case: no macro in R0 found in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
