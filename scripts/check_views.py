#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import statistics
import subprocess
import sys

from pin_table import read_def, signal_faces

failures = []


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL {message}")


def setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*set\s+{name}\s+(\S+)", line)
            if match:
                return float(match.group(1))
    sys.exit(f"check_views: no {name} in {path}")


def report_lines(path):
    if not os.path.exists(path):
        sys.exit(f"check_views: no report {path}")
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[-1] != ["end"]:
        sys.exit(f"check_views: {path} is cut short")
    return lines[:-1]


# ABSTRACT
def check_abstract(report, die, pins, clearance):
    size = None
    lef_pins = {}
    obstructions = []
    for words in report_lines(report):
        if words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            rect = tuple(float(v) for v in words[5:9])
            lef_pins.setdefault(words[1], []).append((words[2], words[3], words[4], rect))
        elif words[0] == "obs":
            obstructions.append((words[1], tuple(float(v) for v in words[2:6])))
        else:
            sys.exit(f"check_views: unparsed line in {report}: {' '.join(words)}")

    if size != die:
        fail(f"abstract size {size} differs from the die {die}")
    if set(lef_pins) != set(pins):
        fail(f"abstract pins differ from the layout: only in the abstract {sorted(set(lef_pins) - set(pins))[:5]}, "
             f"only in the layout {sorted(set(pins) - set(lef_pins))[:5]}")
    moved = 0
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL" or name not in lef_pins:
            continue
        layer, rect = pin["rects"][0]
        shapes = lef_pins[name]
        if len(shapes) != 1 or shapes[0][2] != layer or any(abs(a - b) > 1e-3 for a, b in zip(shapes[0][3], rect)):
            moved += 1
            if moved <= 5:
                fail(f"pin {name}: abstract {shapes} against layout {layer} {rect}")
    print(f"check_views: abstract {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} pins, "
          f"{len(obstructions)} obstructions, {moved} pins off their layout shape")

    # The notch is open to the top but for the rails' reach past its faces.
    notch_x, notch_y = die[0] / 2 + clearance, die[1] / 2 + clearance
    inside = [(layer, rect) for layer, rect in obstructions
              if min(rect[2], die[0]) - max(rect[0], notch_x) > 1e-6
              and min(rect[3], die[1]) - max(rect[1], notch_y) > 1e-6]
    for layer, rect in inside[:5]:
        fail(f"obstruction on {layer} at {rect} lies in the notch, more than {clearance} um past its faces")
    if inside:
        fail(f"{len(inside)} obstructions lie in the notch")
    else:
        print(f"check_views: no obstruction lies in the notch more than {clearance} um past its faces")
    blocked = {layer for layer, _ in obstructions}
    for level in range(1, 8):
        if f"M{level}" not in blocked:
            fail(f"the abstract has no obstruction on M{level}")


# TIMING VIEWS
def read_arcs(path):
    """First table value of each clock-to-output arc, early and late apart."""
    arcs = {}
    pin = related = kind = None
    early = False
    want_value = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
            if match:
                pin = match.group(1)
                continue
            if text.startswith("timing()"):
                related = kind = None
                early = False
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?;', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+);", text)
            if match:
                kind = match.group(1)
                continue
            if text.startswith("sdf_cond"):
                early = True
                continue
            if text.startswith("cell_rise(") and kind == "rising_edge":
                want_value = True
                continue
            if want_value and text.startswith("values("):
                arcs[(pin, related, "early" if early else "late")] = float(text[8:].split(",")[0].strip('"'))
                want_value = False
    if not arcs:
        sys.exit(f"check_views: no clock-to-output arc in {path}")
    return arcs


