#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Pins are grouped by interface, first match wins. The forwarded clocks go
# with the lanes they travel beside, and scan_clk with the scan pins.
PIN_GROUPS = [
    ("dp lanes", 0xd62728, ["dp_*"]),
    ("tl lane 0", 0xff7f0e, ["tl_lane0_*"]),
    ("tl lane 1 and credits", 0x8c564b, ["tl_lane1_*", "tl_credit_*", "tl_tp_clk"]),
    ("AHB", 0x0e8fa3, ["ahb_*"]),
    ("scan", 0x555555, ["scan_*"]),
    ("clocks and resets", 0xd0309a, ["*clk*", "*rst*", "hresetn"]),
]
QUEUE_COLOURS = [0x1f5fa8, 0x2a8f2a, 0x7b4fb0, 0xb07800]
CELL_GREY = 0xd4d4d4
SPARE_BLACK = 0x000000
MARK_RED = 0xe00000
NOTCH_GREY = 0x8a8a8a
INK = 0x202020

# Sizes on the picture, in um of the die
TEXT = 3.0
SMALL_TEXT = 2.4
TICK = 2.2
TICK_WIDTH = 0.45
WIDTH_PX = 1000


class PictureError(Exception):
    pass


# READERS

def read_text(path):
    if not os.path.isfile(path):
        raise PictureError(f"cannot read {path}")
    with open(path) as handle:
        return handle.read()


def tcl_words(text):
    words = []
    depth = 0
    word = ""
    for char in text.strip():
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = ""
                continue
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    values = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)", line)
        if match:
            values[match.group(1)] = match.group(2)
    for name in ("macro_halo", "macro_masters"):
        if name not in values:
            raise PictureError(f"{path} does not set {name}")
    halo = [float(value) for value in tcl_words(tcl_words(values["macro_halo"])[0])]
    if len(halo) != 4:
        raise PictureError(f"{path}: macro_halo needs four values (west south east north)")
    extra = tcl_words(tcl_words(values.get("channel_extra_units", "{}"))[0])
    return {
        "halo": halo,
        "masters": tcl_words(tcl_words(values["macro_masters"])[0]),
        "extra_units": {extra[index]: tcl_words(extra[index + 1]) for index in range(0, len(extra) - 1, 2)},
    }


def read_lefs(paths):
    library = {"units": None, "layers": set(), "macros": {}}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                library["macros"][macro] = {"class": "", "size": None}
            elif macro is None:
                if words[0] == "LAYER" and len(words) == 2 and not line.rstrip().endswith(";"):
                    library["layers"].add(words[1])
                elif words[:2] == ["DATABASE", "MICRONS"]:
                    library["units"] = int(words[2])
            elif words == ["END", macro]:
                macro = None
            elif words[0] == "CLASS" and not library["macros"][macro]["class"]:
                library["macros"][macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and library["macros"][macro]["size"] is None:
                library["macros"][macro]["size"] = (float(words[1]), float(words[3]))
    if library["units"] is None or not library["layers"]:
        raise PictureError("no technology LEF among the LEF files (no DATABASE MICRONS or layers)")
    return library


def unescape(name):
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise PictureError(f"{path}: no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


# DEF orientations as KLayout transformations
ORIENTS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
           "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
PLACEMENT = r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)"
RECT = r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"


def read_def(path, library):
    text = read_text(path)
    design = {"rows": [], "components": [], "pins": [], "blockages": []}

    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    design["name"] = match.group(1) if match else "design"
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise PictureError(f"{path}: no UNITS")
    design["units"] = int(match.group(1))
    if library["units"] % design["units"]:
        raise PictureError(f"{path}: {design['units']} units per um against {library['units']} in the technology LEF")
    match = re.search(rf"^DIEAREA {RECT} ;", text, re.M)
    if not match:
        raise PictureError(f"{path}: no rectangular DIEAREA")
    design["die"] = db.Box(*(int(value) for value in match.groups()))
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M):
        design["rows"].append((int(match.group(1)), int(match.group(2))))
    if not design["rows"]:
        raise PictureError(f"{path}: no rows")

    unplaced = []
    for item in section(text, "COMPONENTS", path):
        words = item.split()
        name, master = unescape(words[1]), words[2]
        place = re.search(PLACEMENT, item)
        if not place:
            unplaced.append(name)
            continue
        if master not in library["macros"] or library["macros"][master]["size"] is None:
            raise PictureError(f"{path}: master {master} of {name} is in no LEF given")
        width, height = (round(value * design["units"]) for value in library["macros"][master]["size"])
        if place.group(3) in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        design["components"].append({"name": name, "master": master,
                                     "class": library["macros"][master]["class"],
                                     "box": db.Box(x, y, x + width, y + height)})
    if unplaced:
        raise PictureError(f"{path}: {len(unplaced)} components are not placed, such as {unplaced[0]}")

    for item in section(text, "PINS", path):
        name = unescape(item.split()[1])
        if "+ SPECIAL" in item or re.search(r"\+ USE (POWER|GROUND)", item):
            continue
        ports = re.split(r"\+ PORT\b", item)
        for port in ports[1:] or ports:
            place = re.search(PLACEMENT, port)
            shapes = re.findall(rf"\+ LAYER (\S+)[^(]*{RECT}", port)
            if not place or not shapes:
                raise PictureError(f"{path}: pin {name} has no placed rectangle")
            trans = db.Trans(int(place.group(1)), int(place.group(2))) * ORIENTS[place.group(3)]
            for layer, *corners in shapes:
                if layer not in library["layers"]:
                    raise PictureError(f"{path}: pin {name} on layer {layer}, which the technology LEF lacks")
                box = trans * db.Box(*(int(value) for value in corners))
                design["pins"].append({"name": name, "layer": layer, "box": box})

    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        for item in match.group(1).split(";"):
            if re.match(r"\s*- PLACEMENT\b", item):
                for corners in re.findall(RECT, item):
                    design["blockages"].append(db.Box(*(int(value) for value in corners)))
    return design


