#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import sys
import time
from pathlib import Path

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as sparse_graph
import scipy.sparse.linalg as sparse_linalg

# CALIBRATION TOLERANCE
# Fixed before the first comparison with sign-off and never moved to fit one.
DROP_TOLERANCE = 0.10      # of sign-off's drop, per rail
WORST_DISTANCE_UM = 5.0    # from sign-off's worst point, per rail

RAILS = ("VDD", "VSS")

# SOLVER SETTINGS
RESIDUAL_LIMIT = 1e-9      # relative residual of the direct solve
BALANCE_LIMIT = 1e-6       # feed current against pin current, relative
PIN_LINK_OHM = 1e-3        # register file pin node to the middle of each rail
SOLVE_KEYS = ("nodes", "resistors", "residual", "balance", "seconds")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SIGNOFF_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")


def fail(message):
    sys.exit(f"shift_ir: {message}")


# POWER FILE
def read_power(path, macro_power, added):
    if not Path(path).is_file():
        fail(f"no power file {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path}: header is {header}, expected {POWER_HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_HEADER):
                fail(f"{path} line {number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power column is no number")
            total = values[-1]
            # Internal power may be slightly negative, as Liberty tables allow.
            if not all(math.isfinite(value) for value in values) or total < 0:
                fail(f"{path} line {number}: power {values}")
            if name in rows:
                fail(f"{path} line {number}: {name} listed twice")
            rows[name] = [cell, total]
    if not rows:
        fail(f"{path}: no rows")

    # Sign-off adds the fixed register file power to each instance's own
    # power. The other way takes the fixed power alone.
    for cell, watts in macro_power.items():
        hits = [row for row in rows.values() if row[0] == cell]
        if not hits:
            fail(f"{path}: no instance of {cell}")
        for row in hits:
            row[1] = row[1] + watts if added else watts
    return rows


# KIT RESISTANCE
def rule_resistance(path, level):
    """Resistance per um at the one width that the extraction rules give a layer."""
    text = Path(path).read_text()
    table = re.search(rf"^Metal {level} RESOVER 0\s*\nDIST count \d+ width ([\d.]+)\s*\n(.*)$", text, re.M)
    if not table:
        fail(f"{path}: no RESOVER table for metal {level}")
    values = table.group(2).split()
    if len(values) != 4:
        fail(f"{path}: unread RESOVER line for metal {level}: {table.group(2)}")
    return float(table.group(1)), float(values[3])


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("grid.txt", "grid.log", "physical.txt", "solve.txt", "summary.txt", "VDD.voltage.csv", "VSS.voltage.csv",
                  "VDD.network.sp", "VSS.network.sp"):
        (out / stale).unlink(missing_ok=True)
    if not Path(args.layout).is_file():
        fail(f"no layout {args.layout}")
    digest = hashlib.sha256(Path(args.layout).read_bytes()).hexdigest()
    (out / "layout.txt").write_text(f"{digest} {args.layout}\n")

    macro_power = {}
    for item in args.macro_power:
        cell, _, watts = item.partition("=")
        try:
            macro_power[cell] = float(watts)
        except ValueError:
            fail(f"unread register file power '{item}'")
    rows = read_power(args.power, macro_power, args.macro_mode == "added")
    with open(out / "power.txt", "w") as handle:
        for name, (cell, watts) in rows.items():
            handle.write(f"{name}\t{cell}\t{watts!r}\n")

    lines = []
    for layer in ("M8", "M9"):
        width, resistance = rule_resistance(args.rules, int(layer[1:]))
        lines.append(f"{layer} {resistance!r} {width}")
    (out / "resistance.txt").write_text("\n".join(lines) + "\n")

    total = sum(watts for _, watts in rows.values())
    macros = sum(watts for cell, watts in rows.values() if cell in macro_power)
    (out / "power_sum.txt").write_text(f"{len(rows)} {total!r} {macros!r} {args.macro_mode}\n")
    print(f"shift_ir: {len(rows)} instances, {total * 1e3:.3f} mW, register files {macros * 1e3:.3f} mW ({args.macro_mode})")


# NETWORK
NODE = re.compile(r"^(?:ITerm)?Node_(\w+?)_(-?\d+)_(-?\d+)$")


def read_network(path, rail):
    """Resistors, feed nodes and the sink nodes of each instance pin."""
    if not Path(path).is_file():
        fail(f"no network {path}")
    index = {}
    first, second, ohms = [], [], []
    feeds = {}
    sinks = {}
    network_amps = 0.0
    pin = None

    def node(name):
        number = index.get(name)
        if number is None:
            number = index[name] = len(index)
        return number

    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0] in (".OPTION", ".OP", ".SAVE", ".END"):
                continue
            kind = words[0][0]
            try:
                if kind == "*":
                    pin = line[len("* Sink for "):].strip() if line.startswith("* Sink for ") else None
                elif kind == "R" and len(words) == 4 and words[3].startswith("R="):
                    first.append(node(words[1]))
                    second.append(node(words[2]))
                    ohms.append(float(words[3][2:]))
                elif kind == "V" and len(words) == 5 and words[2] == "0":
                    feeds[node(words[1])] = float(words[4])
                elif kind == "I" and len(words) == 5 and pin and "0" in words[1:3]:
                    terminal = words[2] if words[1] == "0" else words[1]
                    instance, _, term = pin.replace("\\", "").rpartition("/")
                    if term != rail:
                        fail(f"{path} line {number}: sink for pin {term} on the {rail} network")
                    sinks.setdefault(instance, []).append(node(terminal))
                    network_amps += float(words[4])
                    pin = None
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number}: unread line {line.strip()!r}")
    if not first or not feeds or not sinks:
        fail(f"{path}: {len(first)} resistors, {len(feeds)} feeds, {len(sinks)} sinks")
    ohms = np.array(ohms)
    if not np.all(np.isfinite(ohms)) or np.any(ohms <= 0):
        fail(f"{path}: a resistance is not positive")
    names = [None] * len(index)
    for name, number in index.items():
        names[number] = name
    return {"names": names, "first": np.array(first), "second": np.array(second), "ohms": ohms,
            "feeds": feeds, "sinks": sinks, "network_amps": network_amps}


