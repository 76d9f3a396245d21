#!/usr/bin/env python3
import os
import shutil
import sys
from pathlib import Path

PHYSICAL = ("FILLER", "DECAP", "TAP", "PHY_")
KEPT = ("grid.txt", "power.txt", "physical.txt", "power_sum.txt", "layout.txt")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py SOLVED_DIR COPY")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    for case in ("pin", "island"):
        (target / case).mkdir(parents=True, exist_ok=True)
        for name in KEPT:
            shutil.copyfile(source / name, target / case / name)
        link = target / case / "VSS.network.sp"
        link.unlink(missing_ok=True)
        os.symlink((source / "VSS.network.sp").resolve(), link)

    # The first logic cell's VDD sink node loses every resistor that ends on
    # it. The sink line itself stays.
    lines = (source / "VDD.network.sp").read_text().splitlines(keepends=True)
    sinks = [number for number, line in enumerate(lines)
             if line.startswith("* Sink for ") and not line[len("* Sink for "):].startswith(PHYSICAL)]
    if not sinks:
        sys.exit(f"make_case: no VDD sink of a logic cell in {source}")
    instance = lines[sinks[0]][len("* Sink for "):].strip()
    node = lines[sinks[0] + 1].split()[1]
    cut = 0
    with open(target / "pin" / "VDD.network.sp", "w") as copy:
        for line in lines:
            words = line.split()
            if words and words[0].startswith("R") and node in words[1:3]:
                cut += 1
                continue
            copy.write(line)
    if cut == 0:
        sys.exit(f"make_case: no resistor ends on {node}")
    print(f"make_case: {cut} resistors cut at {node} ({instance})")

    # A piece of metal that touches neither a pin nor a feed
    island = "Rfloat Node_M2_1_1 Node_M2_2_1 R=1.0\n"
    with open(target / "island" / "VDD.network.sp", "w") as copy:
        copy.writelines(lines[:2] + [island] + lines[2:])
    print("make_case: floating resistor added")


if __name__ == "__main__":
    main()
