#!/usr/bin/env python3
"""Hold-buffer share, SLVT share, partition utilization and channel widths of placed or routed databases."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import CheckError, Report, channels, read_layout  # noqa: E402

HOLD_SHARE = 10.0
SLVT_SHARE = 35.0
UTILIZATION = (55.0, 57.0)
CHANNEL_LIMIT = 10.0
TOP = "nrm_top"

# Hold repair names its buffers holdN.
HOLD_NAME = re.compile(r"hold\d*$")
SLVT_MASTER = re.compile(r"_SL$")


def figures(layout):
    cells = [inst for inst in layout.cells() if layout.is_placed(inst)]
    if not cells:
        raise CheckError(f"{layout.block}: no placed cells")
    area = sum(cell["box"].area for cell in cells)
    hold = [cell for cell in cells if HOLD_NAME.match(cell["name"])]
    return {
        "cells": len(cells),
        "area": area,
        "hold_area": sum(cell["box"].area for cell in hold),
        "hold_count": len(hold),
        "slvt": sum(1 for cell in cells if SLVT_MASTER.search(cell["master"])),
    }


def share_items(report, label, totals):
    hold = 100.0 * totals["hold_area"] / totals["area"]
    report.item(hold < HOLD_SHARE,
                f"{label}: hold buffers {totals['hold_count']}, {totals['hold_area']:.1f} of "
                f"{totals['area']:.1f} um2 cell area, {hold:.2f}% (target under {HOLD_SHARE}%)")
    slvt = 100.0 * totals["slvt"] / totals["cells"]
    report.item(slvt <= SLVT_SHARE,
                f"{label}: SLVT cells {totals['slvt']} of {totals['cells']}, {slvt:.2f}% "
                f"(target at most {SLVT_SHARE}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="+", help="placed or routed databases, one for each level")
    arguments = parser.parse_args()

    report = Report()
    levels = {}
    for odb in arguments.odb:
        try:
            layout = read_layout(odb)
            level = layout.block
            print(f"{level}: {odb}")
            totals = figures(layout)
            levels[level] = (layout, totals)
            share_items(report, level, totals)
            if level == TOP:
                partitions = {inst["name"]: inst["box"] for inst in layout.macros()}
                found = channels(partitions)
                report.item(bool(found), f"{level}: {len(found)} channels between {len(partitions)} partitions")
                for first, second, direction, gap in found:
                    report.item(0 <= gap <= CHANNEL_LIMIT,
                                f"{level}: {direction} channel {first} to {second} {gap:.2f} um "
                                f"(target at most {CHANNEL_LIMIT} um)")
            else:
                figure = layout.utilization()
                report.item(UTILIZATION[0] <= figure <= UTILIZATION[1],
                            f"{level}: utilization {figure:.2f}% (target {UTILIZATION[0]} to {UTILIZATION[1]}%)")
        except (CheckError, OSError, ValueError, KeyError) as error:
            report.item(False, f"cannot check {odb}: {error}")

    # The whole design, each partition counted once for every copy that the top holds
    if TOP in levels and len(levels) > 1:
        layout, totals = levels[TOP]
        copies = Counter(inst["master"] for inst in layout.macros())
        whole = dict(totals)
        for master, count in copies.items():
            if master not in levels:
                report.item(False, f"design: no database given for partition {master}")
                continue
            for key, value in levels[master][1].items():
                whole[key] += count * value
        share_items(report, "design", whole)

    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
