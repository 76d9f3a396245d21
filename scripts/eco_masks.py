#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Cut layer of each via master, by the metal layers it joins (VIA12 is V1).
VIA_NAME = re.compile(r"^VIA(\d)(\d)")


class InputError(Exception):
    pass


def routing_section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        raise InputError(f"no {name} section")
    end = text.find(f"END {name}", start)
    if end < 0:
        raise InputError(f"{name} section does not end")
    return text[start:end]


# A via draws its cut and both of its metals.
def layers_of(element):
    words = element.split()
    via = next((word for word in words if VIA_NAME.match(word)), None)
    if via:
        lower, upper = VIA_NAME.match(via).groups()
        return [f"V{lower}", f"M{lower}", f"M{upper}"]
    return [words[0]]


# ROUTING ELEMENTS
# Each net's routing as a set of elements (a segment, a via or a patch) as the
# router writes them, one per NEW.
def read_nets(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        body = routing_section(text, section)
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            name = statement.split()[1]
            routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s(.*)", statement, re.S)
            elements = set()
            if routed:
                for part in re.split(r"\bNEW\b", routed.group(1)):
                    part = " ".join(re.split(r"\s\+\s", part)[0].split())
                    if part:
                        elements.add(part)
            nets[(section, name)] = elements
    return nets


def main():
    parser = argparse.ArgumentParser(description="Masks and nets that a metal-only change touches.")
    parser.add_argument("base", metavar="BASE.def")
    parser.add_argument("changed", metavar="CHANGED.def")
    args = parser.parse_args()

    try:
        base = read_nets(args.base)
        changed = read_nets(args.changed)
    except InputError as error:
        sys.exit(f"eco_masks: {error}")

    added = defaultdict(int)
    removed = defaultdict(int)
    nets = defaultdict(set)
    edited = []
    for key in sorted(set(base) | set(changed)):
        before = base.get(key, set())
        after = changed.get(key, set())
        if before == after:
            continue
        edited.append(key)
        for element in after - before:
            for layer in layers_of(element):
                added[layer] += 1
                nets[layer].add(key[1])
        for element in before - after:
            for layer in layers_of(element):
                removed[layer] += 1
                nets[layer].add(key[1])

    new = [key for key in edited if key not in base]
    print(f"nets edited: {len(edited) - len(new)} existing, {len(new)} new")
    print(f"{'layer':6} {'added':>6} {'removed':>8} {'nets':>5}")
    order = sorted(nets, key=lambda name: (int(name[1:]), name[0] == "M"))
    for layer in order:
        print(f"{layer:6} {added[layer]:6d} {removed[layer]:8d} {len(nets[layer]):5d}")
    print("masks changed: " + (" ".join(order) if order else "none"))


if __name__ == "__main__":
    main()
