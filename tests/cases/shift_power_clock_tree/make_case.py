#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py GOOD.saif BAD.saif")
    good, bad = sys.argv[1:]

    # Each instance block is four lines and a line per pin. The blocks of the
    # clock tree buffers are left out.
    dropped = 0
    skipping = False
    with open(good) as source, open(bad, "w") as target:
        for line in source:
            if line.startswith("    (INSTANCE "):
                skipping = re.match(r"    \(INSTANCE clkbuf_", line) is not None
                dropped += skipping
            elif line.startswith("  )"):
                skipping = False
            if not skipping:
                target.write(line)
    if dropped == 0:
        sys.exit(f"make_case: no clock tree buffers in {good}")
    print(f"make_case: {dropped} clock tree buffers left out of {bad}")


if __name__ == "__main__":
    main()
