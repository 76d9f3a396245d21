#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from shift_activity import read_netlist  # noqa: E402

GROUPS = (("registers", "Sequential"), ("combinational", "Combinational"), ("clock", "Clock"),
          ("register_files", "Macro"))
NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"

# The kit's libraries give timing groups on some output pins, and the fill,
# decap and tap cells have no library view. Any other warning fails.
EXPECTED_WARNING = re.compile(r"Warning 1212: .* timing group from output port\.$"
                              r"|Warning 198: .* module (FILLER|DECAP|TAPCELL)\w* not found\. Creating black box")


def fail(message):
    sys.exit(f"shift_report: FAIL {message}")


def read_text(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no {what} {path}")
    return path.read_text(errors="replace")


# POWER REPORTS
def read_groups(path):
    """Internal, switching, leakage and total power in W by group of report_power."""
    groups = {}
    for line in read_text(path, "power report").splitlines():
        match = re.fullmatch(rf"(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%", line.strip())
        if match:
            groups[match[1]] = tuple(float(value) for value in match.groups()[1:5])
    for name in [group for _, group in GROUPS] + ["Pad", "Total"]:
        if name not in groups:
            fail(f"no {name} row in {path}")
    parts = sum(groups[group][3] for _, group in GROUPS) + groups["Pad"][3]
    if abs(parts - groups["Total"][3]) > 1e-4 * groups["Total"][3]:
        fail(f"the groups of {path} add up to {parts:.6e} W, its total is {groups['Total'][3]:.6e} W")
    return groups


def read_checks(path):
    text = read_text(path, "annotation figures")
    pins = re.search(r"^pins (\d+) annotated (\d+) unannotated (\d+) share ([\d.]+)$", text, re.M)
    clocks = re.search(r"^clock_pins (\d+) unannotated (\d+)$", text, re.M)
    unconnected = re.search(r"^unconnected_pins (\d+)$", text, re.M)
    if not pins or not clocks or not unconnected:
        fail(f"annotation figures not understood in {path}")
    return {"pins": int(pins[1]), "annotated": int(pins[2]), "share": float(pins[4]),
            "clock_pins": int(clocks[1]), "clock_unannotated": int(clocks[2]), "unconnected": int(unconnected[1])}


def read_instances(path, instances):
    powers = {}
    for line in read_text(path, "instance power report").splitlines():
        fields = line.split()
        if len(fields) == 5 and all(re.fullmatch(NUMBER, field) for field in fields[:4]):
            powers[fields[4].replace("\\", "")] = tuple(float(field) for field in fields[:4])
    unknown = sorted(set(powers) - set(instances))
    if unknown:
        fail(f"{len(unknown)} instances of {path} are not in the netlist, first {unknown[0]}")
    missing = sorted(name for name, (_, pins) in instances.items() if pins and name not in powers)
    if missing:
        fail(f"{len(missing)} instances with pins have no power in {path}, first {missing[0]}")
    return powers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    info = json.loads(read_text(out / "window.json", "window description"))
    activity = read_text(out / "activity.txt", "activity summary")
    candidates = [(int(rank), int(cycle), float(weight)) for rank, cycle, weight in
                  re.findall(r"^candidate (\d+) cycle (\d+) weighted ([\d.]+) pF$", activity, re.M)]
    if len(candidates) != info["candidates"]:
        fail(f"{out / 'activity.txt'} names {len(candidates)} candidate cycles, {info['candidates']} expected")

    # Measurements
    sessions = {"window": None} | {f"cycle_{rank}": cycle for rank, cycle, _ in candidates}
    groups = {}
    checks = {}
    for name in sessions:
        log = read_text(out / f"{name}.log", "session log")
        if "shift_power: done" not in log or "shift_power: FAIL" in log:
            fail(f"the session {name} did not finish, see {out / (name + '.log')}")
        for line in log.splitlines():
            if re.match(r"(Warning|Error)", line) and not EXPECTED_WARNING.match(line):
                fail(f"the session {name} warns: {line}")
        groups[name] = read_groups(out / f"{name}.power.txt")
        checks[name] = read_checks(out / f"{name}.checks.txt")
        if checks[name]["share"] < 95.0 or checks[name]["clock_unannotated"]:
            fail(f"the session {name} annotated {checks[name]['share']}% of pins and missed "
                 f"{checks[name]['clock_unannotated']} clock pins")

    top, _, _, instances = read_netlist(args.netlist)
    if top != args.design:
        fail(f"{args.netlist} holds {top}, not {args.design}")
    powers = read_instances(out / "window.instances.txt", instances)
    total = sum(power[3] for power in powers.values())
    if abs(total - groups["window"]["Total"][3]) > 1e-3 * groups["window"]["Total"][3]:
        fail(f"the instances add up to {total:.6e} W, the window total is {groups['window']['Total'][3]:.6e} W")
    with (out / "instances.tsv").open("w") as table:
        table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, (master, _) in instances.items():
            internal, switching, leakage, whole = powers.get(name, (0.0, 0.0, 0.0, 0.0))
            table.write(f"{name}\t{master}\t{internal:.6e}\t{switching:.6e}\t{leakage:.6e}\t{whole:.6e}\n")

    # Window and peak cycle
    def milliwatts(name, group):
        return 1000 * groups[name][group][3]

    peak_name = max((name for name in sessions if name != "window"), key=lambda name: milliwatts(name, "Total"))
    peak_cycle = sessions[peak_name]
    rows = [f"Shift power of {args.design} at TT, mW (internal, switching, leakage, total)", ""]
    for label, name in (("window average", "window"), (f"peak cycle {peak_cycle}", peak_name)):
        rows.append(label)
        for key, group in GROUPS + (("other", "Pad"), ("total", "Total")):
            values = "  ".join(f"{1000 * value:10.4f}" for value in groups[name][group])
            rows.append(f"  {key:16s}{values}")
        rows.append("")
    (out / "groups.txt").write_text("\n".join(rows))

    peak = [f"Cycles ranked by toggles weighted with net capacitance (wire and input pins), "
            f"the first {len(candidates)} measured alone over their {info['period_ps'] / 1000:g} ns",
            "",
            "rank  cycle  weighted_pF  total_mW  switching_mW  other_mW  registers_mW  combinational_mW  clock_mW  "
            "register_files_mW"]
    for rank, cycle, weight in candidates:
        name = f"cycle_{rank}"
        switching = 1000 * groups[name]["Total"][1]
        parts = "  ".join(f"{milliwatts(name, group):12.4f}" for _, group in GROUPS)
        peak.append(f"{rank:4d}  {cycle:5d}  {weight:11.3f}  {milliwatts(name, 'Total'):8.4f}  {switching:12.4f}  "
                    f"{milliwatts(name, 'Total') - switching:8.4f}  {parts}")
    peak_total = milliwatts(peak_name, "Total")
    peak.append("")
    peak.append(f"peak: cycle {peak_cycle}, {peak_total:.4f} mW, "
                f"{peak_total / milliwatts('window', 'Total'):.3f} times the window average")

    # A cycle that was not measured has at most the switching power that its
    # weight gives. It passes the peak only if the rest of its power exceeds
    # the highest of the measured cycles by the margin below.
    left_out = re.search(r"^first cycle left out: (\d+) weighted ([\d.]+) pF$", activity, re.M)
    if left_out:
        per_pf = max(1000 * groups[f"cycle_{rank}"]["Total"][1] / weight for rank, _, weight in candidates)
        other = max(milliwatts(f"cycle_{rank}", "Total") - 1000 * groups[f"cycle_{rank}"]["Total"][1]
                    for rank, _, _ in candidates)
        bound = per_pf * float(left_out[2]) + other
        peak.append(f"heaviest cycle not measured: {left_out[1]}, weighted {float(left_out[2]):.3f} pF, "
                    f"estimated at most {bound:.4f} mW with the highest other power of the measured cycles, "
                    f"{1000 * (peak_total - bound):.1f} uW under the peak")
    (out / "peak.txt").write_text("\n".join(peak) + "\n")

    # Register files
    regfiles = read_text(out / "regfiles.tsv", "register file activity").splitlines()[1:]
    writes = sum(int(row.split("\t")[3]) for row in regfiles)
    reads = sum(int(row.split("\t")[6]) for row in regfiles)
    unknown = sum(int(row.split("\t")[4]) + int(row.split("\t")[7]) for row in regfiles)

    # Summary
    if checks["window"]["clock_pins"] == 0:
        fail("the window session found no clock pins")
    figures = [("shift_power_avg_mw", milliwatts("window", "Total")),
               ("shift_power_peak_mw", milliwatts(peak_name, "Total"))]
    for key, group in GROUPS:
        figures.append((f"shift_power_avg_{key}_mw", milliwatts("window", group)))
    for key, group in GROUPS:
        figures.append((f"shift_power_peak_{key}_mw", milliwatts(peak_name, group)))
    figures += [("shift_power_avg_leakage_mw", 1000 * groups["window"]["Total"][2]),
                ("shift_power_peak_cycle", peak_cycle),
                ("shift_power_window_cycles", info["window"]),
                ("shift_power_pins_annotated_pct", checks["window"]["share"]),
                ("shift_power_pins", checks["window"]["pins"]),
                ("shift_power_unconnected_pins", checks["window"]["unconnected"]),
                ("shift_power_clock_pins_annotated_pct",
                 100.0 * (1 - checks["window"]["clock_unannotated"] / checks["window"]["clock_pins"])),
                ("shift_power_clock_pins", checks["window"]["clock_pins"]),
                ("shift_regfile_write_enables_active", writes),
                ("shift_regfile_read_enables_active", reads),
                ("shift_regfile_enables_unknown", unknown),
                ("shift_power_run_minutes", (time.time() - info["started"]) / 60)]
    lines = [f"FIGURE {key} {value:.4f}" if isinstance(value, float) else f"FIGURE {key} {value}"
             for key, value in figures]
    lines.append(f"SHIFT POWER PASS ({args.design}, {len(sessions)} measurements)")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print((out / "groups.txt").read_text())
    print((out / "peak.txt").read_text())
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
