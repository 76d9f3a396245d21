#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

TOLERANCE_UM = 0.001


class CheckError(Exception):
    pass


# READERS

def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    with open(path) as handle:
        return handle.read()


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)", line)
        if match:
            value = match.group(2)
            if value.startswith("{"):
                value = value[1:-1]
            settings[match.group(1)] = value
    for name in ("start_utilization", "macro_halo", "max_routing_layer", "min_routing_layer",
                 "sync_first_stage", "scan_chain_count", "scan_domain_roots", "notch_clearance",
                 "core_margin"):
        if name not in settings:
            raise CheckError(f"{path} does not set {name}")
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    files = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not files:
        raise CheckError(f"no LEF files in {lef_dir}")
    for path in files:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = read_text(path)
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "special": [],
              "nets": {}, "routed_layers": set()}

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS")
    for item in section.group(1).split(";"):
        item = item.strip()
        if not item:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"{path}: cannot parse component '{item[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"][unescape(name)] = (master, location)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no PINS")
    for item in section.group(1).split(";"):
        item = item.strip()
        if not item.startswith("-"):
            continue
        name = unescape(item.split()[1])
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        if "+ SPECIAL" in item:
            continue
        if not layer or not place:
            raise CheckError(f"{path}: pin {name} is not placed")
        x = int(place.group(2)) / scale
        y = int(place.group(3)) / scale
        box = [int(value) / scale for value in layer.groups()[1:]]
        design["pins"][name] = (layer.group(1), x + (box[0] + box[2]) / 2, y + (box[1] + box[3]) / 2)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section.group(1)):
            layer = match.group(2) or "PLACEMENT"
            design["blockages"].append((layer, [int(value) / scale for value in match.groups()[2:]]))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        design["special"] = None
        section = re.search(r"()", "")
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) [^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                             section.group(1)):
        layer, width = match.group(1), int(match.group(2)) / scale
        x1, y1 = int(match.group(3)) / scale, int(match.group(4)) / scale
        x2 = x1 if match.group(5) == "*" else int(match.group(5)) / scale
        y2 = y1 if match.group(6) == "*" else int(match.group(6)) / scale
        half = width / 2
        design["special"].append((layer, [min(x1, x2) - half, min(y1, y2) - half,
                                          max(x1, x2) + half, max(y1, y2) + half]))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no NETS")
    for item in section.group(1).split(" ;\n"):
        item = item.strip()
        if not item.startswith("-"):
            continue
        name = unescape(item.split()[1])
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
        design["nets"][name] = pins
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", item):
            design["routed_layers"].add(layer)
    return design


# CHECKS

def check_utilization(floorplan, sizes, settings, size_report, failures):
    die_w, die_h = floorplan["die"][2], floorplan["die"][3]
    std_area = 0.0
    macro_area = 0.0
    for name, (master, _) in floorplan["components"].items():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("TAPCELL"):
            continue
        if master.startswith("fakeregfile"):
            macro_area += width * height
        else:
            std_area += width * height
    margin = float(settings["core_margin"])
    l_core = (die_w - 2 * margin) * (die_h - 2 * margin) - (die_w / 2 - margin) * (die_h / 2 - margin)
    utilization = (std_area + macro_area) / l_core
    target = float(settings["start_utilization"])
    print(f"utilization  {utilization:.3f} of the L core ({std_area:.0f} + {macro_area:.0f} um2 over {l_core:.0f} um2), "
          f"die {die_w:.2f} x {die_h:.2f} um, aspect {die_w / die_h:.2f}")
    if abs(utilization - target) > 0.01:
        failures.append(f"start utilization {utilization:.3f}, target {target}")
    if abs(die_w / die_h - 1.6) > 0.05:
        failures.append(f"aspect ratio {die_w / die_h:.2f}, target about 1.6")
    reported = re.search(r"start utilization\s+([\d.]+)\s+of the L core", size_report)
    if not reported:
        raise CheckError("size report has no start utilization line")
    if abs(float(reported.group(1)) - target) > 0.01:
        failures.append(f"size report gives {reported.group(1)}, target {target}")


def check_notch(design, settings, failures):
    die_w, die_h = design["die"][2], design["die"][3]
    half_w, half_h = die_w / 2, die_h / 2
    clearance = float(settings["notch_clearance"])

    def in_notch(box, margin):
        return box[2] > half_w + margin + TOLERANCE_UM and box[3] > half_h + margin + TOLERANCE_UM

    for x, y, x_end in design["rows"]:
        if y >= half_h - TOLERANCE_UM and x_end > half_w + TOLERANCE_UM:
            failures.append(f"row at y {y} reaches x {x_end} in the notch")
    for name, (master, location) in design["components"].items():
        if location is None:
            failures.append(f"{name} is not placed")
            continue
        x, y, _ = location
        width, height = design["sizes"][master]
        if x + width > half_w + TOLERANCE_UM and y + height > half_h + TOLERANCE_UM:
            failures.append(f"{name} ({master}) placed in the notch at {x} {y}")
    if design["special"] is None:
        raise CheckError("the placed layout has no supply wires")
    for layer, box in design["special"]:
        if in_notch(box, clearance):
            failures.append(f"supply wire on {layer} in the notch: {box}")
    covered = {layer for layer, box in design["blockages"]
               if box[0] <= half_w + clearance + TOLERANCE_UM and box[1] <= half_h + clearance + TOLERANCE_UM
               and box[2] >= die_w - TOLERANCE_UM and box[3] >= die_h - TOLERANCE_UM}
    for layer in ["PLACEMENT"] + [f"M{level}" for level in range(1, 10)]:
        if layer not in covered:
            failures.append(f"notch has no {layer.lower() if layer == 'PLACEMENT' else layer} blockage")
    print(f"notch        x > {half_w:.3f}, y > {half_h:.3f} um checked on rows, cells, supply wires and blockages")


