#!/usr/bin/env python3
"""Copy a netlist with one scan link broken, for the self-test of the shift simulation."""

import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()

# The first scan flop fed by another flop: its scan input (SI) or its enable (SE) is tied low.
for match in re.finditer(r"SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", text, re.S):
    connections = match.group(2)
    if "SI(scan_in" in connections.replace(" ", ""):
        continue
    broken = re.sub(r"\.%s\((\\\S+ |[^()\s]+)\)" % pin, f".{pin}(1'b0)", connections, count=1)
    if broken == connections:
        sys.exit(f"break_link: no {pin} connection on {match.group(1)}")
    print(f"break_link: {pin} of {match.group(1)} tied low")
    text = text[:match.start(2)] + broken + text[match.end(2):]
    break
else:
    sys.exit("break_link: no scan flop found")
open(target, "w").write(text)