def node_place(name, dbu):
    match = NODE.match(name)
    if not match:
        fail(f"unread node name {name}")
    return match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu


def node_table(names, dbu):
    """Layer and place of every node, as arrays."""
    layers, xs, ys = zip(*(node_place(name, dbu) for name in names))
    kinds = {layer: number for number, layer in enumerate(sorted(set(layers)))}
    return np.array([kinds[layer] for layer in layers]), np.array(xs), np.array(ys), kinds


def join_macro_pins(network, dbu):
    """One node per pin that spans several sink nodes, tied to the middle of each straight run of its metal."""
    names = network["names"]
    first, second = network["first"], network["second"]
    links = ([], [], [])
    pins = {}
    count = len(names)
    table = None
    for instance, nodes in network["sinks"].items():
        if len(nodes) == 1:
            pins[instance] = nodes[0]
            continue

        # Runs of pin metal: nodes of the pin's layer inside the pin's outline,
        # joined by resistors along one axis. The grid nodes where a strap
        # lands on a rail belong to the run, because otherwise each rail
        # splits at every strap that crosses it.
        places = {n: node_place(names[n], dbu) for n in nodes}
        layers = {place[0] for place in places.values()}
        if len(layers) != 1:
            fail(f"{instance}: supply pin nodes on {sorted(layers)}, expected one layer")
        if table is None:
            table = node_table(names[:count], dbu)
        level, xs, ys, kinds = table
        pin_x = [place[1] for place in places.values()]
        pin_y = [place[2] for place in places.values()]
        inside = (level == kinds[next(iter(layers))]) & (xs >= min(pin_x)) & (xs <= max(pin_x)) \
            & (ys >= min(pin_y)) & (ys <= max(pin_y))
        along = inside[first] & inside[second] & ((xs[first] == xs[second]) | (ys[first] == ys[second]))
        graph = sparse.coo_matrix((np.ones(int(along.sum())), (first[along], second[along])), shape=(count, count))
        _, label = sparse_graph.connected_components(graph, directed=False)
        runs = {}
        for n in nodes:
            runs.setdefault(label[n], []).append(n)

        joint = len(names)
        names.append(f"Pin_{instance}")
        for run in runs.values():
            run_x = [places[n][1] for n in run]
            run_y = [places[n][2] for n in run]
            middle = ((min(run_x) + max(run_x)) / 2, (min(run_y) + max(run_y)) / 2)
            nearest = min(run, key=lambda n: math.hypot(places[n][1] - middle[0], places[n][2] - middle[1]))
            links[0].append(joint)
            links[1].append(nearest)
            links[2].append(PIN_LINK_OHM)
        pins[instance] = joint
        network.setdefault("pin_places", {})[joint] = (places[nodes[0]][0], (min(pin_x) + max(pin_x)) / 2,
                                                       (min(pin_y) + max(pin_y)) / 2, len(runs))
    if links[0]:
        network["first"] = np.concatenate([first, links[0]])
        network["second"] = np.concatenate([second, links[1]])
        network["ohms"] = np.concatenate([network["ohms"], links[2]])
    network["pins"] = pins
    return network


