#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUTS = ["tl_lane0_valid", "tl_lane1_valid", "ahb_hreadyout", "ahb_hresp",
           "ahb_irq", "dp_ls_clk", "tl_tp_clk", "scan_out"]
PHASES = ["power-on", "rate switch to high", "core reset", "ls reset", "tp reset",
          "hclk reset", "power-on at high rate", "end"]
TRANSFERS = 8
STARTS_UNKNOWN = ["tl_lane0_valid", "tl_lane1_valid", "ahb_hreadyout", "ahb_irq"]
# The RTL instantiates a few kit cells in its wrappers (ICG, OR2, BUF, INV, AO22).
KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v"]


# PREPARE
def prepare(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / args.design).read_text())
    sources = [ROOT / name for name in design["files"]]
    defines = design.get("defines") or {}

    # Test mode: one RTL file is patched into the build folder and replaces
    # its original in the file list.
    if args.case:
        patch = Path(args.case).resolve()
        target = re.search(r"^\+\+\+ (\S+)", patch.read_text(), re.M)
        if not target:
            sys.exit(f"reset_xcheck: no target file in {patch}")
        original = ROOT / target[1]
        if original not in sources:
            sys.exit(f"reset_xcheck: {target[1]} is not an RTL file of the design")
        copy = out / original.name
        result = subprocess.run(["patch", "--silent", "-o", str(copy), str(original), str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not copy.exists():
            sys.exit(f"reset_xcheck: {patch.name} does not apply to {target[1]}: {result.stdout}{result.stderr}")
        sources = [copy if source == original else source for source in sources]
        print(f"reset_xcheck: {target[1]} patched by {patch.name} into {copy}")

    models = Path(args.cell_models)
    files = [ROOT / "tests/reset_x/tb_reset_x.sv"] + sources
    files += sorted((ROOT / "tb/macros").glob("*.v"))
    files += [models / name for name in KIT_MODELS]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        sys.exit(f"reset_xcheck: missing {' '.join(missing)}")
    lines = [f"+define+{name}={value}" for name, value in defines.items()] + [str(path) for path in files]
    (out / "files.f").write_text("\n".join(lines) + "\n")
    print(f"reset_xcheck: {len(sources)} RTL files, bench in {out / 'files.f'}")


# JUDGE
def judge(args):
    out = Path(args.out)
    log = out / "sim.log"
    if not log.exists():
        print(f"RESET X FAIL: no simulation log {log}")
        return 1
    text = log.read_text(errors="replace")
    failures = []
    rows = []
    for name in OUTPUTS:
        match = re.search(rf"^RESET X OUTPUT {name} unknown_samples (\d+) first_unknown_ns (\S+)$", text, re.M)
        if not match:
            failures.append(f"{name}: no result in the log")
            continue
        count = int(match[1])
        rows.append(f"{name:15s} {count:8d}  {match[2] if count else '-'}")
        if count:
            failures.append(f"{name} unknown in {count} samples, first at {match[2]} ns")
    for name in STARTS_UNKNOWN:
        if f"RESET X START {name} unknown" not in text:
            failures.append(f"{name} was known before any clock edge, so the run did not start from X")
    for phase in PHASES:
        if f"RESET X PHASE {phase} at" not in text:
            failures.append(f"phase '{phase}' never reached")
    totals = re.search(r"^RESET X SAMPLES (\d+) TRANSFERS (\d+) READ_ERRORS (\d+) DATA_ERRORS (\d+)$", text, re.M)
    if not totals:
        failures.append("no totals in the log")
    else:
        samples, transfers, read_errors, data_errors = (int(group) for group in totals.groups())
        if samples == 0:
            failures.append("no samples taken")
        if transfers != TRANSFERS:
            failures.append(f"{transfers} AHB transfers done, {TRANSFERS} planned")
        if read_errors:
            failures.append(f"{read_errors} AHB reads wrong or not answered")
        if data_errors:
            failures.append(f"{data_errors} samples of unknown lane data under valid")
    for line in re.findall(r"^RESET X (?:UNKNOWN|AHB) .*$", text, re.M):
        print(line)
    if args.status != 0:
        failures.append(f"the simulator exited with {args.status}")
    if "RESET X PASS" not in text:
        failures.append("the bench did not print RESET X PASS")
    summary = ["output          unknown  first (ns)"] + rows
    if totals:
        summary.append(f"samples {totals[1]}, AHB transfers {totals[2]}")
    summary += [f"FAIL {item}" for item in failures]
    summary.append("RESET X FAIL" if failures else "RESET X PASS")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("prepare")
    step.add_argument("--out", required=True)
    step.add_argument("--cell-models", required=True)
    step.add_argument("--design", default="design.json", help="design file with the RTL files and defines")
    step.add_argument("--case", help="patch of one RTL file, applied to a copy in the output folder")
    step = sub.add_parser("judge")
    step.add_argument("--out", required=True)
    step.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
