#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The RTL instantiates a few kit cells in its wrappers (ICG, OR2, BUF, INV, AO22).
KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v"]


# PREPARE
def prepare(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / args.design).read_text())
    sources = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    defines = design.get("defines") or {}

    # Test mode: one RTL file is patched into the output folder and replaces its
    # copy in the file list.
    if args.case:
        patch = Path(args.case).resolve()
        target = re.search(r"^\+\+\+ (\S+)", patch.read_text(), re.M)
        if not target:
            sys.exit(f"gap_sim: no target file in {patch}")
        matches = [source for source in sources if source.as_posix().endswith("/" + target[1])]
        if len(matches) != 1:
            sys.exit(f"gap_sim: {target[1]} is not one RTL file of {args.design}")
        copy = out / matches[0].name
        result = subprocess.run(["patch", "--silent", "--fuzz=0", "-o", str(copy), str(matches[0]), str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not copy.exists():
            sys.exit(f"gap_sim: {patch.name} does not apply to {matches[0]}: {result.stdout}{result.stderr}")
        sources = [copy if source == matches[0] else source for source in sources]
        print(f"gap_sim: {matches[0]} patched by {patch.name} into {copy}")

    models = [Path(args.cell_models) / name for name in KIT_MODELS]
    files = sources + bench + models
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        sys.exit(f"gap_sim: missing {' '.join(missing)}")
    head = [f"+define+{name}={value}" for name, value in defines.items()] + ["+define+GAP_PROBES"]
    for run in args.runs.split():
        lines = head + [str(path) for path in files] + [f"+test={run}"]
        (out / f"{run}.f").write_text("\n".join(lines) + "\n")
        for stale in (out / f"{run}.log", out / f"{run}.status"):
            stale.unlink(missing_ok=True)
    print(f"gap_sim: {len(sources)} RTL files, {len(args.runs.split())} runs in {out}")


# JUDGE
# A run passes when the simulator exits 0 and the bench printed BENCH PASS, which it
# prints last before $finish, and nothing reports a failure.
def judge_run(out, run):
    log = out / f"{run}.log"
    status = out / f"{run}.status"
    if not log.exists():
        return [f"no log {log}"], []
    if not status.exists():
        return [f"no exit status {status}"], []
    text = log.read_text(errors="replace").splitlines()
    failures = []
    code = status.read_text().strip()
    if code != "0":
        failures.append(f"simulator exit status {code or 'missing'}")
    fails = [line for line in text if "BENCH FAIL" in line]
    errors = [line for line in text if line.startswith("ERROR") and "BENCH FAIL" not in line]
    if fails:
        failures.append(f"{len(fails)} BENCH FAIL lines")
    if errors:
        failures.append(f"{len(errors)} errors")
    if "BENCH PASS" not in text:
        failures.append("no BENCH PASS line")
    return failures, (fails + errors)[:3]


def judge(args):
    out = Path(args.out)
    passed = 0
    failed = 0
    for run in args.runs.split():
        failures, lines = judge_run(out, run)
        figures = []
        log = out / f"{run}.log"
        if log.exists():
            figures = [line for line in log.read_text(errors="replace").splitlines()
                       if line.startswith("FIGURE") or line.startswith("low rate:")]
        if failures:
            failed += 1
            print(f"GAP SIM {out.name} {run}: FAIL, {'; '.join(failures)}")
            for line in lines:
                print(f"  {line}")
        else:
            passed += 1
            print(f"GAP SIM {out.name} {run}: pass")
        for line in figures:
            print(f"  {line}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


def main():
    parser = argparse.ArgumentParser(description="PACKET_GAP simulation with the bench's probes")
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--design", required=True, help="design file of the patched cell")
    prepare_parser.add_argument("--cell-models", required=True)
    prepare_parser.add_argument("--out", required=True)
    prepare_parser.add_argument("--runs", required=True, help="bench runs, separated by spaces")
    prepare_parser.add_argument("--case", help="patch for one RTL file of the design")
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--out", required=True)
    judge_parser.add_argument("--runs", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
