#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SPARE_FLOP = re.compile(r"^\s*\w+\s+(spare_\d+_flop_\d+)\s*\((.*?)\);", re.S | re.M)
REGISTER = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = r"\.{}\(\s*(\\\S+\s|[^()\s]+)\s*\)"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py NETLIST COPY")
    source, target = sys.argv[1:]
    text = Path(source).read_text()

    # Spare flop output
    spare = SPARE_FLOP.search(text)
    output = spare and re.search(PIN.format("QN"), spare.group(2))
    if not output:
        sys.exit(f"make_case: no spare flop with a connected output in {source}")

    # First register outside the spares
    for register in REGISTER.finditer(text):
        if register.group(2).startswith("spare_"):
            continue
        data = re.search(PIN.format("D"), register.group(3))
        if data:
            break
    else:
        sys.exit(f"make_case: no register with a connected D pin in {source}")

    start = register.start(3) + data.start(1)
    end = register.start(3) + data.end(1)
    text = text[:start] + output.group(1).rstrip() + " " + text[end:]
    Path(target).write_text(text)
    print(f"make_case: {spare.group(1)} output {output.group(1).strip()} now drives the D pin of "
          f"{register.group(2)} in place of {data.group(1).strip()}")


if __name__ == "__main__":
    main()
