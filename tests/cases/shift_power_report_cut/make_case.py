#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py GOOD_DIR BAD_DIR")
    good, bad = Path(sys.argv[1]), Path(sys.argv[2])
    bad.mkdir(parents=True, exist_ok=True)
    for path in good.iterdir():
        if path.is_file() and not path.name.endswith((".saif", ".txt.gz")):
            shutil.copy(path, bad / path.name)

    # The register file row of the window's group report is lost.
    report = bad / "window.power.txt"
    lines = report.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("Macro")]
    if len(kept) == len(lines):
        sys.exit(f"make_case: no Macro row in {good / 'window.power.txt'}")
    report.write_text("".join(kept))
    print(f"make_case: {report} without its Macro row")


if __name__ == "__main__":
    main()
