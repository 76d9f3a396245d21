#!/usr/bin/env python3
import re
import sys

FACES = (
    ("west", "West edge", "south to north"),
    ("notch_west", "Notch west face", "south to north"),
    ("notch_south", "Notch south face", "west to east"),
    ("south", "South edge", "west to east"),
)


def read_def(path):
    """Die size and pins of a DEF, in um, up to the end of its PINS section."""
    units = None
    die = None
    pins = {}
    pin = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or numbers[0] != 0 or numbers[1] != 0:
                    sys.exit(f"pin_table: die area is not a rectangle at the origin: {line.strip()}")
                die = (numbers[2], numbers[3])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                name = words[1]
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                direction = words[words.index("DIRECTION") + 1]
                pin = pins[name] = {"use": use, "direction": direction, "shapes": [], "at": None}
            elif in_pins and words[:2] == ["+", "LAYER"]:
                numbers = [int(n) for n in re.findall(r"-?\d+", " ".join(words[3:]))]
                pin["shapes"].append((words[2], numbers))
            elif in_pins and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                if words[-2] != "N":
                    sys.exit(f"pin_table: pin orientation {words[-2]} is not handled: {line.strip()}")
                pin["at"] = (int(words[3]), int(words[4]))
    if units is None or die is None or not pins:
        sys.exit(f"pin_table: no units, die area or pins in {path}")
    for name, pin in pins.items():
        if pin["at"] is None or not pin["shapes"]:
            sys.exit(f"pin_table: pin {name} has no placement or shape")
        x, y = pin["at"]
        pin["rects"] = [(layer, tuple(v / units for v in (x + n[0], y + n[1], x + n[2], y + n[3])))
                        for layer, n in pin["shapes"]]
    return die, pins


def face_of(rect, die):
    notch_x, notch_y = die[0] / 2, die[1] / 2
    x1, y1, x2, y2 = rect
    if x1 == 0:
        return "west", (y1 + y2) / 2
    if y1 == 0:
        return "south", (x1 + x2) / 2
    if abs(x2 - notch_x) < 1e-6 and y1 >= notch_y:
        return "notch_west", (y1 + y2) / 2
    if abs(y2 - notch_y) < 1e-6 and x1 >= notch_x:
        return "notch_south", (x1 + x2) / 2
    return None, None


def signal_faces(die, pins):
    """Signal pins by face, each list in the face's order."""
    faces = {face: [] for face, _, _ in FACES}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["rects"]) != 1:
            sys.exit(f"pin_table: pin {name} has {len(pin['rects'])} shapes")
        layer, rect = pin["rects"][0]
        face, along = face_of(rect, die)
        if face is None:
            sys.exit(f"pin_table: pin {name} at {rect} lies on no edge of the L")
        faces[face].append((along, name, layer, pin["direction"]))
    for face in faces:
        faces[face].sort()
    return faces


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def groups(entries):
    """Runs of one bus in bit order, with one layer and direction."""
    runs = []
    for order, (along, name, layer, direction) in enumerate(entries, 1):
        base, bit = split_bit(name)
        if runs:
            run = runs[-1]
            if (bit is not None and run["base"] == base and run["last_bit"] is not None
                    and bit == run["last_bit"] + 1 and run["layer"] == layer
                    and run["direction"] == direction):
                run.update(last=order, last_bit=bit, to=along)
                continue
        runs.append({"base": base, "first_bit": bit, "last_bit": bit, "first": order, "last": order,
                     "layer": layer, "direction": direction, "from": along, "to": along, "name": name})
    return runs


def table(die, pins):
    faces = signal_faces(die, pins)
    rows = []
    for face, title, sense in FACES:
        for run in groups(faces[face]):
            if run["first"] == run["last"]:
                order, names, along = str(run["first"]), run["name"], f"{run['from']:.3f}"
            else:
                order = f"{run['first']}-{run['last']}"
                names = f"{run['base']}[{run['first_bit']}:{run['last_bit']}]"
                along = f"{run['from']:.3f} to {run['to']:.3f}"
            rows.append((f"{title} ({sense})", order, f"``{names}``", run["direction"].lower(),
                         run["layer"], along))
    header = ("Edge", "Order", "Pins", "Direction", "Layer", "Position (um)")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. Generated by scripts/pin_table.py from the routed DEF. Do not edit.", "", rule,
             "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    count = sum(len(entries) for entries in faces.values())
    lines += ["", f"The table holds {count} signal pins. The position is the pin's centre along its "
              "edge, from the die's south-west corner."]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py LAYOUT.def")
    die, pins = read_def(sys.argv[1])
    sys.stdout.write(table(die, pins))


if __name__ == "__main__":
    main()
