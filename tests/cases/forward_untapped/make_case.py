#!/usr/bin/env python3
import re
import sys

BUFFER = "u_ls_fwd_buf.u_buf"
ROOT_DRIVER = "u_ls_scan_mux.u_mux"


def edit_def(source, target):
    text = open(source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = re.split(r"(?m)^(?=    - )", text[start:end])
    tap = f"( {BUFFER} A )"
    root = f"( {ROOT_DRIVER} Y )"
    moved = added = 0
    for index, net in enumerate(nets):
        if tap in net:
            nets[index] = net.replace(f" {tap}", "", 1)
            moved += 1
        elif root in net:
            nets[index] = net.replace(root, f"{root} {tap}", 1)
            added += 1
    if moved != 1 or added != 1:
        sys.exit(f"make_case: found the tap {moved} times and the root net {added} times in {source}")
    open(target, "w").write(text[:start] + "".join(nets) + text[end:])


def spef_id(text, name):
    escaped = re.escape(name.replace(".", "\\."))
    match = re.search(rf"(?m)^(\*\d+) {escaped}$", text)
    if not match:
        sys.exit(f"make_case: {name} is not in the SPEF name map")
    return match[1]


def edit_spef(source, target):
    text = open(source).read()
    buffer_id = spef_id(text, BUFFER)
    driver_id = spef_id(text, ROOT_DRIVER)
    sections = re.split(r"(?m)^(?=\*D_NET )", text)
    moved = added = 0
    for index, section in enumerate(sections):
        net_id = section.split()[1] if section.startswith("*D_NET ") else ""
        if re.search(rf"(?m)^\*I {re.escape(buffer_id)}:A I ", section):
            # The pin leaves this net; its node stays as an inner node.
            section = re.sub(rf"(?m)^\*I {re.escape(buffer_id)}:A I .*\n", "", section)
            section = section.replace(f"{buffer_id}:A", f"{net_id}:9999")
            moved += 1
        elif re.search(rf"(?m)^\*I {re.escape(driver_id)}:Y O ", section):
            caps = len(re.findall(r"(?m)^\d+ \S+ \S+$", section.split("*CAP")[1].split("*RES")[0]))
            resistors = len(re.findall(r"(?m)^\d+ ", section.split("*RES")[1]))
            section = re.sub(rf"(?m)^(\*I {re.escape(driver_id)}:Y O .*\n)",
                             rf"\g<1>*I {buffer_id}:A I *D BUFx4_ASAP7_75t_R\n", section)
            section = section.replace("*RES\n", f"{caps + 1} {buffer_id}:A 0.0005\n*RES\n", 1)
            section = section.replace("*END", f"{resistors + 1} {driver_id}:Y {buffer_id}:A 100\n*END", 1)
            added += 1
        sections[index] = section
    if moved != 1 or added != 1:
        sys.exit(f"make_case: found the tap {moved} times and the root net {added} times in {source}")
    open(target, "w").write("".join(sections))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: make_case.py ROUTED.def ROUTED.spef CASE.def CASE.spef")
    edit_def(sys.argv[1], sys.argv[3])
    edit_spef(sys.argv[2], sys.argv[4])
    print(f"make_case: {BUFFER} moved to the output of {ROOT_DRIVER}, ahead of the ls clock tree")


if __name__ == "__main__":
    main()
