#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

TOLERANCE_UM = 0.001
ROW_UM = 0.27
TRACE_DEPTH = 64

# Kit cell names of the spare functions, completed by drive and threshold
# voltage from the settings.
STEMS = {
    "inverter": "INV",
    "buffer": "BUF",
    "nand2": "NAND2",
    "nor2": "NOR2",
    "aoi22": "AOI22",
    "oai22": "OAI22",
    "xor2": "XOR2",
    "flop": "SDFH",
    "clock_gate": "ICG",
    "tie_low": "TIELO",
}
NOT_FUNCTION = ("CORE SPACER", "CORE WELLTAP")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")


# SETTINGS
def read_settings(paths):
    settings = {}
    for path in paths:
        lines = read_text(path).splitlines()
        index = 0
        while index < len(lines):
            match = re.match(r"\s*set\s+(\w+)\s+(.*)$", lines[index])
            index += 1
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{"):
                text = value
                while text.count("{") > text.count("}") and index < len(lines):
                    text += "\n" + lines[index]
                    index += 1
                if text.count("{") != text.count("}"):
                    raise InputError(f"{path}: unbalanced braces in the value of {name}")
                value = text[1:text.rindex("}")]
            else:
                value = value.split(";")[0].strip()
            settings[name] = value
    wanted = ("spare_reach", "spare_prefix", "spare_gates", "spare_flops", "spare_vt",
              "spare_clock_gate_every", "scan_domain_roots", "macro_halo")
    for name in wanted:
        if name not in settings:
            raise InputError(f"{' '.join(paths)} do not set {name}")
    gates = settings["spare_gates"].split()
    if not gates or len(gates) % 3:
        raise InputError(f"spare_gates is not a list of function, count and drive: {settings['spare_gates']!r}")
    try:
        settings["spare_reach"] = float(settings["spare_reach"])
        settings["macro_halo"] = [float(value) for value in settings["macro_halo"].split()]
        settings["spare_flops"] = int(settings["spare_flops"])
        settings["spare_clock_gate_every"] = int(settings["spare_clock_gate_every"])
        settings["spare_gates"] = [(gates[i], int(gates[i + 1]), gates[i + 2]) for i in range(0, len(gates), 3)]
    except ValueError as error:
        raise InputError(f"a spare setting is not a number ({error})")
    roots = settings["scan_domain_roots"].split()
    if not roots or len(roots) % 2:
        raise InputError("scan_domain_roots is not a list of domain and scan mux")
    settings["scan_domain_roots"] = dict(zip(roots[::2], roots[1::2]))
    # A bar on the reach of each function's free spares is optional, given as
    # function and um pairs. A function without one has that reach reported
    # and not judged.
    bars = settings.get("spare_free_reach", "").split()
    if len(bars) % 2:
        raise InputError(f"spare_free_reach is not a list of function and reach: {settings['spare_free_reach']!r}")
    try:
        settings["spare_free_reach"] = {bars[i]: float(bars[i + 1]) for i in range(0, len(bars), 2)}
    except ValueError as error:
        raise InputError(f"spare_free_reach holds a reach that is not a number ({error})")
    for kind in settings["spare_free_reach"]:
        if kind not in STEMS:
            raise InputError(f"spare_free_reach names {kind}, which is no spare function")
    return settings


def cluster_roles(settings, with_gate):
    vt = settings["spare_vt"]
    roles = {}
    for kind, count, drive in settings["spare_gates"]:
        if kind not in STEMS:
            raise InputError(f"spare_gates names {kind}, which has no kit cell name here")
        for index in range(count):
            roles[f"{kind}_{index}"] = (kind, f"{STEMS[kind]}{drive}_ASAP7_75t_{vt}")
    for index in range(settings["spare_flops"]):
        roles[f"flop_{index}"] = ("flop", f"SDFHx1_ASAP7_75t_{vt}")
    if with_gate:
        roles["clock_gate"] = ("clock_gate", f"ICGx1_ASAP7_75t_{vt}")
    roles["tie_low"] = ("tie_low", f"TIELOx1_ASAP7_75t_{vt}")
    return roles


# LIBRARY
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and not master["class"]:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                master["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for name, master in masters.items():
        if master["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return masters


def signal_pins(master, direction):
    return [pin for pin, info in master["pins"].items()
            if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]


# LAYOUT
def statements(lines):
    text = []
    for line in lines:
        line = line.strip()
        text.append(line)
        if line.endswith(";"):
            yield " ".join(text)
            text = []
    if " ".join(text).strip():
        raise InputError(f"statement without its closing semicolon: {' '.join(text)[:80]}")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    sections = {"COMPONENTS": [], "PINS": [], "NETS": []}
    scale = None
    design = None
    current = None
    seen = set()
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current:
                if words[0] == "END" and len(words) > 1 and words[1] == current:
                    seen.add(current)
                    current = None
                elif current in sections:
                    sections[current].append(line)
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                scale = float(words[3])
            elif words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                              "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS"):
                current = words[0]
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in seen:
            raise InputError(f"{path}: no complete {name} section")
    if scale is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")

    components = {}
    for item in statements(sections["COMPONENTS"]):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", item)
        if not match:
            raise InputError(f"{path}: component not understood: {item.strip()[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        status = place.group(1) if place else ("UNPLACED" if "UNPLACED" in item else "NONE")
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components[plain(match.group(1))] = {"master": match.group(2), "status": status, "location": location}

    ports = {}
    for item in statements(sections["PINS"]):
        match = re.match(r"\s*-\s+(\S+)", item)
        if not match:
            raise InputError(f"{path}: pin not understood: {item.strip()[:80]}")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        ports[plain(match.group(1))] = direction.group(1) if direction else ""

    nets = {}
    pin_nets = {}
    for item in statements(sections["NETS"]):
        match = re.match(r"\s*-\s+(\S+)(.*)", item)
        if not match:
            raise InputError(f"{path}: net not understood: {item.strip()[:80]}")
        name = plain(match.group(1))
        head = re.split(r"\s\+\s|;", match.group(2) + " ", maxsplit=1)[0]
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = connections
        for connection in connections:
            pin_nets[connection] = name
    return {"design": design, "components": components, "ports": ports, "nets": nets, "pin_nets": pin_nets}


# SPARE STAGE REPORT
def read_spares(path):
    spares = {"notch": [], "pin_channel": [], "control": [], "clusters": []}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] in ("notch", "pin_channel") and len(words) == 5:
                spares[words[0]].append([float(word) for word in words[1:]])
            elif words[0] == "control" and len(words) == 6:
                spares["control"].append((words[1], [float(word) for word in words[2:]]))
            elif words[0] == "cluster" and len(words) == 10:
                name, region = words[1], words[2]
                grid_x, grid_y, x, y, width = (float(word) for word in words[3:8])
                if region not in ("coarse", "control", "fill") or words[9] not in ("0", "1"):
                    raise ValueError(region)
                spares["clusters"].append({"name": name, "region": region, "grid": (grid_x, grid_y),
                                           "x": x, "y": y, "width": width, "domain": words[8],
                                           "gate": words[9] == "1"})
            else:
                raise ValueError(words[0])
        except ValueError:
            raise InputError(f"{path} line {number} not understood: {line}")
    if not spares["clusters"]:
        raise InputError(f"{path} lists no cluster")
    return spares


# CHAINS
def read_chains(path):
    chains = []
    for line in read_text(path).splitlines():
        head = re.match(r"chain (\d+) domain (\w+) flops (\d+) (\S+) (\S+)$", line)
        if head:
            chains.append({"index": int(head[1]), "domain": head[2], "count": int(head[3]),
                           "scan_in": head[4], "scan_out": head[5], "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(plain(line.strip()))
        elif line.strip():
            raise InputError(f"{path}: line not understood: {line}")
    if not chains:
        raise InputError(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["count"]:
            raise InputError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, its header {chain['count']}")
    return chains


# NET TRACING
def driver(layout, libraries, net):
    for inst, pin in layout["nets"].get(net, []):
        if inst == "PIN":
            if layout["ports"].get(pin) == "INPUT":
                return ("PIN", pin)
            continue
        component = layout["components"].get(inst)
        master = libraries.get(component["master"]) if component else None
        if master and pin in signal_pins(master, "OUTPUT"):
            return (inst, pin)
    return None


def is_repeater(master):
    return sorted(signal_pins(master, "INPUT")) == ["A"] and sorted(signal_pins(master, "OUTPUT")) == ["Y"]


def source(layout, libraries, net):
    """Driver of a net seen back through buffers and inverters."""
    for _ in range(TRACE_DEPTH):
        found = driver(layout, libraries, net)
        if found is None or found[0] == "PIN":
            return found
        inst = found[0]
        master = libraries[layout["components"][inst]["master"]]
        if not is_repeater(master):
            return found
        net = layout["pin_nets"].get((inst, "A"))
        if net is None:
            return (inst, "A")
    return None


# CHECKS
def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def check(layout, libraries, spares, chains, settings):
    failures = []
    components = layout["components"]
    prefix = settings["spare_prefix"]

    for name, component in components.items():
        if component["master"] not in libraries:
            raise InputError(f"no LEF for {component['master']} of {name}")

    # CLUSTERS
    spare_names = {name for name in components if name.startswith(prefix)}
    listed = set()
    clusters = []
    every = settings["spare_clock_gate_every"]
    for cluster in spares["clusters"]:
        number = re.fullmatch(re.escape(prefix) + r"(\d+)", cluster["name"])
        if not number:
            failures.append(f"cluster name {cluster['name']} is not {prefix}NNN")
            continue
        if cluster["gate"] != (int(number.group(1)) % every == 0):
            failures.append(f"{cluster['name']} has clock gate flag {int(cluster['gate'])}, the settings "
                            f"give a clock gate to the clusters whose number is a multiple of {every}")
        if cluster["domain"] not in settings["scan_domain_roots"]:
            failures.append(f"{cluster['name']} in unknown domain {cluster['domain']}")
        roles = cluster_roles(settings, cluster["gate"])
        cells = []
        missing = []
        for role, (kind, wanted) in roles.items():
            inst = f"{cluster['name']}_{role}"
            listed.add(inst)
            component = components.get(inst)
            if component is None:
                missing.append(role)
                continue
            if component["master"] != wanted:
                failures.append(f"{inst} is {component['master']}, the settings give {wanted}")
            cells.append({"name": inst, "role": role, "kind": kind, "cluster": cluster, **component})
        cluster["cells"] = cells
        cluster["complete"] = not missing
        if len(missing) == len(roles):
            failures.append(f"cluster {cluster['name']} ({cluster['region']}, {cluster['x']:.3f} {cluster['y']:.3f} um) "
                            f"has no cells in the layout")
        elif missing:
            failures.append(f"cluster {cluster['name']} is incomplete, missing {', '.join(missing)}")
        clusters.append(cluster)
    for name in sorted(spare_names - listed):
        failures.append(f"{name} belongs to no cluster of the spare report")
    cells = [cell for cluster in clusters for cell in cluster["cells"]]

    # PLACEMENT
    for cell in cells:
        cluster = cell["cluster"]
        if cell["status"] != "FIXED":
            failures.append(f"{cell['name']} is {cell['status']}, not FIXED")
        if cell["location"] is None:
            continue
        x, y, _ = cell["location"]
        width = libraries[cell["master"]]["size"][0]
        rows = (cluster["y"], cluster["y"] + ROW_UM)
        if (x < cluster["x"] - TOLERANCE_UM or x + width > cluster["x"] + cluster["width"] + TOLERANCE_UM
                or min(abs(y - row) for row in rows) > TOLERANCE_UM):
            failures.append(f"{cell['name']} at {x:.3f} {y:.3f} um lies outside its cluster "
                            f"({cluster['x']:.3f} {cluster['y']:.3f} um, {cluster['width']:.3f} um wide)")
    for cluster in clusters:
        placed = [cell["location"] for cell in cluster["cells"] if cell["location"]]
        if placed and (abs(min(x for x, _, _ in placed) - cluster["x"]) > TOLERANCE_UM
                       or abs(min(y for _, y, _ in placed) - cluster["y"]) > TOLERANCE_UM):
            failures.append(f"{cluster['name']} starts at {min(x for x, _, _ in placed):.3f} "
                            f"{min(y for _, y, _ in placed):.3f} um, the spare report gives "
                            f"{cluster['x']:.3f} {cluster['y']:.3f} um")

    # INPUTS
    for cell in cells:
        master = libraries[cell["master"]]
        for pin in signal_pins(master, "INPUT"):
            net = layout["pin_nets"].get((cell["name"], pin))
            if net is None:
                failures.append(f"{cell['name']} {pin} is floating (no net)")
            elif driver(layout, libraries, net) is None:
                failures.append(f"{cell['name']} {pin} is floating (net {net} has no driver)")

    # FLOPS
    places = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"], 1):
            places[flop] = (chain, position)
    muxes = {domain: f"{root}.u_mux" for domain, root in settings["scan_domain_roots"].items()}
    flops = [cell for cell in cells if cell["kind"] == "flop"]
    for cell in flops:
        name = cell["name"]
        domain = cell["cluster"]["domain"]
        cell["chain"] = None
        cell["follower"] = None
        if name not in places:
            failures.append(f"{name} is on no scan chain")
        else:
            chain, position = places[name]
            cell["chain"] = (chain["index"], position, chain["count"])
            if chain["domain"] != domain:
                failures.append(f"{name} of domain {domain} is on chain {chain['index']} of domain {chain['domain']}")
            ahead = chain["flops"][position - 2] if position > 1 else None
            behind = chain["flops"][position] if position < chain["count"] else None
            wanted = (ahead, "QN") if ahead else ("PIN", chain["scan_in"])
            net = layout["pin_nets"].get((name, "SI"))
            found = source(layout, libraries, net) if net else None
            if found != wanted:
                failures.append(f"{name} SI comes from {' '.join(found) if found else 'nothing'}, "
                                f"chain {chain['index']} puts {' '.join(wanted)} ahead of it")
            follower = (behind, "SI") if behind else ("PIN", chain["scan_out"])
            cell["follower"] = follower
            net = layout["pin_nets"].get(follower)
            found = source(layout, libraries, net) if net else None
            if found != (name, "QN"):
                failures.append(f"{' '.join(follower)} is not fed from {name} QN as chain {chain['index']} lists")
        net = layout["pin_nets"].get((name, "CLK"))
        found = source(layout, libraries, net) if net else None
        if found is None or found[0] != muxes.get(domain):
            failures.append(f"{name} CLK traces back to {' '.join(found) if found else 'no driver'}, "
                            f"not the {domain} scan mux {muxes.get(domain)}")

    # USE: each spare free, used or neither
    for cluster in clusters:
        own = judge_cluster(layout, libraries, cluster)
        for cell in cluster["cells"]:
            cell["tie_net"] = own
    tie_nets = {cell["tie_net"] for cell in cells}
    for cell in cells:
        failure = judge(layout, libraries, cell, tie_nets)
        if failure:
            failures.append(failure)
    return clusters, cells, flops, failures


# USE
# A spare is free while every input it is judged by sits on its cluster's
# tie net (or on none) and its output drives no pin, and used once its output
# drives a pin and those inputs are on signal nets. Anything between is an
# error. A spare flop keeps its clock, scan enable and place in the chain
# when it is used, so it is judged by D and by the loads of QN other than the
# chain. The tie cell has no input; it is used when its net reaches a pin
# outside its own cluster.
JUDGED_INPUTS = {"flop": ("D",), "tie_low": ()}


def judge_cluster(layout, libraries, cluster):
    """Tie net of a cluster: the net on its tie cell's output, else the name the spare stage gives it."""
    for cell in cluster["cells"]:
        if cell["kind"] == "tie_low":
            for pin in signal_pins(libraries[cell["master"]], "OUTPUT"):
                net = layout["pin_nets"].get((cell["name"], pin))
                if net:
                    return net
    return f"{cluster['name']}_low"


def chain_pins(layout, libraries, cell, output):
    """Pins that carry a spare flop's output along its chain (the follower's
    scan input and the repeaters between, when the chain reaches the flop)
    and the nets that those repeaters drive."""
    follower = cell.get("follower")
    if not follower:
        return set(), []
    path = {follower}
    nets = []
    net = layout["pin_nets"].get(follower)
    for _ in range(TRACE_DEPTH):
        found = driver(layout, libraries, net) if net else None
        if found == (cell["name"], output):
            return path, nets
        if found is None or found[0] == "PIN" or not is_repeater(libraries[layout["components"][found[0]]["master"]]):
            break
        path |= {found, (found[0], "A")}
        nets.append(net)
        net = layout["pin_nets"].get((found[0], "A"))
    return {follower}, []


def judge(layout, libraries, cell, tie_nets):
    name = cell["name"]
    master = libraries[cell["master"]]
    outputs = signal_pins(master, "OUTPUT")
    loads = []
    drives = []
    for pin in outputs:
        net = layout["pin_nets"].get((name, pin))
        if net is None:
            continue
        skip, nets = set(), []
        if cell["kind"] == "tie_low":
            skip = {(other["name"], each) for other in cell["cluster"]["cells"]
                    for each in libraries[other["master"]]["pins"]}
        elif cell["kind"] == "flop":
            skip, nets = chain_pins(layout, libraries, cell, pin)
        found = [item for each in [net] + nets for item in layout["nets"].get(each, [])
                 if item != (name, pin) and item not in skip]
        if found:
            loads += found
            drives.append(net)
    cell["loads"] = len(loads)
    cell["drives"] = drives
    cell["state"] = None

    wanted = JUDGED_INPUTS.get(cell["kind"], signal_pins(master, "INPUT"))
    tied, open_, signal, foreign = [], [], [], []
    for pin in wanted:
        net = layout["pin_nets"].get((name, pin))
        if net is None:
            open_.append(pin)
        elif net == cell["tie_net"]:
            tied.append(pin)
        elif net in tie_nets:
            foreign.append(f"{pin} on {net}")
        else:
            signal.append(f"{pin} on {net}")
    cell["inputs"] = signal
    output = "/".join(outputs)
    if foreign:
        return (f"{name} has {', '.join(foreign)}, the tie net of another cluster, "
                f"not its own {cell['tie_net']}")
    if not loads:
        if signal:
            return (f"{name} has {', '.join(signal)} but its output {output} drives no pin: "
                    f"neither free nor used")
        cell["state"] = "free"
        return None
    count = f"{len(loads)} pin{'s' if len(loads) > 1 else ''}"
    if tied:
        return (f"{name} {output} drives {count} on {', '.join(drives)}, but its "
                f"input{'s' if len(tied) > 1 else ''} {', '.join(tied)} {'are' if len(tied) > 1 else 'is'} "
                f"still on the tie net {cell['tie_net']}: neither free nor used")
    if open_:
        return (f"{name} {output} drives {count} on {', '.join(drives)}, but its "
                f"input{'s' if len(open_) > 1 else ''} {', '.join(open_)} {'are' if len(open_) > 1 else 'is'} "
                f"on no net: neither free nor used")
    cell["state"] = "used"
    return None


# AREA
def areas(layout, libraries, cells, prefix):
    spare = sum(math.prod(libraries[cell["master"]]["size"]) for cell in cells)
    function = 0.0
    function_cells = []
    for name, component in layout["components"].items():
        master = libraries[component["master"]]
        if name.startswith(prefix) or not master["class"].startswith("CORE") or master["class"] in NOT_FUNCTION:
            continue
        function += math.prod(master["size"])
        function_cells.append((name, component, master))
    return spare, function, function_cells


# REACH
def nearest_centre(grid, bucket, cx, cy):
    gx, gy = int(cx // bucket), int(cy // bucket)
    best = None
    ring = 0
    # A centre outside the rings searched so far lies at least (ring - 1)
    # buckets away, so the search stops once the best is closer than that.
    while best is None or best[0] > (ring - 1) * bucket:
        for bx in range(gx - ring, gx + ring + 1):
            for by in range(gy - ring, gy + ring + 1):
                if max(abs(bx - gx), abs(by - gy)) != ring:
                    continue
                for centre in grid.get((bx, by), ()):
                    distance = math.hypot(cx - centre[0], cy - centre[1])
                    if best is None or distance < best[0]:
                        best = (distance, centre[2])
        ring += 1
    return best


def cell_centre(component, master):
    x, y, orient = component["location"]
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def cell_regions(function_cells, spares, failures):
    """Centre and region keys of every placed function cell."""
    channels = spares["pin_channel"]
    controls = [box for _, box in spares["control"]]
    placed = []
    for name, component, master in function_cells:
        if component["location"] is None:
            failures.append(f"{name} is not placed")
            continue
        cx, cy = cell_centre(component, master)
        channel = next((index for index, box in enumerate(channels) if inside(cx, cy, box)), None)
        if channel is not None:
            keys = ("pin_channel", channel)
        elif any(inside(cx, cy, box) for box in controls):
            keys = ("control",)
        else:
            keys = ("other",)
        placed.append((name, cx, cy, keys))
    return placed


def farthest(placed, centres, bounds, keys, bucket):
    """Cells per region, the cells over the region's bound (when it has one)
    and the cell furthest from its nearest centre."""
    records = {key: {"cells": 0, "over": 0, "distance": 0.0, "cell": None, "at": None, "cluster": None}
               for key in keys}
    grid = {}
    for centre in centres:
        grid.setdefault((int(centre[0] // bucket), int(centre[1] // bucket)), []).append(centre)
    for name, cx, cy, cell_keys in placed:
        distance, cluster = nearest_centre(grid, bucket, cx, cy)
        bound = bounds.get(cell_keys[0])
        for key in cell_keys:
            record = records.get(key)
            if record is None:
                continue
            record["cells"] += 1
            if bound is not None and distance > bound:
                record["over"] += 1
            if distance > record["distance"]:
                record.update(distance=distance, cell=name, at=(cx, cy), cluster=cluster)
    return records


def centre_of(cluster):
    return (cluster["x"] + cluster["width"] / 2, cluster["y"] + ROW_UM, cluster["name"])


def reach(function_cells, clusters, spares, settings, failures, column):
    centres = [centre_of(cluster) for cluster in clusters if cluster["complete"]]
    if not centres:
        failures.append("no complete cluster to measure the reach from")
        return None
    channels = spares["pin_channel"]
    widest = max((box[2] - box[0] for box in channels), default=0.0)
    # A channel that is pin strip throughout is served from the open rows
    # across its neighbouring macro column.
    bounds = {"control": settings["spare_reach"], "pin_channel": settings["spare_reach"] + widest + column,
              "other": settings["spare_reach"]}
    placed = cell_regions(function_cells, spares, failures)
    records = farthest(placed, centres, bounds, list(bounds) + list(range(len(channels))), 10.0)
    for region, bound in bounds.items():
        record = records[region]
        record["bound"] = bound
        if record["over"]:
            failures.append(f"reach {region.replace('_', ' ')}: {record['over']} cells lie further than "
                            f"{bound:.2f} um from every cluster, worst {record['distance']:.2f} um "
                            f"({record['cell']} at {record['at'][0]:.2f} {record['at'][1]:.2f} um)")
    return {"records": records, "widest": widest, "column": column, "channels": channels, "placed": placed}


# REACH OF THE FREE SPARES
# The same measure as the reach, to the centres of the clusters that still
# hold a free spare of the function. It is judged only where the settings
# give that function a bar (spare_free_reach), with the pin channel bound
# widened as for the reach.
def free_reach(coverage, clusters, cells, settings, failures):
    placed = coverage["placed"]
    xs = [item[1] for item in placed] or [0.0]
    ys = [item[2] for item in placed] or [0.0]
    spread = (max(xs) - min(xs)) * (max(ys) - min(ys))
    results = {}
    for kind in STEMS:
        members = [cell for cell in cells if cell["kind"] == kind]
        if not members:
            continue
        holders = {cell["cluster"]["name"]: cell["cluster"] for cell in members if cell["state"] == "free"}
        bar = settings["spare_free_reach"].get(kind)
        bounds = {"control": bar, "pin_channel": bar + coverage["widest"] + coverage["column"], "other": bar} \
            if bar is not None else {}
        result = {"free": sum(1 for cell in members if cell["state"] == "free"), "clusters": len(holders),
                  "bounds": bounds, "records": None}
        results[kind] = result
        if not holders:
            if bar is not None:
                failures.append(f"free reach {kind.replace('_', ' ')}: no free spare of the function is left")
            continue
        # Buckets grow as the centres thin out, so that the ring search
        # stays short; the distances found do not depend on them.
        bucket = max(10.0, math.sqrt(spread / len(holders)))
        centres = [centre_of(cluster) for cluster in holders.values()]
        result["records"] = farthest(placed, centres, bounds, ("control", "pin_channel", "other"), bucket)
        for region, bound in bounds.items():
            record = result["records"][region]
            if record["over"]:
                failures.append(f"free reach {kind.replace('_', ' ')} {region.replace('_', ' ')}: "
                                f"{record['over']} cells lie further than {bound:.2f} um from every free "
                                f"{kind.replace('_', ' ')}, worst {record['distance']:.2f} um ({record['cell']} "
                                f"at {record['at'][0]:.2f} {record['at'][1]:.2f} um)")
    return results


# REPORT
def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(item).rjust(width) if isinstance(item, (int, float)) or re.fullmatch(r"[\d.]+", str(item))
                               else str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    return lines


def use_sections(cells, clusters, free, settings):
    lines = ["", "USED AND FREE SPARES BY FUNCTION"]
    rows = []
    for kind in STEMS:
        members = [cell for cell in cells if cell["kind"] == kind]
        if members:
            used = sum(1 for cell in members if cell["state"] == "used")
            idle = sum(1 for cell in members if cell["state"] == "free")
            rows.append((kind, len(members), used, idle, len(members) - used - idle))
    rows.append(("all", len(cells), sum(row[2] for row in rows), sum(row[3] for row in rows),
                 sum(row[4] for row in rows)))
    lines += table(("function", "total", "used", "free", "neither"), rows)
    lines += ["A spare is free while the inputs it is judged by are on its cluster's tie net (or on no net) "
              "and its output drives no pin,",
              "and used once its output drives a pin and those inputs are on signal nets; any other spare is "
              "neither and fails the check.",
              "A spare flop is judged by D and by the loads of QN other than its chain, a clock gate by all "
              "its inputs, a tie cell by",
              "the pins its net reaches outside its own cluster."]

    lines += ["", "CLUSTERS WITH A USED SPARE"]
    rows = []
    for cluster in clusters:
        used = [cell for cell in cluster["cells"] if cell["state"] == "used"]
        if used:
            rows.append((cluster["name"], cluster["region"], len(cluster["cells"]), len(used),
                         sum(1 for cell in cluster["cells"] if cell["state"] == "free"),
                         " ".join(cell["name"] for cell in used)))
    if rows:
        lines += table(("cluster", "region", "cells", "used", "free", "used cells"), rows)
    else:
        lines.append("none: no spare cell is used")

    lines += ["", "USED SPARE CELLS"]
    rows = [(cell["name"], cell["kind"], " ".join(cell["drives"]), cell["loads"], ", ".join(cell["inputs"]) or "-")
            for cell in sorted(cells, key=lambda item: item["name"]) if cell["state"] == "used"]
    if rows:
        lines += table(("cell", "function", "output net", "loads", "inputs"), rows)
    else:
        lines.append("none")

    lines += ["", "REACH TO THE NEAREST FREE SPARE BY FUNCTION"]
    if free is None:
        lines.append("not measured: no complete cluster to measure from")
        return lines
    rows = []
    for kind, result in free.items():
        for region, label in (("control", "control areas"), ("pin_channel", "pin channels"),
                              ("other", "all other cells")):
            bound = result["bounds"].get(region)
            record = result["records"][region] if result["records"] else None
            if record is None:
                rows.append((kind, label, result["free"], result["clusters"], "-", "no free spare",
                             f"{bound:.2f}" if bound is not None else "none", "-", "-", "-", "-"))
                continue
            where = f"{record['at'][0]:.2f} {record['at'][1]:.2f}" if record["at"] else "-"
            rows.append((kind, label, result["free"], result["clusters"], record["cells"],
                         f"{record['distance']:.2f}", f"{bound:.2f}" if bound is not None else "none",
                         record["over"] if bound is not None else "-", record["cell"] or "-", where,
                         record["cluster"] or "-"))
    lines += table(("function", "region", "free", "clusters", "cells", "worst_um", "bound_um", "over",
                    "worst cell", "at_um", "nearest"), rows)
    judged = ", ".join(f"{kind} {bar:.2f} um" for kind, bar in settings["spare_free_reach"].items())
    lines += ["Distances run from the centre of each function cell to the centre of the nearest cluster that "
              "still holds a free spare of the function.",
              f"Bars from the settings (spare_free_reach): {judged}." if judged else
              "The settings set no bar on these reaches (spare_free_reach), so they are reported and not judged."]
    return lines


def load(args):
    settings = read_settings(args.settings)
    libraries = read_lefs(args.lef)
    spares = read_spares(args.spares)
    chains = read_chains(args.chains)
    layout = read_def(args.layout)
    clusters, cells, flops, failures = check(layout, libraries, spares, chains, settings)
    return settings, libraries, spares, layout, clusters, cells, flops, failures


def report(args):
    settings, libraries, spares, layout, clusters, cells, flops, failures = load(args)
    spare_area, function_area, function_cells = areas(layout, libraries, cells, settings["spare_prefix"])
    if function_area <= 0:
        raise InputError(f"{args.layout} holds no function cells")
    macros = [libraries[component["master"]]["size"][0] for component in layout["components"].values()
              if libraries.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    if not macros:
        raise InputError(f"{args.layout} holds no macro")
    halo = settings["macro_halo"]
    column = max(macros) + halo[0] + halo[2]
    coverage = reach(function_cells, clusters, spares, settings, failures, column)
    free = free_reach(coverage, clusters, cells, settings, failures) if coverage else None

    lines = [f"Spare cells of {layout['design']} in {args.layout}", ""]
    regions = ("coarse", "control", "fill")
    rows = []
    for region in regions + ("all",):
        members = [cluster for cluster in clusters if region in ("all", cluster["region"])]
        members_cells = [cell for cluster in members for cell in cluster["cells"]]
        rows.append((region, len(members), sum(1 for cluster in members if cluster["complete"]),
                     sum(1 for cluster in members if cluster["gate"]), len(members_cells),
                     f"{sum(math.prod(libraries[cell['master']]['size']) for cell in members_cells):.2f}"))
    lines += ["CLUSTERS BY REGION"]
    lines += table(("region", "listed", "complete", "with gate", "cells", "area_um2"), rows)

    rows = []
    for kind in STEMS:
        by_master = {}
        for cell in cells:
            if cell["kind"] == kind:
                by_master.setdefault(cell["master"], []).append(cell)
        for master, members in sorted(by_master.items()):
            area = math.prod(libraries[master]["size"])
            rows.append((kind, master, len(members), f"{area:.4f}", f"{area * len(members):.2f}"))
    lines += ["", "CELLS BY FUNCTION"]
    lines += table(("function", "master", "count", "cell_um2", "area_um2"), rows)

    share = 100.0 * spare_area / function_area
    lines += ["", "AREA",
              f"spare cells      {len(cells):6d} cells  {spare_area:10.2f} um2",
              f"function cells   {len(function_cells):6d} cells  {function_area:10.2f} um2 "
              f"(standard cells other than spares, fillers, decaps and taps)",
              f"share            {share:.2f} %"]

    lines += ["", "REACH TO THE NEAREST CLUSTER CENTRE"]
    if coverage:
        records = coverage["records"]
        rows = []
        labels = [("control", "control areas"), ("pin_channel", "pin channels"), ("other", "all other cells")]
        labels += [(index, f"channel {box[0]:.2f}-{box[2]:.2f}") for index, box in enumerate(coverage["channels"])]
        for key, label in labels:
            record = records[key]
            where = f"{record['at'][0]:.2f} {record['at'][1]:.2f}" if record["at"] else "-"
            bound = records["pin_channel"]["bound"] if isinstance(key, int) else record["bound"]
            rows.append((label, record["cells"], f"{record['distance']:.2f}", f"{bound:.2f}",
                         record["over"], record["cell"] or "-", where, record["cluster"] or "-"))
        lines += table(("region", "cells", "worst_um", "bound_um", "over", "worst cell", "at_um", "nearest"), rows)
        lines += ["Distances run from the centre of each function cell to the centre of the nearest complete cluster.",
                  "A cell in a pin channel counts there, even where the channel crosses a control area.",
                  f"The pin channel bound is the reach ({settings['spare_reach']:.2f} um) plus the widest channel "
                  f"({coverage['widest']:.3f} um) and the widest macro column with its halos "
                  f"({coverage['column']:.3f} um), because a channel that is pin strip throughout is served "
                  "from across its neighbouring column."]

    lines += use_sections(cells, clusters, free, settings)

    chained = sum(1 for cell in flops if cell.get("chain"))
    decided = sum(1 for cell in cells if cell["state"])
    lines += ["", "CHECKS",
              f"clusters complete      {sum(1 for cluster in clusters if cluster['complete'])} of {len(clusters)}",
              f"cells FIXED            {sum(1 for cell in cells if cell['status'] == 'FIXED')} of {len(cells)}",
              f"flops on a chain       {chained} of {len(flops)}",
              f"cells used or free     {decided} of {len(cells)}"]

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines += [f"FIGURE spare_clusters {len(clusters)}",
              f"FIGURE spare_cells {len(cells)}",
              f"FIGURE spare_area_um2 {spare_area:.2f}",
              f"FIGURE spare_share_pct {share:.3f}",
              f"FIGURE spare_flops {len(flops)}"]
    if coverage:
        records = coverage["records"]
        lines += [f"FIGURE spare_reach_um {records['other']['distance']:.2f}",
                  f"FIGURE spare_reach_control_um {records['control']['distance']:.2f}",
                  f"FIGURE spare_reach_pin_channel_um {records['pin_channel']['distance']:.2f}"]
    lines += [f"FIGURE spare_used {sum(1 for cell in cells if cell['state'] == 'used')}",
              f"FIGURE spare_free {sum(1 for cell in cells if cell['state'] == 'free')}"]
    for kind, result in (free or {}).items():
        if result["records"]:
            for region, suffix in (("other", ""), ("control", "_control"), ("pin_channel", "_pin_channel")):
                lines.append(f"FIGURE spare_free_reach_{kind}{suffix}_um {result['records'][region]['distance']:.2f}")
    lines.append(f"SPARE REPORT FAIL ({len(failures)} findings)" if failures else "SPARE REPORT PASS")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


# HAND-OFF TABLE
def rst_table(header, rows):
    widths = [max(len(item) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def handoff(args):
    settings, libraries, spares, layout, clusters, cells, flops, failures = load(args)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"SPARE TABLE FAIL ({len(failures)} findings), no table written")
        return 1
    rows = []
    for cell in sorted(cells, key=lambda item: item["name"]):
        x, y, _ = cell["location"]
        domain = chain = position = ""
        if cell["kind"] == "flop":
            domain = cell["cluster"]["domain"]
            index, place, count = cell["chain"]
            chain = str(index)
            position = f"{place} of {count}"
        drives = " ".join(f"``{net}``" for net in cell["drives"]) if cell["state"] == "used" else ""
        rows.append((f"``{cell['name']}``", cell["kind"].replace("_", " "), cell["master"], f"{x:.3f}", f"{y:.3f}",
                     cell["cluster"]["name"], domain, chain, position, cell["state"], drives))
    used = sum(1 for cell in cells if cell["state"] == "used")
    lines = [".. Generated by scripts/spare_report.py from the routed DEF, the spare stage report and the "
             "chain list. Do not edit.",
             "",
             f"The {layout['design']} cell holds {len(cells)} spare cells in {len(clusters)} clusters, "
             f"{used} of them used. "
             "The location is the lower-left corner of the cell. Spare flops are listed with their clock "
             "domain and their place in that domain's scan chain, counted from the scan input. A used spare "
             "has its output connected to a net with loads, named in the last column; a free one still has "
             "its inputs on its cluster's tie net and no load.",
             ""]
    lines += rst_table(("Instance", "Function", "Master", "x (um)", "y (um)", "Cluster", "Domain", "Chain",
                        "Position", "State", "Output net"), rows)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"spare_report: {len(cells)} spare cells of {len(clusters)} clusters written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("check", "table"))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.mode == "table" and not args.out:
        parser.error("table needs --out")
    try:
        return report(args) if args.mode == "check" else handoff(args)
    except InputError as error:
        print(f"FAIL {error}")
        print("SPARE REPORT FAIL (input)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