# FLOORPLAN FROM THE DEF

def find_notch(design):
    die = design["die"]
    corner = [box for box in design["blockages"] if box.right == die.right and box.top == die.top]
    if not corner:
        raise PictureError("no placement blockage in the die's northeast corner, so no notch to draw")
    return max(corner, key=lambda box: box.area())


def queue_parts(name):
    parts = name.split(".")
    if len(parts) < 3:
        raise PictureError(f"macro {name} has no queue in its path")
    return ".".join(parts[:-2]), parts[-2]


def plain_name(path):
    name = re.sub(r"^[gu]_", "", path)
    name = re.sub(r"\[(\d+)\]", r" \1", name)
    return name.replace("_", " ")


def find_columns(design, settings, dbu):
    macros = [component for component in design["components"] if component["class"].startswith("BLOCK")]
    for master in settings["masters"]:
        if not any(macro["master"] == master for macro in macros):
            raise PictureError(f"no {master} macro in the DEF")
    # Each macro's halo must be a placement blockage of the DEF, or the
    # picture would show a halo that the layout does not have.
    west, south, east, north = (round(value / dbu) for value in settings["halo"])
    blockages = set(box.to_s() for box in design["blockages"])
    queues = {}
    for macro in macros:
        box = macro["box"]
        halo = db.Box(box.left - west, box.bottom - south, box.right + east, box.top + north)
        if halo.to_s() not in blockages:
            raise PictureError(f"the halo of {macro['name']} in the settings ({settings['halo']}) "
                               "is no placement blockage of the DEF")
        queue, position = queue_parts(macro["name"])
        queues.setdefault(queue, []).append(dict(macro, halo=halo, position=position.replace("u_", "")))
    for queue, members in queues.items():
        if len(members) != 2:
            raise PictureError(f"queue {queue} has {len(members)} macros where a column holds two")

    columns = []
    for queue, members in queues.items():
        box = db.Box()
        for member in members:
            box += member["halo"]
        unit = queue.split(".")[0]
        columns.append({"queue": queue, "unit": unit, "label": plain_name(unit),
                        "macros": sorted(members, key=lambda member: -member["box"].top), "halo": box})
    columns.sort(key=lambda column: column["halo"].left)

    # A queue's channel runs from the previous column, or the core's west
    # edge, to the west halo of its own column.
    previous = min(x for x, _ in design["rows"])
    for index, column in enumerate(columns):
        column["colour"] = QUEUE_COLOURS[index % len(QUEUE_COLOURS)]
        halo = column["halo"]
        if halo.left <= previous:
            raise PictureError(f"column {column['queue']} leaves no channel west of it")
        column["channel"] = db.Box(previous, halo.bottom, halo.left, halo.top)
        column["units"] = [column["unit"]] + settings["extra_units"].get(column["unit"], [])
        previous = halo.right
    return columns


