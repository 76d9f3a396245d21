#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py ROUTED.def NO_VDD_PINS.def")
    source, target = sys.argv[1:]
    text = open(source).read()

    # The VDD block pin goes from the pin list, and the special net no longer
    # names it. The straps of the net stay where they are.
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pins = re.split(r"(?m)^(?=    - )", text[start:end])
    kept = [pin for pin in pins if not pin.startswith("    - VDD ")]
    if len(kept) != len(pins) - 1:
        sys.exit(f"make_case: found {len(pins) - len(kept)} VDD pins in {source}")
    count = int(re.match(r"\nPINS (\d+) ;", kept[0]).group(1))
    kept[0] = kept[0].replace(f"PINS {count} ;", f"PINS {count - 1} ;", 1)
    text = text[:start] + "".join(kept) + text[end:]

    net, hits = re.subn(r"(?m)^(    - VDD) \( PIN VDD \)", r"\1", text)
    if hits != 1:
        sys.exit(f"make_case: the VDD special net names its pin {hits} times in {source}")
    open(target, "w").write(net)
    print(f"make_case: VDD pin removed, {count - 1} pins left")


if __name__ == "__main__":
    main()