def fed_nodes(count, first, second, feeds):
    """Nodes joined to a feed, found by spreading labels over the resistors."""
    reached = np.zeros(count, bool)
    reached[list(feeds)] = True
    while True:
        grown = reached.copy()
        grown[second[reached[first]]] = True
        grown[first[reached[second]]] = True
        if grown.sum() == reached.sum():
            return reached
        reached = grown


def direct_solve(rail, matrix, rhs):
    """Sparse LU of the reduced Laplacian, with the residual it leaves."""
    # The Laplacian is symmetric and diagonally dominant, so SuperLU is held to
    # the diagonal and a symmetric ordering. A pivot that is not positive means
    # a singular matrix, which SuperLU does not always raise on.
    try:
        factor = sparse_linalg.splu(matrix, permc_spec="MMD_AT_PLUS_A", diag_pivot_thresh=0.0,
                                    options={"SymmetricMode": True})
    except RuntimeError as error:
        fail(f"{rail}: the grid matrix is singular ({error})")
    pivots = factor.U.diagonal()
    if not np.all(np.isfinite(pivots)) or np.any(pivots <= 0):
        fail(f"{rail}: the grid matrix is singular ({np.sum(~(pivots > 0))} pivots not positive)")
    x = factor.solve(rhs)
    if not np.all(np.isfinite(x)):
        fail(f"{rail}: the solve gave a voltage that is no number")
    relative = np.linalg.norm(rhs - matrix @ x) / np.linalg.norm(rhs)
    if relative > RESIDUAL_LIMIT:
        fail(f"{rail}: relative residual {relative:.3g} after the direct solve, over {RESIDUAL_LIMIT:g}")
    return x, relative


