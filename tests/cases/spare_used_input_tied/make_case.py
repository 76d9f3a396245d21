#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from spare_report import InputError, read_def, read_lefs, signal_pins  # noqa: E402

PREFIX = "spare_"
# Roles that are judged by other pins than all their inputs (the flops keep
# their clock and chain) or have no input at all.
SKIPPED = ("flop_", "tie_low")


# SPARE CHOICE
# A used spare here is a gate of a cluster whose output net reaches another
# pin and none of whose inputs is on a tie net (a net that a tie cell of a
# cluster drives). The first such gate by name with two inputs or more is
# taken, so that its other inputs stay on their signals, and its first input
# by name goes back to the tie net.
def choose(layout, libraries):
    ties = {}
    for (inst, pin), net in layout["pin_nets"].items():
        match = re.fullmatch(re.escape(PREFIX) + r"(\d+)_tie_low", inst)
        if match:
            ties[f"{PREFIX}{match.group(1)}"] = net
    for name in sorted(layout["components"]):
        cluster = re.match(re.escape(PREFIX) + r"\d+", name)
        role = name[cluster.end() + 1:] if cluster else ""
        if not cluster or not role or role.startswith(SKIPPED) or cluster.group(0) not in ties:
            continue
        master = libraries[layout["components"][name]["master"]]
        inputs = sorted(signal_pins(master, "INPUT"))
        outputs = signal_pins(master, "OUTPUT")
        if len(inputs) < 2 or len(outputs) != 1:
            continue
        output = layout["pin_nets"].get((name, outputs[0]))
        if output is None or len(layout["nets"][output]) < 2:
            continue
        nets = [layout["pin_nets"].get((name, pin)) for pin in inputs]
        if any(net is None or net in ties.values() for net in nets):
            continue
        return name, inputs[0], nets[0], ties[cluster.group(0)], output
    return None


# LAYOUT COPY
# The input leaves its signal net and joins the tie net in the connection
# lists. The wiring is left as it is: the case is one of connectivity.
def retie(source, target, inst, pin, signal, tie):
    pattern = re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
    section = None
    removed = added = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "NETS" and len(words) == 3:
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            if section == "NETS":
                line, count = pattern.subn("", line)
                removed += count
                if words[:2] == ["-", tie]:
                    line = line.replace(f"- {tie} ", f"- {tie} ( {inst} {pin} ) ", 1)
                    added += 1
            lines.append(line)
    if removed != 1 or added != 1:
        sys.exit(f"make_case: {inst} {pin} found {removed} times in the nets of {source}, "
                 f"the tie net {tie} {added} times; each must be found once")
    Path(target).write_text("".join(lines))


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: make_case.py ECO.def CASE.def EXPECT.txt LEF...")
    source, target, expect = sys.argv[1:4]
    try:
        libraries = read_lefs(sys.argv[4:])
        layout = read_def(source)
    except InputError as error:
        sys.exit(f"make_case: {error}")
    chosen = choose(layout, libraries)
    if chosen is None:
        sys.exit(f"make_case: {source} holds no used spare gate with two inputs or more; "
                 "the case needs a layout after a metal-only change")
    inst, pin, signal, tie, output = chosen
    retie(source, target, inst, pin, signal, tie)
    Path(expect).write_text(f"cell {inst}\npin {pin}\nsignal {signal}\ntie {tie}\noutput {output}\n")
    print(f"make_case: {inst} {pin} moved from {signal} back to the tie net {tie}, "
          f"its output still drives {output}")


if __name__ == "__main__":
    main()
