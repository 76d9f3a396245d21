#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py GOOD_DIR BAD_DIR")
    good, bad = Path(sys.argv[1]), Path(sys.argv[2])
    bad.mkdir(parents=True, exist_ok=True)
    names = ["window.json", "nets.txt", "sim.log", "cycles.txt"] + [path.name for path in good.glob("slot_*.txt")]
    for name in names:
        if not (good / name).is_file():
            sys.exit(f"make_case: no {good / name}, run make shift-power first")
        shutil.copy(good / name, bad / name)

    # The net figures stop halfway, as from a bench that ended while writing them.
    lines = (good / "window_nets.txt").read_text().splitlines(keepends=True)
    (bad / "window_nets.txt").write_text("".join(lines[:len(lines) // 2]))
    print(f"make_case: {bad / 'window_nets.txt'} keeps {len(lines) // 2} of {len(lines)} nets")


if __name__ == "__main__":
    main()
