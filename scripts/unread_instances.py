#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from itertools import product
from pathlib import Path

NO_VIEW_KINDS = (("TAPCELL", "tap cell"), ("FILLER", "filler cell"), ("DECAP", "decap cell"))
SPARE = re.compile(r"spare_\d+_(.+?)(?:_\d+)?$")
SPARE_KINDS = {"flop": "spare flop", "clock_gate": "spare clock gate", "tie_low": "spare tie cell",
               "tie_high": "spare tie cell"}
TIE = re.compile(r"TIE(HI|LO)x")
SHOWN_NAMES = 8


class InputError(Exception):
    pass


# LIBERTY
# Only what the reach needs is read: pin directions, output functions and the
# expressions of each storage group, all taken from groups right inside a
# cell. Braces are counted line by line, which holds for the kit's files,
# where every group opens on its own line.
GROUP = re.compile(r"\s*(cell|pin|bus|ff|latch|statetable|memory)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\s*(direction|function|state_function|clocked_on|next_state|clear|preset|enable|data_in)"
                       r"\s*:\s*\"?([^\";]*)\"?\s*;")
STORAGE = ("ff", "latch", "statetable")


def read_library(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = pin = None
    try:
        handle = opener(path, "rt")
        lines = handle.readlines()
        handle.close()
    except OSError as error:
        raise InputError(f"cannot read library {path}: {error}")
    for line in lines:
        opens = line.count("{")
        closes = line.count("}")
        if opens:
            match = GROUP.match(line)
            kind = match.group(1) if match else "other"
            if kind not in ("cell", "other") and stack[-1:] != ["cell"]:
                kind = "other"
            if kind == "cell":
                cell = {"pins": {}, "functions": {}, "storage": None, "expressions": [], "memory": False}
                cells.setdefault(match.group(2).strip().strip("\""), cell)
            elif kind in ("pin", "bus"):
                pin = match.group(2).strip().strip("\"")
            elif kind in STORAGE:
                cell["storage"] = kind
            elif kind == "memory":
                cell["memory"] = True
            stack.append(kind)
            stack.extend(["other"] * (opens - 1))
        elif stack and ":" in line:
            match = ATTRIBUTE.match(line)
            if match:
                name, value = match.group(1), match.group(2).strip()
                where = stack[-1]
                if where in ("pin", "bus") and name == "direction":
                    cell["pins"][pin] = value
                elif where in ("pin", "bus") and name in ("function", "state_function"):
                    cell["functions"][pin] = value
                elif where in STORAGE:
                    cell["expressions"].append(value)
        for _ in range(closes):
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
    if stack:
        raise InputError(f"{path}: the file ends inside a group")


# EXPRESSIONS
# Liberty precedence, highest first: ' and !, then ^, then * & and a space,
# then + and |. The result is Python over 0 and 1 with every group in
# parentheses.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def translate(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise InputError(f"unread expression {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    names = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise InputError(f"unbalanced expression {text!r}")
            result = f"({inner})"
        elif token == "!":
            result = f"(1 - {primary()})"
        elif token in ("0", "1"):
            result = token
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v[{token!r}]"
        else:
            raise InputError(f"unread expression {text!r}")
        while peek() == "'":
            take()
            result = f"(1 - {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    code = either()
    if index != len(tokens):
        raise InputError(f"unread expression {text!r}")
    return eval(f"lambda v: {code}"), names


def analyse(cell, constants):
    """Value of each constant output, and the input pins that each output
    (or the stored state, under None) still reads with the constant pins
    held."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    results = {}
    constant_outputs = {}
    compiled = {pin: translate(cell["functions"][pin]) for pin in outputs if pin in cell["functions"]}
    if cell["storage"] == "statetable" or cell["memory"] or cell["storage"] is None and len(compiled) < len(outputs):
        results[None] = set(inputs)
        return constant_outputs, results
    groups = {pin: [entry] for pin, entry in compiled.items() if all(name in inputs for name in entry[1])}
    if cell["storage"]:
        groups[None] = [translate(text) for text in cell["expressions"]]
    for key, entries in groups.items():
        read = set()
        for function, names in entries:
            pins = [name for name in names if name in inputs]
            free = [name for name in names if name not in inputs]
            for pin in pins:
                others = [name for name in pins if name != pin and name not in constants] + free
                for values in product((0, 1), repeat=len(others)):
                    assignment = dict(zip(others, values))
                    assignment.update({name: constants[name] for name in pins if name != pin and name in constants})
                    low = function({**assignment, pin: 0})
                    high = function({**assignment, pin: 1})
                    if low != high:
                        read.add(pin)
                        break
            if key is not None:
                variable = [name for name in pins if name not in constants]
                seen = {function({**{name: constants[name] for name in pins if name in constants},
                                  **dict(zip(variable, values))})
                        for values in product((0, 1), repeat=len(variable))}
                if len(seen) == 1:
                    constant_outputs[key] = seen.pop()
        results[key] = read
    return constant_outputs, results


# NETLIST
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
HEADER = re.compile(r"\bmodule\s+([A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)\s*(,|$)", re.S)
REFERENCE = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+)'[bB]([01]+))\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*")


def bits(text, widths, where):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        result = []
        for item in text[1:-1].split(","):
            result.extend(bits(item, widths, where))
        return result
    match = REFERENCE.fullmatch(text)
    if not match:
        raise InputError(f"{where}: unread net {text!r}")
    escaped, name, size, value, first, last = match.groups()
    if value is not None:
        return [f"1'b{digit}" for digit in value.rjust(int(size), "0")[-int(size):]]
    base = escaped or name
    if first is None:
        if base in widths:
            msb, lsb = widths[base]
            step = -1 if msb >= lsb else 1
            return [f"{base} [{index}]" for index in range(msb, lsb + step, step)]
        return [base]
    if last is None:
        return [f"{base} [{first}]"]
    step = -1 if int(first) >= int(last) else 1
    return [f"{base} [{index}]" for index in range(int(first), int(last) + step, step)]


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error}")
    text = COMMENT.sub("", text)
    header = HEADER.search(text)
    if not header or text.count("endmodule") != 1 or len(re.findall(r"\bmodule\s", text)) != 1:
        raise InputError(f"{path}: not one flat module")
    body = text[header.end():text.rindex("endmodule")]
    widths = {}
    directions = {}
    assigns = []
    instances = {}
    for number, statement in enumerate(body.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        where = f"{path} statement {number + 1}"
        match = DECLARATION.match(statement)
        if match:
            kind, msb, lsb, names = match.groups()
            for name in (item.strip() for item in names.split(",")):
                if msb is not None:
                    widths[name] = (int(msb), int(lsb))
                if kind != "wire":
                    directions[name] = kind
            continue
        if statement.startswith("assign "):
            left, _, right = statement[len("assign "):].partition("=")
            targets, sources = bits(left, widths, where), bits(right, widths, where)
            if len(targets) != len(sources):
                raise InputError(f"{where}: assign of {len(sources)} bits to {len(targets)}")
            assigns.extend(zip(targets, sources))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{where}: unread statement {statement[:60]!r}")
        master, name, connections = match.groups()
        pins = {}
        position = 0
        while position < len(connections.rstrip()):
            connection = CONNECTION.match(connections, position)
            if not connection:
                raise InputError(f"{where}: unread connection list of {name}")
            if connection.group(2):
                pins[connection.group(1)] = bits(connection.group(2), widths, where)
            position = connection.end()
        if name in instances:
            raise InputError(f"{path}: instance {name} twice")
        instances[name] = (master, pins)
    ports = {}
    for name in (item.strip() for item in header.group(2).split(",")):
        if name not in directions:
            raise InputError(f"{path}: port {name} has no direction")
        ports[name] = (directions[name], bits(name, widths, path))
    return ports, assigns, instances


# REACH
class Design:
    def __init__(self, ports, assigns, instances, cells):
        self.ports, self.instances, self.cells = ports, instances, cells
        self.driver = {}
        self.readers = {}
        for name, (direction, nets) in ports.items():
            for net in nets:
                if direction == "input":
                    self.driver[net] = ("port", name)
        for target, source in assigns:
            self.drive(target, ("assign", source))
            self.readers.setdefault(source, []).append(("assign", target))
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                if pins:
                    raise InputError(f"instance {name}: {master} has pins but no library view")
                continue
            for pin, nets in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise InputError(f"instance {name}: {master} has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        self.drive(net, (name, pin))
                    else:
                        self.readers.setdefault(net, []).append((name, pin))
        self.constant = {}
        self.cache = {}

    def drive(self, net, source):
        if net in self.driver:
            raise InputError(f"net {net} has two drivers")
        self.driver[net] = source

    def held_pins(self, name):
        master, pins = self.instances[name]
        cell = self.cells[master]
        values = {}
        for pin, nets in pins.items():
            if cell["pins"][pin] == "input" and len(nets) == 1 and nets[0] in self.constant:
                values[pin] = self.constant[nets[0]]
        key = (master, tuple(sorted(values.items())))
        if key not in self.cache:
            self.cache[key] = analyse(cell, values)
        return self.cache[key]

    def propagate(self, held):
        constant = self.constant
        for name, value in held.items():
            if name not in self.ports or self.ports[name][0] != "input" or len(self.ports[name][1]) != 1:
                raise InputError(f"held input {name} is not a one-bit input port")
            constant[self.ports[name][1][0]] = value
        for _, pins in self.instances.values():
            for nets in pins.values():
                constant.update({net: int(net[-1]) for net in nets if net.startswith("1'b")})
        work = list(constant)
        work.extend(name for name, (master, pins) in self.instances.items() if master in self.cells
                    and not any(self.cells[master]["pins"][pin] == "input" for pin in pins))
        while work:
            item = work.pop()
            targets = []
            if item in self.instances:
                targets.append(item)
            else:
                for reader, pin in self.readers.get(item, []):
                    if reader == "assign":
                        if pin not in constant:
                            constant[pin] = constant[item]
                            work.append(pin)
                    else:
                        targets.append(reader)
            for name in targets:
                outputs, _ = self.held_pins(name)
                for pin, value in outputs.items():
                    for net in self.instances[name][1].get(pin, []):
                        if net not in constant:
                            constant[net] = value
                            work.append(net)

    def is_box(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return False
        outputs = sum(1 for direction in cell["pins"].values() if direction == "output")
        return cell["memory"] or cell["storage"] is None and len(cell["functions"]) < outputs

    def cone(self):
        """Instances that reach an output port, a box input or a register
        input that is read, through registers that are read themselves."""
        live = set()
        read_nets = set()
        work = [net for direction, nets in self.ports.values() if direction == "output" for net in nets]
        for name, (master, pins) in self.instances.items():
            if self.is_box(master):
                live.add(name)
                work.extend(net for pin, nets in pins.items()
                            if self.cells[master]["pins"][pin] == "input" for net in nets)
        while work:
            net = work.pop()
            if net in read_nets:
                continue
            read_nets.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                continue
            if source[0] == "assign":
                work.append(source[1])
                continue
            name, pin = source
            pins = self.instances[name][1]
            _, reads = self.held_pins(name)
            if pin in reads:
                wanted = reads[pin]
            elif name not in live:
                wanted = reads.get(None, set())
            else:
                wanted = set()
            live.add(name)
            work.extend(net for input_pin in wanted for net in pins.get(input_pin, []))
        return live


# KINDS
# A gate outside the spare cells is named by the loads that its unread fan-out
# ends on: pins that the held inputs switch off (a flop's scan input, the
# scan clock input of a clock mux), pins of unread registers, or none.
def free_reads(design, master):
    key = (master, ())
    if key not in design.cache:
        design.cache[key] = analyse(design.cells[master], {})
    return set().union(*design.cache[key][1].values())


def loads(design, live, name):
    ends = {"switched": set(), "unread register": set(), "none": set()}
    seen = {name}
    work = [net for pin, nets in design.instances[name][1].items()
            if design.cells[design.instances[name][0]]["pins"][pin] == "output" for net in nets]
    while work:
        net = work.pop()
        readers = design.readers.get(net, [])
        if not readers:
            ends["none"].add(net)
        for reader, pin in readers:
            if reader == "assign":
                work.append(pin)
                continue
            master, pins = design.instances[reader]
            cell = design.cells[master]
            if reader in live or cell["storage"] or design.is_box(master):
                _, reads = design.held_pins(reader)
                if pin not in set().union(*reads.values()) and pin in free_reads(design, master):
                    ends["switched"].add((reader, pin))
                elif reader not in live:
                    ends["unread register"].add((reader, pin))
            elif reader not in seen:
                seen.add(reader)
                work.extend(net for output, nets in pins.items() if cell["pins"][output] == "output" for net in nets)
    return ends


def kind(design, live, name):
    master = design.instances[name][0]
    if master not in design.cells:
        for prefix, label in NO_VIEW_KINDS:
            if master.startswith(prefix):
                return label, None
        return "other cell without a library view", None
    spare = SPARE.match(name.lstrip("\\"))
    if spare:
        return SPARE_KINDS.get(spare.group(1), f"spare {spare.group(1)}"), None
    if TIE.match(master):
        return "tie cell", None
    if design.cells[master]["storage"]:
        return "other register", None
    ends = loads(design, live, name)
    if ends["switched"]:
        return "gate to switched-off pins", ends["switched"]
    if ends["unread register"]:
        return "gate to unread registers", None
    return "gate without load", None


def account(path, cells, held):
    ports, assigns, instances = read_netlist(path)
    design = Design(ports, assigns, instances, cells)
    design.propagate(held)
    live = design.cone()
    counts = Counter()
    named = {}
    switched = set()
    for name in instances:
        if name not in live:
            label, ends = kind(design, live, name)
            counts[label] += 1
            if not label.startswith(("spare", "tap", "filler", "decap")):
                named.setdefault(label, []).append(name)
            switched.update(ends or ())
    registers = [name for name, (master, _) in instances.items() if master in cells and cells[master]["storage"]]
    switched = Counter(f"{instances[reader][0]}/{pin}" for reader, pin in switched)
    return {"instances": len(instances), "counts": counts, "named": named, "switched": switched,
            "registers": len(registers), "unread_registers": sum(1 for name in registers if name not in live),
            "no_view": sum(1 for master, _ in instances.values() if master not in cells)}


# FIGURES
def read_figures(path):
    figures = {"library": [], "held": {}}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read figures {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 2 and words[0] == "library":
            figures["library"].append(words[1])
        elif len(words) == 3 and words[0] == "held" and words[2] in ("0", "1"):
            figures["held"][words[1]] = int(words[2])
        elif len(words) == 3 and words[0] in ("dropped", "stores") and all(word.isdigit() for word in words[1:]):
            figures[words[0]] = (int(words[1]), int(words[2]))
        else:
            raise InputError(f"{path} line {number}: unread line {line!r}")
    for needed in ("dropped", "stores"):
        if needed not in figures:
            raise InputError(f"{path}: no {needed} figure")
    if not figures["library"]:
        raise InputError(f"{path}: no library")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Instances of a layout proof that reach no output or register input")
    parser.add_argument("--figures", required=True, help="libraries, held inputs and the proof's figures")
    parser.add_argument("--golden", required=True, help="the golden netlist that the proof took")
    parser.add_argument("--candidate", required=True, help="the candidate netlist that the proof took")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.figures)
        cells = {}
        for library in figures["library"]:
            read_library(library, cells)
        golden = account(arguments.golden, cells, figures["held"])
        candidate = account(arguments.candidate, cells, figures["held"])
    except InputError as error:
        print(f"unread_instances: FAIL {error}")
        return 1

    held = ", ".join(f"{name} = {value}" for name, value in figures["held"].items())
    print(f"unread_instances: {arguments.candidate} against {arguments.golden}, held {held}")
    sides = (("golden", golden), ("candidate", candidate))
    labels = sorted(set(golden["counts"]) | set(candidate["counts"]),
                    key=lambda label: (label.startswith(("gate", "other")), label))
    print(f"{'kind':36s} {'golden':>9s} {'candidate':>10s}")
    for label in labels:
        print(f"{label:36s} {golden['counts'][label]:9d} {candidate['counts'][label]:10d}")
    totals = [sum(result["counts"].values()) for _, result in sides]
    kept = [total - result["no_view"] for total, (_, result) in zip(totals, sides)]
    rows = (("unread in all", totals), ("  without a library view", [result["no_view"] for _, result in sides]),
            ("  with a library view", kept), ("dropped by the proof", figures["dropped"]),
            ("instances in all", [result["instances"] for _, result in sides]),
            ("registers", [result["registers"] for _, result in sides]),
            ("  unread", [result["unread_registers"] for _, result in sides]),
            ("stores in the proof", figures["stores"]))
    for label, (first, second) in rows:
        print(f"{label:36s} {first:9d} {second:10d}")
    for side, result in sides:
        if result["switched"]:
            ends = ", ".join(f"{end} {count}" for end, count in result["switched"].most_common())
            print(f"{side} switched-off pins reached: {ends}")
        for label, names in sorted(result["named"].items()):
            shown = ", ".join(names[:SHOWN_NAMES]) + (" ..." if len(names) > SHOWN_NAMES else "")
            print(f"{side} {label}: {shown}")

    # Checks
    failures = []
    for index, (side, result) in enumerate(sides):
        if result["no_view"] != figures["dropped"][index]:
            failures.append(f"{side}: {result['no_view']} instances without a library view, "
                            f"but the proof dropped {figures['dropped'][index]}")
        if result["registers"] != figures["stores"][index]:
            failures.append(f"{side}: {result['registers']} registers, "
                            f"but the proof counted {figures['stores'][index]} stores")
    read = [result["registers"] - result["unread_registers"] for _, result in sides]
    if read[0] != read[1]:
        failures.append(f"registers read: {read[0]} in the golden, {read[1]} in the candidate")
    for failure in failures:
        print(f"unread_instances: FAIL {failure}")
    if failures:
        return 1
    print(f"unread_instances: PASS, {totals[1]} unread in the candidate, of which the proof dropped the "
          f"{candidate['no_view']} without a library view and kept {kept[1]}; {read[1]} registers read on either side")
    return 0


if __name__ == "__main__":
    sys.exit(main())
