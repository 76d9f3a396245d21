#!/usr/bin/env python3
import json
import os
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py SIGNOFF_RUN COPY")
    source, target = (Path(name) for name in sys.argv[1:])
    target.mkdir(parents=True, exist_ok=True)

    # The VDD item of the ir check is written the other way round, millivolts
    # first, as another version of the report might write it. The voltage files
    # are reached through a link.
    report = json.loads((source / "report.json").read_text())
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            percent, rest = item["text"].split(" % ", 1)
            millivolts, place = rest.split(", ", 1)[1].split(" mV ", 1)
            item["text"] = f"{millivolts} mV ({percent} %) {place}"
            break
    else:
        sys.exit(f"make_case: no drop/VDD item in {source}/report.json")
    (target / "report.json").write_text(json.dumps(report, indent=1))
    link = target / "ir"
    if link.is_symlink():
        link.unlink()
    os.symlink((source / "ir").resolve(), link)
    print(f"make_case: drop/VDD reads '{item['text']}'")


if __name__ == "__main__":
    main()