def pin_side(layer, x, y, die_w, die_h):
    if abs(x) < 0.5:
        return "west"
    if abs(y) < 0.5:
        return "south"
    if abs(x - die_w / 2) < 0.5 and y > die_h / 2:
        return "notch_west"
    if abs(y - die_h / 2) < 0.5 and x > die_w / 2:
        return "notch_south"
    return "other"


def wanted_side(name):
    if name.startswith("dp_"):
        return "west"
    if name.startswith("tl_lane0_"):
        return "notch_west"
    if name.startswith(("tl_lane1_", "tl_credit_")) or name == "tl_tp_clk":
        return "notch_south"
    return "south"


def check_pins(design, settings, failures):
    die_w, die_h = design["die"][2], design["die"][3]
    top = int(settings["max_routing_layer"].lstrip("M"))
    if not design["pins"]:
        raise CheckError("no signal pins")
    for name, (layer, x, y) in design["pins"].items():
        side = pin_side(layer, x, y, die_w, die_h)
        if side != wanted_side(name):
            failures.append(f"pin {name} on {side}, wanted {wanted_side(name)}")
        if int(layer.lstrip("M")) > top:
            failures.append(f"pin {name} on {layer}, above {settings['max_routing_layer']}")
    lanes = []
    for lane in range(4):
        ys = [y for name, (_, _, y) in design["pins"].items() if name.startswith(f"dp_lane{lane}_")]
        if not ys:
            failures.append(f"no pins of dp_lane{lane}")
            continue
        lanes.append((min(ys), max(ys)))
    for lower, upper in zip(lanes, lanes[1:]):
        if lower[1] >= upper[0]:
            failures.append("display lanes are not in lane order from the south")
    print(f"pins         {len(design['pins'])} on their sides, display lane 0 southmost")


def check_macros(design, settings, failures):
    die_w, die_h = design["die"][2], design["die"][3]
    halo = [float(value) for value in settings["macro_halo"].split()]
    macros = {name: item for name, item in design["components"].items() if item[0].startswith("fakeregfile")}
    wanted = design["macro_count"]
    if len(macros) != wanted or wanted == 0:
        failures.append(f"{len(macros)} macros, {wanted} in the netlist")
    columns = {}
    keepouts = []
    for name, (master, location) in macros.items():
        x, y, orient = location
        width, height = design["sizes"][master]
        if orient not in ("N", "FN"):
            failures.append(f"macro {name} is {orient}, only R0 (N) and MY (FN) are allowed")
        if x + width > die_w / 2 + TOLERANCE_UM or y < die_h * 0.30:
            failures.append(f"macro {name} at {x} {y} is outside the west arm's columns")
        columns.setdefault(round(x, 3), []).append((y, y + height, name))
        keepouts.append((name, [x - halo[0], y - halo[1], x + width + halo[2], y + height + halo[3]]))
    if len(columns) != wanted // 2:
        failures.append(f"macros stand in {len(columns)} columns, {wanted // 2} wanted, a queue's pair each")
    for x, stack in columns.items():
        if len(stack) != 2:
            failures.append(f"column at x {x} holds {len(stack)} macros")
        stack.sort()
        if stack[-1][1] < die_h - 5.0:
            failures.append(f"column at x {x} does not start at the north edge")
        for lower, upper in zip(stack, stack[1:]):
            if lower[1] > upper[0] + TOLERANCE_UM:
                failures.append(f"{lower[2]} overlaps {upper[2]}")
    for name, (master, location) in design["components"].items():
        if master.startswith(("fakeregfile", "TAPCELL")) or location is None:
            continue
        x, y, _ = location
        width, height = design["sizes"].get(master, (0.0, 0.0))
        for macro, box in keepouts:
            if x < box[2] - TOLERANCE_UM and x + width > box[0] + TOLERANCE_UM and \
               y < box[3] - TOLERANCE_UM and y + height > box[1] + TOLERANCE_UM:
                failures.append(f"{name} lies in the halo of {macro}")
    print(f"macros       {len(macros)} in {len(columns)} columns, orientations and halos checked")


DRIVER_PINS = {"Y", "QN", "Q", "GCLK", "YN", "CON", "SN"}


