#!/usr/bin/env python3
"""Summarise a Yosys cell report into counts and areas by kind and Vt."""

import re
import sys

report, level = sys.argv[1], sys.argv[2]

rows = []
for line in open(report):
    match = re.match(r"\s+(\d+)\s+(\d[\d.eE+-]*)\s+(\w+)$", line)
    if match and match[3] not in ("cells", "wires"):
        rows.append((int(match[1]), float(match[2]), match[3]))


def total(select):
    chosen = [row for row in rows if select(row[2])]
    return sum(row[0] for row in chosen), sum(row[1] for row in chosen)


def is_macro(name):
    return not name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))


def is_flop(name):
    return name.startswith(("DFF", "SDF"))


macros = total(is_macro)
flops = total(lambda name: not is_macro(name) and is_flop(name))
others = total(lambda name: not is_macro(name) and not is_flop(name))
cells = (flops[0] + others[0], flops[1] + others[1])

print(f"# {level} synthesis sizes, written by flow/synth_stats.py")
print(f"{'kind':<16}{'count':>8}{'area_um2':>12}")
print(f"{'flops':<16}{flops[0]:>8}{flops[1]:>12.1f}")
print(f"{'other cells':<16}{others[0]:>8}{others[1]:>12.1f}")
print(f"{'all cells':<16}{cells[0]:>8}{cells[1]:>12.1f}")
print(f"{'macros':<16}{macros[0]:>8}{macros[1]:>12.1f}")
print()
print(f"{'vt':<16}{'count':>8}{'share_pct':>12}")
for vt, suffix in (("LVT", "_L"), ("RVT", "_R"), ("SLVT", "_SL")):
    count = total(lambda name: name.endswith("_ASAP7_75t" + suffix))[0]
    print(f"{vt:<16}{count:>8}{100.0 * count / max(cells[0], 1):>12.1f}")
print()
for count, area, name in sorted(rows, key=lambda row: row[2]):
    if is_macro(name):
        print(f"macro {name} {count}")
