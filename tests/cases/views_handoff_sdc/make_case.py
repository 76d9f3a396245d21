#!/usr/bin/env python3
import os
import re
import sys


def edit(path, pattern, replacement, count=0):
    text = open(path).read()
    text, made = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if not made:
        sys.exit(f"make_case: no match for {pattern!r} in {path}")
    open(path, "w").write(text)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py VIEWS_DIR DESIGN")
    views, design = sys.argv[1:]

    # The high mode at SS as the mode file was handed over before: the
    # sign-off procedures are sourced and the display lane budgets ask them
    # for the mean arrival.
    high = os.path.join(views, f"{design}_high_SS.sdc")
    edit(high, r"^(create_clock )", r"source /opt/signoff/sdc.tcl\n\n\1", count=1)
    edit(high, r"^(set_input_delay) -clock ls_clk -reference_pin \[get_pins \{[^}]*\}\]",
         r"\1 {*}[at_mean_arrival ls_clk]")

    # The low mode at FF with the display lane budget 40 ps short of 0.45
    # of the slow link period.
    edit(os.path.join(views, f"{design}_low_FF.sdc"),
         r"^(set_input_delay .* -max )1440\.0( \[get_ports dp_lane\*\])", r"\g<1>1400.0\2")

    # The high mode at TT names an AHB input that the block lacks.
    edit(os.path.join(views, f"{design}_high_TT.sdc"), r"\{ahb_hsel ", "{ahb_hsel_n ")

    # The shift mode at FF ends in a command that is cut short.
    with open(os.path.join(views, f"{design}_shift_FF.sdc"), "a") as handle:
        handle.write("set_load 5 [all_outputs\n")

    # The shift mode at TT is missing.
    os.remove(os.path.join(views, f"{design}_shift_TT.sdc"))


if __name__ == "__main__":
    main()
