#!/usr/bin/env python3
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from spare_report import NOT_FUNCTION, ROW_UM, InputError, cell_centre, inside, read_def, read_lefs, read_spares  # noqa: E402


# CLUSTER CHOICE
# Every cell outside the pin channels is measured against every cluster. The
# cluster taken out is the one whose own cells are left furthest from the
# rest, and the worst cell after its removal is found by brute force.
def choose(layout, libraries, spares, prefix):
    centres = {cluster["name"]: (cluster["x"] + cluster["width"] / 2, cluster["y"] + ROW_UM)
               for cluster in spares["clusters"]}
    controls = [box for _, box in spares["control"]]
    cells = []
    for name, component in layout["components"].items():
        master = libraries[component["master"]]
        if name.startswith(prefix) or not master["class"].startswith("CORE") or master["class"] in NOT_FUNCTION:
            continue
        cx, cy = cell_centre(component, master)
        if any(inside(cx, cy, box) for box in spares["pin_channel"]):
            continue
        region = "control" if any(inside(cx, cy, box) for box in controls) else "other"
        distances = sorted((math.hypot(cx - x, cy - y), cluster) for cluster, (x, y) in centres.items())
        cells.append((name, region, distances[0], distances[1]))
    left = {}
    for name, region, first, second in cells:
        if second[0] > left.get(first[1], (0.0,))[0]:
            left[first[1]] = (second[0], name)
    removed = max(left, key=lambda cluster: left[cluster][0])
    worst = max(((second if first[1] == removed else first)[0], name, region)
                for name, region, first, second in cells)
    return removed, worst


# LAYOUT COPY
def remove(source, target, cluster):
    pattern = re.compile(r"\(\s*" + re.escape(cluster) + r"_\w+\s+\S+\s*\)\s?")
    section = None
    skipping = False
    dropped = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
            if section == "COMPONENTS" and (skipping or line.lstrip().startswith(f"- {cluster}_")):
                skipping = not line.rstrip().endswith(";")
                if line.lstrip().startswith("-"):
                    dropped += 1
                continue
            if section == "NETS":
                line = pattern.sub("", line)
            lines.append(line)
    if dropped == 0:
        sys.exit(f"make_case: no cells of {cluster} in {source}")
    text = "".join(lines)
    text, count = re.subn(r"(?m)^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match[1]) - dropped} ;", text)
    if count != 1:
        sys.exit(f"make_case: no COMPONENTS header in {source}")
    Path(target).write_text(text)
    return dropped


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: make_case.py ROUTED.def SPARES.txt CASE.def EXPECT.txt LEF...")
    source, spare_list, target, expect = sys.argv[1:5]
    try:
        libraries = read_lefs(sys.argv[5:])
        spares = read_spares(spare_list)
        layout = read_def(source)
    except InputError as error:
        sys.exit(f"make_case: {error}")
    removed, (distance, cell, region) = choose(layout, libraries, spares, "spare_")
    dropped = remove(source, target, removed)
    Path(expect).write_text(f"cluster {removed}\nregion {region}\ncell {cell}\ndistance {distance:.2f}\n")
    print(f"make_case: {removed} taken out ({dropped} cells), {cell} in the {region} region "
          f"is left {distance:.2f} um from the nearest cluster")


if __name__ == "__main__":
    main()
