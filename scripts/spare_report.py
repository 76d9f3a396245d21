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
            net = layout["pin_nets"].get(follower)
            found = source(layout, libraries, net) if net else None
            if found != (name, "QN"):
                failures.append(f"{' '.join(follower)} is not fed from {name} QN as chain {chain['index']} lists")
        net = layout["pin_nets"].get((name, "CLK"))
        found = source(layout, libraries, net) if net else None
        if found is None or found[0] != muxes.get(domain):
            failures.append(f"{name} CLK traces back to {' '.join(found) if found else 'no driver'}, "
                            f"not the {domain} scan mux {muxes.get(domain)}")
    return clusters, cells, flops, failures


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


def reach(function_cells, clusters, spares, settings, failures, column):
    centres = [(cluster["x"] + cluster["width"] / 2, cluster["y"] + ROW_UM, cluster["name"])
               for cluster in clusters if cluster["complete"]]
    if not centres:
        failures.append("no complete cluster to measure the reach from")
        return None
    channels = spares["pin_channel"]
    controls = [box for _, box in spares["control"]]
    widest = max((box[2] - box[0] for box in channels), default=0.0)
    # A channel that is pin strip throughout is served from the open rows
    # across its neighbouring macro column.
    bounds = {"control": settings["spare_reach"], "pin_channel": settings["spare_reach"] + widest + column,
              "other": settings["spare_reach"]}
    records = {key: {"cells": 0, "over": 0, "distance": 0.0, "cell": None, "at": None, "cluster": None}
               for key in list(bounds) + list(range(len(channels)))}

    bucket = 10.0
    grid = {}
    for centre in centres:
        grid.setdefault((int(centre[0] // bucket), int(centre[1] // bucket)), []).append(centre)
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
        distance, cluster = nearest_centre(grid, bucket, cx, cy)
        for key in keys:
            record = records[key]
            record["cells"] += 1
            if distance > bounds[keys[0]]:
                record["over"] += 1
            if distance > record["distance"]:
                record.update(distance=distance, cell=name, at=(cx, cy), cluster=cluster)
    for region, bound in bounds.items():
        record = records[region]
        record["bound"] = bound
        if record["over"]:
            failures.append(f"reach {region.replace('_', ' ')}: {record['over']} cells lie further than "
                            f"{bound:.2f} um from every cluster, worst {record['distance']:.2f} um "
                            f"({record['cell']} at {record['at'][0]:.2f} {record['at'][1]:.2f} um)")
    return {"records": records, "widest": widest, "column": column, "channels": channels}


# REPORT
def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(item).rjust(width) if isinstance(item, (int, float)) or re.fullmatch(r"[\d.]+", str(item))
                               else str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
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

    chained = sum(1 for cell in flops if cell.get("chain"))
    lines += ["", "CHECKS",
              f"clusters complete      {sum(1 for cluster in clusters if cluster['complete'])} of {len(clusters)}",
              f"cells FIXED            {sum(1 for cell in cells if cell['status'] == 'FIXED')} of {len(cells)}",
              f"flops on a chain       {chained} of {len(flops)}"]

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
        rows.append((f"``{cell['name']}``", cell["kind"].replace("_", " "), cell["master"], f"{x:.3f}", f"{y:.3f}",
                     cell["cluster"]["name"], domain, chain, position))
    lines = [".. Generated by scripts/spare_report.py from the routed DEF, the spare stage report and the "
             "chain list. Do not edit.",
             "",
             f"The {layout['design']} cell holds {len(cells)} spare cells in {len(clusters)} clusters. "
             "The location is the lower-left corner of the cell. Spare flops are listed with their clock "
             "domain and their place in that domain's scan chain, counted from the scan input.",
             ""]
    lines += rst_table(("Instance", "Function", "Master", "x (um)", "y (um)", "Cluster", "Domain", "Chain",
                        "Position"), rows)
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
