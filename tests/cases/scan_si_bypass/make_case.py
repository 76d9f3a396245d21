#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: make_case.py ROUTED.v CHAINS.txt CHAIN BYPASSED.v")
    netlist, chain_list, chain, target = sys.argv[1:]

    # Flops of the chain in shift order
    flops = []
    inside = False
    for line in open(chain_list):
        if line.startswith("chain "):
            inside = line.split()[1] == chain
        elif inside and line.strip():
            flops.append(line.strip().replace("\\", ""))
    if len(flops) < 3:
        sys.exit(f"make_case: chain {chain} not found in {chain_list}")

    # The flop after the middle one takes its scan input from the net that
    # feeds the middle one, so the chain loses exactly one flop.
    middle = len(flops) // 2
    text = open(netlist).read()

    def scan_input(name):
        pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\((?:[^;]*?)\.SI\()([^()]*)(\))", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"make_case: no SI pin of {name} in {netlist}")
        return match

    source = scan_input(flops[middle]).group(2)
    victim = scan_input(flops[middle + 1])
    text = text[:victim.start(2)] + source + text[victim.end(2):]
    open(target, "w").write(text)
    print(f"make_case: chain {chain} flop {middle + 2} ({flops[middle + 1]}) now takes SI from {source}, "
          f"bypassing flop {middle + 1} ({flops[middle]})")


if __name__ == "__main__":
    main()
