#!/usr/bin/env python3
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py instances.tsv DOUBLED.tsv")
    source, target = sys.argv[1:]

    # Every power column of every row is doubled. The register files take
    # their power from the check instead, and the bad target doubles it there.
    rows = 0
    with open(source) as text, open(target, "w") as copy:
        header = text.readline()
        if header.rstrip("\n").split("\t") != COLUMNS:
            sys.exit(f"make_case: {source} has another header")
        copy.write(header)
        for line in text:
            fields = line.rstrip("\n").split("\t")
            doubled = [repr(2 * float(value)) for value in fields[2:]]
            copy.write("\t".join(fields[:2] + doubled) + "\n")
            rows += 1
    print(f"make_case: {rows} rows doubled")


if __name__ == "__main__":
    main()