def group_pins(design):
    groups = {name: [] for name, _, _ in PIN_GROUPS}
    for pin in design["pins"]:
        for name, _, patterns in PIN_GROUPS:
            if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns):
                groups[name].append(pin)
                break
        else:
            raise PictureError(f"pin {pin['name']} is in no pin group")
    for name, pins in groups.items():
        if not pins:
            raise PictureError(f"the DEF has no {name} pins")
    return groups


def outline_sides(die, notch):
    outline = list((db.Region(die) - db.Region(notch)).each())[0]
    sides = []
    for edge in outline.each_edge():
        if edge.dx() and edge.dy():
            raise PictureError("the outline has an edge that is not axis-parallel")
        vertical = edge.dx() == 0
        middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
        step = db.Vector(1, 0) if vertical else db.Vector(0, 1)
        normal = step if not outline.inside(middle + step) else -step
        if vertical:
            fixed, span = edge.p1.x, sorted((edge.p1.y, edge.p2.y))
        else:
            fixed, span = edge.p1.y, sorted((edge.p1.x, edge.p2.x))
        sides.append({"vertical": vertical, "fixed": fixed, "span": span, "normal": normal})
    return outline, sides


def side_of(pin, sides, tolerance):
    centre = pin["box"].center()
    for side in sides:
        along, across = (centre.y, centre.x) if side["vertical"] else (centre.x, centre.y)
        if abs(across - side["fixed"]) <= tolerance and side["span"][0] <= along <= side["span"][1]:
            return side, along
    raise PictureError(f"pin {pin['name']} lies on no edge of the outline")


# PICTURE

class Picture:
    def __init__(self, name, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell(name)
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, dither=0, width=1, line=0):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, dither, width, line))
        return self.top.shapes(self.layout.layer(number, 0))

    def um(self, value):
        return round(value / self.layout.dbu)

    def glyphs(self, words, size):
        return self.font.text(words, self.layout.dbu, size / (self.font.height() * self.font.dbu()))

    def text(self, shapes, words, centre, size=TEXT, vertical=False):
        region = self.glyphs(words, size)
        if vertical:
            region.transform(db.Trans.R90)
        region.move(centre - region.bbox().center())
        shapes.insert(region)

    def text_width(self, words, size=TEXT):
        return self.glyphs(words, size).bbox().width()

    def save(self, path, width_px):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, dither, width, line in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = width
            node.line_style = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        box = self.top.dbbox().enlarged(2.0, 2.0)
        height_px = round(width_px * box.height() / box.width())
        view.save_image_with_options(path, width_px, height_px, 0, 3, 0, box, False)


