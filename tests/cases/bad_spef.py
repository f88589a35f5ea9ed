#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every capacitance scaled, as a bad input for flat timing."""

import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
scaled = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("*D_NET"):
            fields = line.split()
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:g}\n"
            scaled += 1
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            line = " ".join(fields) + "\n"
        writer.write(line)
if scaled == 0:
    sys.exit(f"{source}: no *D_NET section found")
print(f"{target}: {scaled} nets with capacitance times {factor:g}")
