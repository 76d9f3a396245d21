#!/usr/bin/env python3
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
STEP = 1000


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py instances.tsv SHORT.tsv")
    source, target = sys.argv[1:]

    # Every thousandth row of a logic cell is left out. Fillers, decaps and
    # taps stay, since the check lets them go without a row.
    logic = dropped = 0
    with open(source) as text, open(target, "w") as copy:
        header = text.readline()
        if header.rstrip("\n").split("\t") != COLUMNS:
            sys.exit(f"make_case: {source} has another header")
        copy.write(header)
        for line in text:
            cell = line.split("\t")[1]
            if not cell.startswith(PHYSICAL):
                logic += 1
                if logic % STEP == 0:
                    dropped += 1
                    continue
            copy.write(line)
    if dropped == 0:
        sys.exit(f"make_case: fewer than {STEP} logic cells in {source}")
    print(f"make_case: {dropped} of {logic} logic cell rows left out")


if __name__ == "__main__":
    main()
