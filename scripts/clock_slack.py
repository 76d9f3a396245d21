#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S+)$")
SLACK = re.compile(r"\s(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$")


class InputError(Exception):
    pass


# Worst slack of each clock group in one timing session's report, in ps.
def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    slacks = {}
    group = None
    for line in lines:
        match = GROUP.match(line)
        if match:
            group = (match.group(1).split("/")[1], match.group(2))
            continue
        match = SLACK.search(line)
        if match and group:
            slacks[group] = float(match.group(1))
            group = None
    if not any(check == "setup" for check, _ in slacks) or not any(check == "hold" for check, _ in slacks):
        raise InputError(f"{path}: no setup or no hold group found")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Worst slack per clock group, a layout against its base.")
    parser.add_argument("--base", nargs="+", required=True, metavar="MODE:CORNER=REPORT")
    parser.add_argument("--changed", nargs="+", required=True, metavar="MODE:CORNER=REPORT")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ls_clk", "tp_clk", "hclk", "scan_clk"])
    parser.add_argument("--loss-ps", type=float, default=10.0, help="loss that needs a written cause")
    args = parser.parse_args()

    try:
        tables = []
        for sets in (args.base, args.changed):
            table = {}
            for item in sets:
                key, _, path = item.partition("=")
                mode, _, corner = key.partition(":")
                table[(mode, corner)] = read_report(path)
            tables.append(table)
    except InputError as error:
        sys.exit(f"clock_slack: {error}")

    base, changed = tables
    print(f"{'mode':5} {'check':5} {'corner':6} {'clock':9} {'base ps':>9} {'changed ps':>10} {'change':>7}")
    losses = 0
    for mode, corner in sorted(base):
        if (mode, corner) not in changed:
            sys.exit(f"clock_slack: no changed report for {mode} {corner}")
        for check in ("setup", "hold"):
            for clock in args.clocks:
                key = (check, clock)
                if key not in base[(mode, corner)] and key not in changed[(mode, corner)]:
                    continue
                if key not in base[(mode, corner)] or key not in changed[(mode, corner)]:
                    sys.exit(f"clock_slack: {clock} {check} in only one of the {mode} {corner} reports")
                before = base[(mode, corner)][key]
                after = changed[(mode, corner)][key]
                note = ""
                if after - before < -args.loss_ps:
                    note = "  LOSS"
                    losses += 1
                print(f"{mode:5} {check:5} {corner:6} {clock:9} {before:9.1f} {after:10.1f} {after - before:+7.1f}{note}")
    print(f"clocks that lose more than {args.loss_ps:g} ps: {losses}")


if __name__ == "__main__":
    main()
