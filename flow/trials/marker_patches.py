#!/usr/bin/env python3
"""Names the router patch beside each metal-spacing marker of sign-off's routing check.

Reads the check's violations.txt and the DEF of the nets that it routed (nets.def, both in
build/signoff/LEVEL/routing/) and, for each "Metal Spacing" marker between a signal net and an
H-tree net, prints the signal net's patches (RECT in the DEF's routing) on the marker's layer
within 0.15 um of it, or "none". A trace, not a check.

usage: marker_patches.py VIOLATIONS NETS_DEF
"""
import re
import sys


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main(violations, nets_def):
    markers = []
    with open(violations) as handle:
        for line in handle:
            found = re.search(r"Metal Spacing/(M\d): (\S+) and (\S+) at ([0-9.]+) ([0-9.]+) um", line)
            if not found:
                continue
            layer, first, second, x, y = found.groups()
            signal = second if first.startswith("htree") else first
            markers.append((layer, escaped(signal), float(x) * 1000, float(y) * 1000, line.strip()))
    if not markers:
        sys.exit(f"{violations}: no metal-spacing marker")
    wanted = {marker[1] for marker in markers}
    patches = {}
    net = None
    with open(nets_def) as handle:
        for line in handle:
            if line.startswith("- "):
                net = line.split()[1]
                if net not in wanted:
                    net = None
            if net is None:
                continue
            for found in re.finditer(r"(M\d) \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line):
                layer, x, y, x0, y0, x1, y1 = found.groups()
                x, y = int(x), int(y)
                patches.setdefault(net, []).append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
            if line.rstrip().endswith(";"):
                net = None
    for layer, signal, x, y, line in markers:
        near = [patch for patch in patches.get(signal, []) if patch[0] == layer
                and patch[1] - 150 <= x <= patch[3] + 150 and patch[2] - 150 <= y <= patch[4] + 150]
        shown = ", ".join(f"{p[0]} ({p[1] / 1000:.3f}, {p[2] / 1000:.3f}) to ({p[3] / 1000:.3f}, {p[4] / 1000:.3f})"
                          for p in near) or "none"
        print(f"{line}: patch {shown}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