def check_corners(mode, paths):
    """Every clock-to-output arc must be slowest at SS and fastest at FF."""
    arcs = {corner: read_arcs(path) for corner, path in paths}
    corners = [corner for corner, _ in paths]
    keys = set(arcs[corners[0]])
    for corner in corners[1:]:
        if set(arcs[corner]) != keys:
            fail(f"{mode} mode: the {corner} view has other clock-to-output arcs than the {corners[0]} view")
            return
    wrong = [key for key in sorted(keys)
             if not all(arcs[a][key] > arcs[b][key] for a, b in zip(corners, corners[1:]))]
    for key in wrong[:5]:
        fail(f"{mode} mode: arc {key} is out of the order {' > '.join(corners)}: "
             f"{[arcs[c][key] for c in corners]} ps")
    if wrong:
        fail(f"{mode} mode: {len(wrong)} of {len(keys)} clock-to-output arcs out of corner order")
    medians = ", ".join(f"{corner} {statistics.median(v for k, v in arcs[corner].items() if k[2] == 'late'):.1f}"
                        for corner in corners)
    print(f"check_views: {mode} mode, {len(keys)} clock-to-output arcs, median late clock-to-output (ps): {medians}")


# READ BACK
# openroad reads the abstract, and sta each timing view and the netlist in a
# session of its own, since two views of one cell in a session are taken as
# corners of each other. Any error or warning that names a view fails.
def run_tool(command, environment, log, view, scope=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    flagged = [line for line in text.splitlines()
               if re.match(r"\[?(ERROR|Error|WARNING|Warning)", line) and (scope is None or scope in line)]
    if status != 0:
        fail(f"{' '.join(command[:1])} on {view} exited with {status}, see {log}")
    for line in flagged[:5]:
        fail(f"{log}: {line}")


def read_back(args, work):
    os.makedirs(work, exist_ok=True)
    design = args.design
    lef = os.path.join(args.views, f"{design}.lef")
    run_tool(["openroad", "-exit", "-no_splash", "-threads", "1", "scripts/lef_readback.tcl"],
             {"VIEW_LEF": lef, "VIEW_CELL": design, "VIEW_REPORT": f"{work}/lef.txt"},
             f"{work}/lef.log", lef)
    reports = []
    for view in sorted(path for _, *views in args.mode for path in (v.split("=", 1)[1] for v in views)):
        name = os.path.basename(view)[:-4]
        run_tool(["sta", "-no_splash", "-exit", "scripts/liberty_readback.tcl"],
                 {"VIEW_LIB": view, "VIEW_CELL": design, "VIEW_REPORT": f"{work}/{name}.txt"},
                 f"{work}/{name}.log", view, view)
        reports.append(f"{work}/{name}.txt")
    netlist = os.path.join(args.views, f"{design}.v")
    run_tool(["sta", "-no_splash", "-exit", "scripts/liberty_readback.tcl"],
             {"VIEW_NETLIST": netlist, "CELL_LIBS": " ".join(args.cell_libs), "VIEW_CELL": design,
              "VIEW_REPORT": f"{work}/netlist.txt"},
             f"{work}/netlist.log", netlist, netlist)
    reports.append(f"{work}/netlist.txt")
    return f"{work}/lef.txt", reports


def check_readback(reports, pins):
    signal = {name: pin["direction"].lower() for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    libs = {}
    netlist_ports = {}
    scan_flops = None
    for words in (words for report in reports for words in report_lines(report)):
        if words[0] == "lib":
            libs.setdefault(words[1], {})[words[2]] = words[3]
        elif words[0] == "port":
            netlist_ports[words[1]] = words[2]
        elif words[:2] == ["netlist", "scan_flops"]:
            scan_flops = int(words[2])
        elif words[0] == "netlist":
            print(f"check_views: netlist linked, {' '.join(words[1:])}")
        else:
            sys.exit(f"check_views: unparsed line in {report}: {' '.join(words)}")
    for name, ports in sorted(libs.items()):
        bits = {port: direction for port, direction in ports.items()
                if not any(other.startswith(port + "[") for other in ports)}
        if bits != signal:
            fail(f"timing view {name}: ports differ from the layout's signal pins")
        else:
            print(f"check_views: timing view {name} read back, {len(bits)} ports match the layout")
    if netlist_ports != signal:
        fail("netlist ports differ from the layout's signal pins")
    if not scan_flops:
        fail("the netlist holds no scan flop")
    else:
        print(f"check_views: netlist holds {scan_flops} scan flops")


def check_spef(path, design):
    nets = 0
    named = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["*DESIGN"]:
                named = words[1].strip('"') == design
            elif line.startswith("*D_NET"):
                nets += 1
    if not named or nets == 0:
        fail(f"parasitics {path}: design named {named}, {nets} nets")
    else:
        print(f"check_views: parasitics of {design}, {nets} nets")


# HAND-OFF CONSTRAINTS
# Each hand-off file is read in a session of its own, on the hand-off
# netlist and parasitics at its corner, with the sign-off procedures hidden
# from it. The project's mode constraints are read the same way, as sign-off
# reads them, and the two must give the same worst slack on every port group
# and the same constraints when the timer writes them back.
REQUIRED_GROUPS = {
    "high": ["dp_inputs", "tl_inputs", "tl_outputs", "ahb_inputs", "ahb_outputs"],
    "low": ["dp_inputs", "tl_inputs", "tl_outputs", "ahb_inputs", "ahb_outputs"],
    "shift": ["scan_inputs", "scan_outputs"],
}
SLACK_TOLERANCE = 1.0  # ps


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sdc_session(args, work, mode, corner, role, sdc):
    name = f"{mode}_{corner}_{role}"
    environment = {"READBACK_CORNER": corner, "READBACK_ROLE": role, "READBACK_SDC": sdc,
                   "READBACK_NETLIST": os.path.join(args.views, f"{args.design}.v"),
                   "READBACK_SPEF": os.path.join(args.views, f"{args.design}.spef"),
                   "READBACK_HIDDEN": args.hidden, "READBACK_REPORT": f"{work}/{name}.txt"}
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", "scripts/sdc_readback.tcl"]
    if role == "handoff":
        # A mount namespace of its own, with an empty folder over the sign-off
        # procedures, so that no path in the file can reach them.
        command = ["unshare", "--mount", "sh", "-c", f'mount -t tmpfs -o ro none {args.hidden} && exec "$@"',
                   "readback"] + command
    log = f"{work}/{name}.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    return status, log, f"{work}/{name}.txt"


def read_sdc_report(path):
    groups = {}
    problems = []
    commands = None
    for words in report_lines(path):
        if words[0] == "group" and len(words) == 4:
            groups[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif words[0] in ("unknown", "failed"):
            problems.append(f"line {words[1]}: " + ("not an SDC command: " if words[0] == "unknown" else "")
                            + " ".join(words[2:]))
        elif words[0] == "unread":
            problems.append(f"lines from {words[1]} on are not read")
        elif words[0] == "commands":
            commands = int(words[1])
        else:
            sys.exit(f"check_views: unparsed line in {path}: {' '.join(words)}")
    return groups, problems, commands


def session_messages(log):
    """Warnings and errors printed while the constraints were read, and at any time."""
    inside = False
    reading, anywhere = [], []
    for line in open(log).read().splitlines():
        if line.startswith("READBACK constraints"):
            inside = line.endswith("begin")
        elif re.match(r"\[?(ERROR|Error|WARNING|Warning)", line):
            anywhere.append(line)
            if inside:
                reading.append(line)
    return reading, anywhere


def check_handoff_file(path, layout_hash, corner):
    text = open(path).read()
    if not re.search(r"^# Generated by \S+", text, re.M):
        fail(f"{path} does not say that it is generated, nor by what")
    if layout_hash not in text:
        fail(f"{path} does not name the layout's DEF (sha256 {layout_hash[:12]}...)")
    if not re.search(rf"^#.* for the {corner} corner\b", text, re.M):
        fail(f"{path} does not name the {corner} corner")
    for number, line in enumerate(text.splitlines(), 1):
        if re.search(r"(^|[\[;])\s*source\b", line):
            fail(f"{path} line {number} sources a file: {line.strip()}")


def check_constraints(args, work):
    os.makedirs(work, exist_ok=True)
    layout_hash = file_hash(args.layout)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in args.sdc_modes:
            for corner in args.corners:
                handoff = os.path.join(args.views, f"{args.design}_{mode}_{corner}.sdc")
                if not os.path.exists(handoff):
                    fail(f"no hand-off constraints {handoff}")
                    continue
                check_handoff_file(handoff, layout_hash, corner)
                project = os.path.join(args.constraints, f"{args.constraints_name}_{mode}.sdc")
                jobs[(mode, corner)] = (pool.submit(sdc_session, args, work, mode, corner, "project", project),
                                        pool.submit(sdc_session, args, work, mode, corner, "handoff", handoff))

    for (mode, corner), (project_job, handoff_job) in jobs.items():
        where = f"{mode} {corner}"
        sessions = {}
        for role, job in (("project", project_job), ("handoff", handoff_job)):
            status, log, report = job.result()
            if status != 0:
                fail(f"constraints {where}: the {role} session exited with {status}, see {log}")
                continue
            sessions[role] = (read_sdc_report(report), session_messages(log), report)
        if len(sessions) != 2:
            continue
        (project, _, _), (project_reading, project_any), project_report = sessions["project"]
        (handoff, problems, commands), (handoff_reading, handoff_any), handoff_report = sessions["handoff"]

        if not commands:
            fail(f"constraints {where}: no command was read from the hand-off file")
        for problem in problems[:5]:
            fail(f"constraints {where}: {problem}")
        if len(problems) > 5:
            fail(f"constraints {where}: {len(problems)} lines not read")
        for line in dict.fromkeys(project_any + handoff_any):
            if "not found" in line or re.match(r"\[?(ERROR|Error)", line):
                fail(f"constraints {where}: {line}")
            elif line in handoff_reading and line not in project_reading:
                fail(f"constraints {where}: the hand-off file alone warns: {line}")

        missing = [group for group in REQUIRED_GROUPS[mode]
                   for check in ("setup", "hold") if project.get((group, check)) is None]
        if missing:
            fail(f"constraints {where}: the project's constraints time no path of {', '.join(sorted(set(missing)))}")
        largest = (0.0, None)
        for key in sorted(set(project) | set(handoff)):
            ours, theirs = project.get(key), handoff.get(key)
            label = f"{key[0]} {key[1]}"
            if (ours is None) != (theirs is None):
                shown = ["no path" if value is None else f"{value:.3f} ps" for value in (theirs, ours)]
                fail(f"constraints {where}: {label} slack {shown[0]} against {shown[1]} of the project's constraints")
            elif ours is not None:
                difference = abs(ours - theirs)
                if difference > SLACK_TOLERANCE:
                    fail(f"constraints {where}: {label} slack {theirs:.3f} ps against {ours:.3f} ps "
                         f"of the project's constraints")
                if largest[1] is None or difference > largest[0]:
                    largest = (difference, label)

        written = [open(f"{report}.sdc").read().splitlines() for report in (project_report, handoff_report)]
        if written[0] != written[1]:
            changed = next((a, b) for a, b in zip(written[0] + [""], written[1] + [""]) if a != b)
            fail(f"constraints {where}: the timer holds other constraints from the hand-off file, "
                 f"first {changed[1]!r} for {changed[0]!r}")
        print(f"check_views: constraints {where}, {commands} commands read, largest slack difference "
              f"{largest[0]:.3f} ps ({largest[1]}), {len(written[1])} lines written back by the timer")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--constraints-name", default="dpin", help="the mode files are NAME_MODE.sdc, one set for both cells")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cell-libs", nargs="+", required=True)
    parser.add_argument("--mode", nargs="+", action="append", default=[],
                        help="MODE CORNER=LIB ..., corners from slowest to fastest")
    parser.add_argument("--sdc-modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the project's mode constraints")
    parser.add_argument("--hidden", required=True, help="folder of the sign-off procedures")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    die, pins = read_def(args.layout)
    signal_faces(die, pins)
    lef_report, reports = read_back(args, args.work)
    check_abstract(lef_report, die, pins, setting(args.settings, "notch_clearance"))
    check_readback(reports, pins)
    for mode, *views in args.mode:
        check_corners(mode, [view.split("=", 1) for view in views])
    check_spef(os.path.join(args.views, f"{args.design}.spef"), args.design)
    check_constraints(args, os.path.join(args.work, "sdc"))

    if failures:
        sys.exit(f"check_views: {len(failures)} failures")
    print("check_views: every view agrees with the layout")


if __name__ == "__main__":
    main()
