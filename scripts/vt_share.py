#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py NETLIST.v")
    counts = Counter()
    cell = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s")
    physical = ("FILLER", "DECAP", "TAPCELL")
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = cell.match(line)
            if match and not match.group(1).startswith(physical):
                counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no kit cells in {sys.argv[1]}")
    share = 100.0 * counts["SL"] / total
    print(f"vt_share: {total} logic cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({share:.1f}%)")
    if share > LIMIT_PCT:
        print(f"vt_share: FAIL, SLVT above {LIMIT_PCT}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
