#!/usr/bin/env python3
import re
import sys

SITE_UM = 0.054

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
step = round(SITE_UM * units)

pattern = re.compile(r"(- (spare_\d+_\S+) \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.S)
match = pattern.search(text)
if match is None:
    sys.exit(f"{source}: no spare cell")
moved = f"{match.group(1)}{int(match.group(3)) + step} {match.group(4)}{match.group(5)}"
text = text[:match.start()] + moved + text[match.end():]
open(target, "w").write(text)
print(f"moved {match.group(2)} by {step} DEF units to x = {int(match.group(3)) + step}")