def solve_rail(out, rail, supply, power, physical, dbu):
    start = time.time()
    network = join_macro_pins(read_network(out / f"{rail}.network.sp", rail), dbu)
    names, pins = network["names"], network["pins"]
    first, second, ohms, feeds = network["first"], network["second"], network["ohms"], network["feeds"]
    count = len(names)
    level = supply if rail == "VDD" else 0.0
    if any(abs(volts - level) > 1e-9 for volts in feeds.values()):
        fail(f"{rail}: a feed of the network is not at {level} V")

    # Every instance must have its pin on the rail, and every pin an instance.
    expected = set(power) | physical
    strangers = sorted(set(pins) - expected)
    if strangers:
        fail(f"{rail}: {len(strangers)} pins of the network name no instance, first {strangers[0]}")
    absent = sorted(expected - set(pins))
    if absent:
        fail(f"{rail}: {len(absent)} instances have no {rail} pin in the network, first {absent[0]}")

    # Pin currents, drawn from VDD and returned into VSS
    amps = np.zeros(count)
    for instance, watts in power.items():
        amps[pins[instance]] += watts / supply
    sign = -1.0 if rail == "VDD" else 1.0
    injected = sign * amps

    reached = fed_nodes(count, first, second, feeds)
    cut = sorted(instance for instance, n in pins.items() if not reached[n])
    if cut:
        fail(f"{rail}: {len(cut)} instance pins have no path to a feed, first {cut[0]}")
    stranded = np.flatnonzero(~reached)
    if stranded.size:
        fail(f"{rail}: {stranded.size} nodes have no path to a feed, first {names[stranded[0]]}")

    # REDUCED LAPLACIAN
    fixed = np.zeros(count, bool)
    fixed[list(feeds)] = True
    free = ~fixed
    number = np.full(count, -1)
    number[free] = np.arange(free.sum())
    conductance = 1.0 / ohms
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    both = free[first] & free[second]
    rows = np.concatenate([number[first[both]], number[second[both]], number[free]])
    columns = np.concatenate([number[second[both]], number[first[both]], number[free]])
    values = np.concatenate([-conductance[both], -conductance[both], diagonal[free]])
    size = int(free.sum())
    matrix = sparse.csc_matrix((values, (rows, columns)), shape=(size, size))

    # Feeds move to the right-hand side at the rail's level.
    held = np.bincount(first, conductance * fixed[second], count) + np.bincount(second, conductance * fixed[first], count)
    rhs = injected[free] + level * held[free]

    volts = np.full(count, level)
    volts[free], relative = direct_solve(rail, matrix, rhs)

    # Balance: what the feeds deliver must equal what the pins draw.
    fed = (volts[first] - volts[second]) * conductance
    delivered = np.bincount(first, fed, count)[fixed].sum() - np.bincount(second, fed, count)[fixed].sum()
    balance = abs(abs(delivered) - amps.sum()) / amps.sum()
    if balance > BALANCE_LIMIT:
        fail(f"{rail}: feeds deliver {abs(delivered):.6g} A for {amps.sum():.6g} A drawn")

    places = network.get("pin_places", {})
    with open(out / f"{rail}.voltage.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(VOLTAGE_HEADER)
        for instance in sorted(pins):
            n = pins[instance]
            layer, x_um, y_um = places[n][:3] if n in places else node_place(names[n], dbu)
            writer.writerow([instance, rail, layer, f"{x_um:.4f}", f"{y_um:.4f}", f"{volts[n]:.9f}"])
    macros = sum(1 for n in pins.values() if n in places)
    runs = sum(places[n][3] for n in pins.values() if n in places)
    return (f"SOLVE {rail} nodes {count} resistors {len(ohms)} feeds {len(feeds)} pins {len(pins)} "
            f"joined_pins {macros} runs {runs} residual {relative:.3e} "
            f"balance {balance:.3e} network_amps {network['network_amps']:.12g} amps {amps.sum():.12g} "
            f"seconds {time.time() - start:.1f}")


def solve(args):
    out = Path(args.out)
    grid = read_grid(out / "grid.txt")
    power = {}
    with open(out / "power.txt") as handle:
        for line in handle:
            name, _, watts = line.rstrip("\n").split("\t")
            power[name] = float(watts)
    if len(power) != grid["listed"]:
        fail(f"power.txt has {len(power)} rows, the layout session gave {grid['listed']}")
    physical_path = out / "physical.txt"
    if not physical_path.is_file():
        fail(f"no list {physical_path}")
    physical = set(physical_path.read_text().split())
    if len(physical) != grid["physical"]:
        fail(f"physical.txt has {len(physical)} names, the layout session gave {grid['physical']}")
    lines = [solve_rail(out, rail, args.supply, power, physical, grid["dbu"]) for rail in RAILS]
    (out / "solve.txt").write_text("\n".join(lines) + "\nDONE\n")
    print("\n".join(lines))


# OWN RESULTS
def read_voltages(path, rail):
    if not Path(path).is_file():
        fail(f"no voltage file {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            fail(f"{path}: header is {header}")
        points = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(VOLTAGE_HEADER):
                fail(f"{path} line {number}: {len(fields)} fields")
            if fields[1] != rail:
                fail(f"{path} line {number}: terminal {fields[1]}, not {rail}")
            try:
                points.append((float(fields[5]), float(fields[3]), float(fields[4]), fields[0].replace("\\", "")))
            except ValueError:
                fail(f"{path} line {number}: unread numbers")
    if not points:
        fail(f"{path}: no points")
    return points


def worst(points, rail, supply):
    """Drop in mV and the points that share the extreme voltage."""
    extreme = min(p[0] for p in points) if rail == "VDD" else max(p[0] for p in points)
    drop = (supply - extreme if rail == "VDD" else extreme) * 1e3
    return drop, [p for p in points if p[0] == extreme]


def read_grid(path):
    if not Path(path).is_file():
        fail(f"no grid result {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "DONE":
        fail(f"{path} is incomplete")
    grid = {"feeds": {}}
    for line in lines:
        words = line.split() or [""]
        if words[0] == "FEED":
            grid["feeds"][words[1]] = dict(zip(words[2::2], words[3::2]))
        elif words[0] == "POWER":
            grid["listed"], grid["physical"] = int(words[2]), int(words[4])
        elif words[0] == "UNITS":
            grid["dbu"] = int(words[1])
    if set(grid["feeds"]) != set(RAILS) or "listed" not in grid or "dbu" not in grid:
        fail(f"{path}: feeds, units or power line missing")
    return grid


def read_solve(path):
    if not Path(path).is_file():
        fail(f"no solver result {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "DONE":
        fail(f"{path} is incomplete")
    solved = {}
    for line in lines[:-1]:
        words = line.split()
        if words[:1] != ["SOLVE"] or len(words) % 2:
            fail(f"{path}: unread line {line!r}")
        solved[words[1]] = dict(zip(words[2::2], words[3::2]))
    if set(solved) != set(RAILS):
        fail(f"{path}: solutions for {sorted(solved)}, expected {list(RAILS)}")
    return solved


def own_figures(args):
    out = Path(args.out)
    grid = read_grid(out / "grid.txt")
    solved = read_solve(out / "solve.txt")
    words = (out / "power_sum.txt").read_text().split()
    total, macros = float(words[1]), float(words[2])
    figures = {"power_mw": total * 1e3, "register_file_mw": macros * 1e3, "macro_mode": words[3]}
    for rail in RAILS:
        points = read_voltages(out / f"{rail}.voltage.csv", rail)
        drop, extremes = worst(points, rail, args.supply)

        # The solution must carry the power handed over, on every instance.
        amps = float(solved[rail]["amps"])
        if abs(amps * args.supply - total) > 1e-6 * total:
            fail(f"{rail}: the solver drew {amps * args.supply:.6g} W, the power file gives {total:.6g} W")
        if len(points) != grid["listed"] + grid["physical"]:
            fail(f"{rail}: the solver wrote {len(points)} points for {grid['listed'] + grid['physical']} instances")
        figures[rail] = {"mv": drop, "pct": drop / (args.supply * 1e3) * 100, "worst": extremes[0],
                         "feed": grid["feeds"][rail], "solve": solved[rail]}
    figures["instances"] = (grid["listed"], grid["physical"])
    return figures


# SIGN-OFF
def signoff_figures(run, supply):
    report = Path(run) / "report.json"
    if not report.is_file():
        fail(f"no sign-off report {report}")
    data = json.loads(report.read_text())
    try:
        items = {item["name"]: item["text"] for item in data["checks"]["ir"]["items"]}
        figures = {name: data["figures"][name] for name in ("ir_drop_pct", "ir_drop_mv")}
    except (KeyError, TypeError):
        fail(f"{report}: no ir check with items and figures")
    result = {"figures": figures}
    for rail in RAILS:
        match = SIGNOFF_ITEM.match(items.get(f"drop/{rail}", ""))
        if not match:
            fail(f"{report}: unread drop/{rail} item: {items.get(f'drop/{rail}')!r}")
        pct = float(match.group(1))
        points = read_voltages(Path(run) / "ir" / f"{rail}.voltage.csv", rail)
        _, extremes = worst(points, rail, supply)
        result[rail] = {"pct": pct, "mv": pct / 100 * supply * 1e3, "worst": extremes}
    return result


# SUMMARY
def point(words):
    value, x, y, name = words
    return f"{name} {x:.3f} {y:.3f} {value:.6f}"


def judge(args):
    own = own_figures(args)
    layout = (Path(args.out) / "layout.txt").read_text().split()
    lines = [f"LAYOUT {layout[0]} {layout[1]}",
             f"FIGURE {args.mode}_power_mw {own['power_mw']:.3f}",
             f"FIGURE {args.mode}_register_file_mw {own['register_file_mw']:.3f} {own['macro_mode']}",
             f"FIGURE {args.mode}_instances listed {own['instances'][0]} physical_only {own['instances'][1]}"]
    failures = []

    if args.mode == "calibration":
        signoff = signoff_figures(args.signoff, args.supply)
        lines.append(f"TOLERANCE drop {DROP_TOLERANCE * 100:g} % of sign-off, worst point {WORST_DISTANCE_UM:g} um")
        for rail in RAILS:
            mine, theirs = own[rail], signoff[rail]
            key = rail.lower()
            error = (mine["mv"] - theirs["mv"]) / theirs["mv"]
            distance = min(math.hypot(mine["worst"][1] - p[1], mine["worst"][2] - p[2]) for p in theirs["worst"])
            lines += [f"FEED {rail} " + " ".join(f"{k} {v}" for k, v in mine["feed"].items()),
                      f"SOLVE {rail} " + " ".join(f"{k} {mine['solve'][k]}" for k in SOLVE_KEYS),
                      f"FIGURE calibration_{key}_mv {mine['mv']:.3f}",
                      f"FIGURE calibration_{key}_pct {mine['pct']:.4f}",
                      f"FIGURE signoff_{key}_mv {theirs['mv']:.3f}",
                      f"FIGURE signoff_{key}_pct {theirs['pct']:.4f}",
                      f"FIGURE calibration_{key}_error_pct {error * 100:+.2f}",
                      f"FIGURE calibration_{key}_worst {point(mine['worst'])}",
                      f"FIGURE signoff_{key}_worst {point(theirs['worst'][0])}",
                      f"FIGURE calibration_{key}_worst_distance_um {distance:.3f}"]
            if abs(error) > DROP_TOLERANCE:
                failures.append(f"{rail} drop {mine['mv']:.3f} mV is {error * 100:+.1f} % from sign-off's "
                                f"{theirs['mv']:.3f} mV, outside {DROP_TOLERANCE * 100:g} %")
            if distance > WORST_DISTANCE_UM:
                failures.append(f"{rail} worst point {distance:.2f} um from sign-off's, over {WORST_DISTANCE_UM:g} um")
        lines.append(f"FIGURE signoff_ir_drop_pct {signoff['figures']['ir_drop_pct']:.4f}")
        lines.append(f"FIGURE signoff_ir_drop_mv {signoff['figures']['ir_drop_mv']:.3f}")
    else:
        for rail in RAILS:
            mine = own[rail]
            key = rail.lower()
            lines += [f"FEED {rail} " + " ".join(f"{k} {v}" for k, v in mine["feed"].items()),
                      f"SOLVE {rail} " + " ".join(f"{k} {mine['solve'][k]}" for k in SOLVE_KEYS),
                      f"FIGURE shift_ir_{key}_mv {mine['mv']:.3f}",
                      f"FIGURE shift_ir_{key}_pct {mine['pct']:.4f}",
                      f"FIGURE shift_ir_{key}_worst {point(mine['worst'])}"]
            if mine["pct"] > args.limit_pct:
                failures.append(f"{rail} shift drop {mine['pct']:.3f} % over the {args.limit_pct:g} % limit")

        # A shift figure counts only behind a passed calibration on the same layout.
        calibration = Path(args.calibration)
        digest = layout[0]
        if not calibration.is_file():
            failures.append(f"no calibration summary {calibration}, so the shift figure does not count")
        else:
            earlier = calibration.read_text().splitlines()
            if "RESULT calibration PASS" not in earlier:
                failures.append("the calibration has not passed, so the shift figure does not count")
            if not any(line.split()[:2] == ["LAYOUT", digest] for line in earlier):
                failures.append("the calibration was made on another layout, so the shift figure does not count")
            modes = [line.split()[-1] for line in earlier if line.startswith("FIGURE calibration_register_file_mw ")]
            if modes != [own["macro_mode"]]:
                failures.append(f"the calibration took the register file power {' '.join(modes) or 'unknown'}, "
                                f"the shift figure {own['macro_mode']}")

    name = "calibration" if args.mode == "calibration" else "shift_ir"
    lines += [f"FAIL {text}" for text in failures]
    lines.append(f"RESULT {name} {'FAIL' if failures else 'PASS'}")
    (Path(args.out) / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--power", required=True, help="per-instance power, sign-off's TSV columns")
    first.add_argument("--macro-power", nargs="*", default=[], help="CELL=WATTS for each register file")
    first.add_argument("--macro-mode", choices=["added", "replaced"], default="added",
                       help="the fixed power added to each register file's own, or in its place")
    first.add_argument("--rules", required=True, help="the kit's extraction rules")
    first.add_argument("--layout", required=True, help="routed DEF")
    first.add_argument("--out", required=True)
    middle = commands.add_parser("solve")
    middle.add_argument("--out", required=True, help="folder of the layout session's networks")
    middle.add_argument("--supply", type=float, default=0.7)
    second = commands.add_parser("judge")
    second.add_argument("--mode", choices=["calibration", "shift"], required=True)
    second.add_argument("--out", required=True)
    second.add_argument("--supply", type=float, default=0.7)
    second.add_argument("--signoff", help="sign-off run folder, for calibration")
    second.add_argument("--calibration", help="calibration summary, for shift")
    second.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    if args.command == "solve":
        solve(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