def lighter(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(value + (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def draw(design, settings, columns, groups, notch, path, marked=()):
    dbu = 1.0 / design["units"]
    picture = Picture(design["name"], dbu)
    um = picture.um
    die = design["die"]

    # Layers, lowest first
    layers = {
        "cells": picture.layer(CELL_GREY),
        "queue cells": [picture.layer(lighter(column["colour"], 0.62)) for column in columns],
        "spares": picture.layer(SPARE_BLACK),
        "marked": picture.layer(MARK_RED),
        "notch": picture.layer(NOTCH_GREY, NOTCH_GREY, dither=9),
        "halos": [picture.layer(lighter(column["colour"], 0.75), column["colour"]) for column in columns],
        "macros": [picture.layer(column["colour"]) for column in columns],
        "channels": [picture.layer(column["colour"], column["colour"], dither=1, width=2, line=2)
                     for column in columns],
        "outline": picture.layer(INK, INK, dither=1, width=2),
        "pins": {name: picture.layer(colour) for name, colour, _ in PIN_GROUPS},
        "ink": picture.layer(INK),
        "white": picture.layer(0xffffff),
    }

    outline, sides = outline_sides(die, notch)
    layers["outline"].insert(outline)
    layers["notch"].insert(notch)
    centre = notch.center()
    picture.text(layers["ink"], "transport layer", centre + db.Vector(0, um(2.5)), TEXT)
    picture.text(layers["ink"], "(notch)", centre - db.Vector(0, um(2.5)), SMALL_TEXT)

    # Standard cells
    # Spacers and well taps are left out, because fillers cover every free
    # site of a routed layout and would hide where the logic sits.
    # Spare cells are drawn as one box a cluster, grown by 0.5 um, so that
    # a cluster of two rows shows at the picture's scale.
    clusters = {}
    for component in design["components"]:
        kind = component["class"]
        if not kind.startswith("CORE") or "SPACER" in kind or "WELLTAP" in kind:
            continue
        spare = re.match(r"(spare_\d+)_", component["name"])
        if spare:
            box = clusters.get(spare.group(1), component["box"])
            clusters[spare.group(1)] = box + component["box"]
            continue
        target = layers["cells"]
        for index, column in enumerate(columns):
            if any(component["name"].startswith(unit + ".") for unit in column["units"]):
                target = layers["queue cells"][index]
                break
        target.insert(component["box"])

    for box in clusters.values():
        layers["spares"].insert(box.enlarged(um(0.5), um(0.5)))

    # Spare cells that a change uses, grown by 1.5 um so that each shows
    for component in design["components"]:
        if component["name"] in marked:
            layers["marked"].insert(component["box"].enlarged(um(1.5), um(1.5)))

    # Macros, halos and channels
    for index, column in enumerate(columns):
        layers["channels"][index].insert(column["channel"])
        for macro in column["macros"]:
            layers["halos"][index].insert(db.Region(macro["halo"]) - db.Region(macro["box"]))
            layers["macros"][index].insert(macro["box"])
            picture.text(layers["white"], f"{column['label']} {macro['position']}", macro["box"].center(),
                         SMALL_TEXT, vertical=True)

    # Pins and their sides
    tolerance = um(1.0)
    runs = []
    for name, colour, _ in PIN_GROUPS:
        for pin in groups[name]:
            side, along = side_of(pin, sides, tolerance)
            runs.append((along, name, side))
            normal = side["normal"]
            start = db.Point(side["fixed"], along) if side["vertical"] else db.Point(along, side["fixed"])
            end = start + normal * um(TICK)
            half = um(TICK_WIDTH) // 2
            if side["vertical"]:
                tick = db.Box(min(start.x, end.x), along - half, max(start.x, end.x), along + half)
            else:
                tick = db.Box(along - half, min(start.y, end.y), along + half, max(start.y, end.y))
            layers["pins"][name].insert(tick)
    label_sides(picture, layers["pins"], runs)

    # Title and legend
    title = (f"{design['name']} floorplan, {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um, "
             f"drawn by scripts/floorplan_image.py from {os.path.basename(path)}")
    width = picture.text_width(title, SMALL_TEXT)
    picture.text(layers["ink"], title, db.Point(die.left + width // 2, die.top + um(5)), SMALL_TEXT)
    used = sum(1 for component in design["components"] if component["name"] in marked)
    legend(picture, layers, settings, die, picture.top.bbox().bottom - um(4), len(clusters), used)
    return picture


def label_sides(picture, pin_layers, runs):
    um = picture.um
    by_side = {}
    for along, group, side in runs:
        by_side.setdefault((side["vertical"], side["fixed"]), (side, []))[1].append((along, group))
    for side, pins in by_side.values():
        pins.sort()
        spans = []
        for along, group in pins:
            if spans and spans[-1][2] == group:
                spans[-1][1] = along
            else:
                spans.append([along, along, group])
        # Every run gets a bracket, and each group one label at its longest
        # run on the side, pushed outward a row where it would overlap another.
        longest = {}
        for first, last, group in spans:
            if group not in longest or last - first > longest[group][1] - longest[group][0]:
                longest[group] = (first, last)
        normal = side["normal"]
        base = um(TICK + 1.0)
        for first, last, group in spans:
            if side["vertical"]:
                x = side["fixed"] + normal.x * base
                bracket = db.Box(x - um(0.2), first - um(0.4), x + um(0.2), last + um(0.4))
            else:
                y = side["fixed"] + normal.y * base
                bracket = db.Box(first - um(0.4), y - um(0.2), last + um(0.4), y + um(0.2))
            pin_layers[group].insert(bracket)

        rows = []
        for group, (first, last) in sorted(longest.items(), key=lambda item: item[1]):
            centre = (first + last) // 2
            half = picture.text_width(group) // 2 + um(1.5)
            row = 0
            while row < len(rows) and any(centre + half >= low and centre - half <= high for low, high in rows[row]):
                row += 1
            if row == len(rows):
                rows.append([])
            rows[row].append((centre - half, centre + half))
            offset = base + um(TEXT) // 2 + um(1.0) + row * um(TEXT * 1.5)
            if side["vertical"]:
                where = db.Point(side["fixed"] + normal.x * offset, centre)
            else:
                where = db.Point(centre, side["fixed"] + normal.y * offset)
            picture.text(pin_layers[group], group, where, TEXT, vertical=side["vertical"])


def legend(picture, layers, settings, die, top, spare_clusters, used=0):
    um = picture.um
    swatch = um(4.0)
    gap = um(2.0)
    spacing = um(6.0)
    line = um(TEXT * 1.9)
    x = die.left
    y = top - line // 2

    def new_line():
        nonlocal x, y
        x = die.left
        y -= line

    def item(draw_swatch, words):
        nonlocal x, y
        width = swatch + gap + picture.text_width(words, SMALL_TEXT)
        if x > die.left and x + width > die.right:
            new_line()
        box = db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)
        draw_swatch(box)
        picture.text(layers["ink"], words, db.Point(x + swatch + gap + (width - swatch - gap) // 2, y), SMALL_TEXT)
        x += width + spacing

    def split(box, layers):
        step = box.width() // len(layers)
        for index, shapes in enumerate(layers):
            shapes.insert(db.Box(box.left + index * step, box.bottom, box.left + (index + 1) * step, box.top))

    halo = " ".join(f"{value:g}" for value in settings["halo"])
    def halo_swatch(box):
        inner = box.enlarged(-um(1.0), -um(1.0))
        layers["halos"][0].insert(db.Region(box) - db.Region(inner))
        layers["macros"][0].insert(inner)

    halo = " ".join(f"{value:g}" for value in settings["halo"])
    item(lambda box: split(box, layers["macros"]), "macro, coloured by queue")
    item(halo_swatch, f"halo {halo} um (W S E N)")
    item(lambda box: layers["channels"][0].insert(box), "queue channel")
    item(lambda box: split(box, layers["queue cells"]), "queue unit logic")
    item(lambda box: layers["cells"].insert(box), "other cells")
    if spare_clusters:
        item(lambda box: layers["spares"].insert(box.enlarged(0, -swatch // 4)),
             f"spare cell cluster ({spare_clusters})")
    if used:
        item(lambda box: layers["marked"].insert(box.enlarged(0, -swatch // 4)), f"spare cell used ({used})")
    item(lambda box: layers["notch"].insert(box), "transport layer")
    new_line()
    for name, _, _ in PIN_GROUPS:
        item(lambda box, name=name: layers["pins"][name].insert(box.enlarged(-swatch // 4, 0)), name)


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a placed or routed DEF.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--width", type=int, default=WIDTH_PX, help="picture width in pixels")
    parser.add_argument("--mark", metavar="FILE", help="instances to mark, one a line")
    parser.add_argument("def_path", metavar="LAYOUT.def")
    parser.add_argument("png_path", metavar="OUT.png")
    parser.add_argument("lefs", metavar="LEF", nargs="+", help="technology, cell and macro LEFs")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        library = read_lefs(args.lefs)
        design = read_def(args.def_path, library)
        notch = find_notch(design)
        columns = find_columns(design, settings, 1.0 / design["units"])
        groups = group_pins(design)
        marked = set()
        if args.mark:
            try:
                marked = set(open(args.mark).read().split())
            except OSError as error:
                raise PictureError(f"cannot read {args.mark} ({error.strerror})")
            missing = marked - {component["name"] for component in design["components"]}
            if missing:
                raise PictureError(f"{len(missing)} instances to mark are not in the layout, first {sorted(missing)[0]}")
        picture = draw(design, settings, columns, groups, notch, args.def_path, marked)
        picture.save(args.png_path, args.width)
    except PictureError as error:
        sys.exit(f"floorplan_image: {error}")
    macro_count = sum(len(column["macros"]) for column in columns)
    print(f"floorplan_image: {args.png_path} from {args.def_path}, {len(columns)} columns of {macro_count} macros, "
          f"{sum(len(pins) for pins in groups.values())} pins in {len(groups)} groups")


if __name__ == "__main__":
    main()
