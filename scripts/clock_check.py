#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DOMAINS = {"high": ["core_clk", "hclk", "ls_clk", "tp_clk"],
           "low": ["core_clk", "hclk", "ls_clk", "tp_clk"],
           "shift": ["scan_clk"]}
MUXED = {"ls_clk", "tp_clk"}
FORWARDED = {"high": ["dp_ls_clk", "tl_tp_clk"], "low": ["dp_ls_clk", "tl_tp_clk"], "shift": []}


def session(args, mode, corner):
    out = Path(args.out)
    result = out / f"{mode}_{corner}.txt"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_RESULT=str(result),
                       CHECK_DEF=args.layout, CHECK_SPEF=args.spef)
    with open(out / f"{mode}_{corner}.log", "w") as log:
        status = subprocess.run([args.openroad, "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts/clock_check.tcl")],
                                cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
    return mode, corner, status


def insertion_target(args, domain):
    if domain == "scan_clk":
        return None
    return args.mux_insertion_ps if domain in MUXED else args.insertion_ps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", help="routed DEF")
    parser.add_argument("--spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"])
    parser.add_argument("--modes", nargs="+", default=["high", "low", "shift"])
    parser.add_argument("--skew-ps", type=float, default=80.0)
    parser.add_argument("--insertion-ps", type=float, default=350.0)
    parser.add_argument("--mux-insertion-ps", type=float, default=420.0)
    parser.add_argument("--forward-window-ps", type=float, default=30.0,
                        help="largest difference between a forwarded clock port and its port registers' mean")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--judge-only", action="store_true", help="judge the results already in --out")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # MEASURE
    if not args.judge_only:
        for path in (args.layout, args.spef):
            if not path or not Path(path).exists():
                print(f"CLOCK CHECK FAIL: missing input {path}")
                return 1
        runs = [(mode, corner) for mode in args.modes for corner in args.corners]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for mode, corner, status in pool.map(lambda run: session(args, *run), runs):
                print(f"clock_check: {mode} {corner} session exit {status}")
                if status != 0:
                    failures.append(f"{mode} {corner}: the timing session exited with {status} (see {out}/{mode}_{corner}.log)")

    # JUDGE
    rows = []
    forward_rows = []
    for mode in args.modes:
        for corner in args.corners:
            result = out / f"{mode}_{corner}.txt"
            if not result.exists():
                failures.append(f"{mode} {corner}: no result")
                continue
            text = result.read_text()
            if f"DONE {mode} {corner}" not in text:
                failures.append(f"{mode} {corner}: the result is cut short")
            for line in re.findall(r"^(?:UNREAD|UNANNOTATED) .*$", text, re.M):
                failures.append(f"{mode} {corner}: {line}")
            annotation = re.search(r"^ANNOTATION loaded_unannotated (\d+) dangling_unannotated (\d+)$", text, re.M)
            if not annotation:
                failures.append(f"{mode} {corner}: no annotation count")
            elif int(annotation[1]):
                failures.append(f"{mode} {corner}: {annotation[1]} loaded drivers without parasitics")
            found = {}
            for match in re.finditer(r"^DOMAIN (?P<kind>\S+) (?P<clock>\S+) source (?P<source>\S+) sinks (?P<sinks>\d+) "
                                     r"macros (?P<macros>\d+) earliest_ps (?P<earliest>\S+) latest_ps (?P<latest>\S+) "
                                     r"skew_ps (?P<skew>\S+) earliest_pin (?P<earliest_pin>\S+) latest_pin (?P<latest_pin>\S+)$",
                                     text, re.M):
                found[(match["kind"], match["clock"])] = match.groupdict()
            for domain in DOMAINS[mode]:
                nominal = found.get(("nominal", domain))
                derated = found.get(("derated", domain))
                if not nominal or not derated:
                    failures.append(f"{mode} {corner}: no figures for {domain}")
                    continue
                skew = float(nominal["skew"])
                latest = float(nominal["latest"])
                target = insertion_target(args, domain)
                verdict = []
                if skew > args.skew_ps:
                    verdict.append("skew")
                    failures.append(f"{mode} {corner} {domain}: skew {skew:.1f} ps over the {args.skew_ps:g} ps target "
                                    f"({nominal['earliest_pin']} to {nominal['latest_pin']})")
                if target is not None and latest > target:
                    verdict.append("insertion")
                    failures.append(f"{mode} {corner} {domain}: insertion {latest:.1f} ps from {nominal['source']} over the "
                                    f"{target:g} ps target (at {nominal['latest_pin']})")
                rows.append(f"{mode:5s}  {corner:6s}  {domain:8s}  {nominal['source']:13s}  {int(nominal['sinks']):5d}  "
                            f"{int(nominal['macros']):6d}  {skew:7.1f}  {args.skew_ps:6g}  {latest:9.1f}  "
                            f"{'-' if target is None else f'{target:g}':>6s}  "
                            f"{float(derated['skew']):16.1f}  {float(derated['latest']):9.1f}  "
                            f"{'miss ' + ', '.join(verdict) if verdict else 'met'}")
            forwarded = {}
            for match in re.finditer(r"^FORWARDED (?P<kind>\S+) (?P<port>\S+) clock (?P<clock>\S+) port_registers (?P<count>\d+) "
                                     r"register_mean_ps (?P<mean>\S+) port_ps (?P<port_ps>\S+) difference_ps (?P<difference>\S+)$",
                                     text, re.M):
                forwarded[(match["kind"], match["port"])] = match.groupdict()
            for port in FORWARDED[mode]:
                nominal = forwarded.get(("nominal", port))
                derated = forwarded.get(("derated", port))
                if not nominal or not derated:
                    failures.append(f"{mode} {corner}: no forwarded clock figures for {port}")
                    continue
                difference = float(nominal["difference"])
                met = abs(difference) <= args.forward_window_ps
                if not met:
                    failures.append(f"{mode} {corner} {port}: {difference:+.1f} ps from the mean of its "
                                    f"{nominal['count']} port registers, outside +-{args.forward_window_ps:g} ps")
                forward_rows.append(f"{mode:5s}  {corner:6s}  {port:9s}  {int(nominal['count']):9d}  "
                                    f"{float(nominal['mean']):16.1f}  {float(nominal['port_ps']):7.1f}  {difference:+13.1f}  "
                                    f"{args.forward_window_ps:6g}  {float(derated['difference']):+22.1f}  {'met' if met else 'miss'}")

    header = ("mode   corner  domain    source         sinks  macros  skew_ps  target  insert_ps  target  "
              "derated: skew_ps  insert_ps  result")
    forward_header = ("mode   corner  port       registers  register_mean_ps  port_ps  difference_ps  window  "
                      "derated: difference_ps  result")
    summary = [header] + rows + ["", forward_header] + forward_rows + [f"FAIL {item}" for item in failures]
    summary.append("CLOCK CHECK FAIL" if failures else "CLOCK CHECK PASS")
    (out / ("summary.txt" if not args.judge_only else "summary_judged.txt")).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