def build_drivers(design):
    drivers = {}
    pin_nets = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_nets[(inst, pin)] = net
            if inst != "PIN" and pin in DRIVER_PINS:
                drivers[net] = (inst, pin)
    return drivers, pin_nets


def source_net(net, design, drivers, pin_nets):
    for _ in range(16):
        if net not in drivers:
            return net
        driver, _ = drivers[net]
        if not design["components"][driver][0].startswith(("BUF", "INV", "CKINV", "HB")):
            return net
        net = pin_nets.get((driver, "A"))
    return net


def clock_domain(inst, design, drivers, pin_nets, roots):
    net = pin_nets.get((inst, "CLK"))
    for _ in range(16):
        if net is None or net not in drivers:
            return None
        driver, _ = drivers[net]
        for domain, root in roots.items():
            if driver.startswith(root + "."):
                return domain
        master = design["components"][driver][0]
        if master.startswith("ICG"):
            net = pin_nets.get((driver, "CLK"))
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = pin_nets.get((driver, "A"))
        else:
            return None
    return None


def check_chains(design, settings, chains_text, failures):
    roots_words = settings["scan_domain_roots"].split()
    roots = dict(zip(roots_words[0::2], roots_words[1::2]))
    sync_first = re.compile(settings["sync_first_stage"])
    drivers, pin_nets = build_drivers(design)

    chains = []
    for line in chains_text.splitlines():
        if not line.strip():
            continue
        header = re.match(r"chain (\d+) domain (\w+) flops (\d+) (\S+) (\S+)$", line)
        if header:
            chains.append({"index": int(header.group(1)), "domain": header.group(2),
                           "count": int(header.group(3)), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(unescape(line.strip()))
        else:
            raise CheckError(f"chains list: cannot parse '{line}'")
    wanted = int(settings["scan_chain_count"])
    if len(chains) != wanted:
        failures.append(f"{len(chains)} chains, {wanted} wanted")

    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDF")}
    seen = set()
    for chain in chains:
        index, flops = chain["index"], chain["flops"]
        if len(flops) != chain["count"] or not flops:
            failures.append(f"chain {index} lists {len(flops)} flops, header says {chain['count']}")
            continue
        domains = set()
        previous = pin_nets.get(("PIN", f"scan_in[{index}]"))
        for flop in flops:
            if flop not in design["components"]:
                failures.append(f"chain {index}: {flop} is not in the layout")
                break
            if flop in seen:
                failures.append(f"chain {index}: {flop} is on two chains")
            seen.add(flop)
            domains.add(clock_domain(flop, design, drivers, pin_nets, roots))
            si_net = source_net(pin_nets.get((flop, "SI")), design, drivers, pin_nets)
            if previous is None or si_net != previous:
                failures.append(f"chain {index}: {flop} SI is not joined to the chain before it")
                break
            previous = pin_nets.get((flop, "QN"))
        out_net = source_net(pin_nets.get(("PIN", f"scan_out[{index}]")), design, drivers, pin_nets)
        if out_net != previous:
            failures.append(f"chain {index}: scan_out[{index}] is not driven by its last flop")
        if domains != {chain["domain"]}:
            failures.append(f"chain {index}: clocked from {sorted(str(d) for d in domains)}, listed {chain['domain']}")
        if sync_first.search(flops[-1]):
            failures.append(f"chain {index} ends on a synchronizer's first stage, {flops[-1]}")
    if seen != scan_flops:
        failures.append(f"{len(scan_flops - seen)} scan flops are on no chain")
    for domain in roots:
        if not any(chain["domain"] == domain for chain in chains):
            failures.append(f"no chain in domain {domain}")
    lengths = ", ".join(f"{chain['domain']} {len(chain['flops'])}" for chain in chains)
    print(f"chains       {len(chains)}: {lengths}")


def check_layers(design, settings, failures):
    low = settings["min_routing_layer"]
    high = settings["max_routing_layer"]
    if low != "M2" or high != "M7":
        failures.append(f"signal layers {low} to {high}, M1 to M7 allowed with M2 as the lowest routed")
    above = sorted(layer for layer in design["routed_layers"] if int(layer.lstrip("M")) > 7)
    if above:
        failures.append(f"signal wires on {', '.join(above)}")
    print(f"layers       signals on {low} to {high}, routed layers seen: {', '.join(sorted(design['routed_layers'])) or 'none yet'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--size", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    failures = []
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef_dir)
        floorplan = read_def(args.floorplan)
        design = read_def(args.placed)
        design["sizes"] = sizes
        design["macro_count"] = sum(1 for master, _ in floorplan["components"].values()
                                    if master.startswith("fakeregfile"))
        check_utilization(floorplan, sizes, settings, read_text(args.size), failures)
        check_notch(design, settings, failures)
        check_pins(design, settings, failures)
        check_macros(design, settings, failures)
        check_chains(design, settings, read_text(args.chains), failures)
        check_layers(design, settings, failures)
    except CheckError as error:
        print(f"FPCHECK ERROR {error}")
        return 2
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FPCHECK FAIL ({len(failures)} findings)")
        return 1
    print("FPCHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
