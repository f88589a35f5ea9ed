#!/usr/bin/env python3
"""Holds a floorplanned or placed database and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import (ROOT, SIDES, Box, CheckError, Report, channels, layer_level,  # noqa: E402
                    pin_side, read_layout, read_settings, side_coordinate)

UTILIZATION = (55.0, 57.0)
CHAIN_LIMIT = 1000
CHANNEL_LIMIT = 10.0
TOP_LAYER = {"nrm_lane": "M5", "nrm_search": "M5", "nrm_top": "M7"}
PIN_EDGE = {"nrm_lane": ("south", "bottom"), "nrm_search": ("north", "top")}
# The fakeram pins sit on the macro's edge, so the logic they face needs this much open core.
FACING_DEPTH = 2.0
# Cells keep this far from a macro's open sides, as the taps already do.
KEEPOUT = 1.0
GRID = 0.001
LEGAL_STAGE = True


def edge_of(shape, die):
    box = shape["box"]
    if abs(box.x0 - die.x0) < GRID:
        return "west"
    if abs(box.x1 - die.x1) < GRID:
        return "east"
    if abs(box.y0 - die.y0) < GRID:
        return "south"
    if abs(box.y1 - die.y1) < GRID:
        return "north"
    return None


def settings_items(report, level, settings_path, flow_dir):
    settings = read_settings(settings_path)
    # Defaults of the back-end stages stand in mk/backend.mk as NAME ?= VALUE
    backend = ROOT / "mk" / "backend.mk"
    if backend.exists():
        for line in backend.read_text().splitlines():
            match = re.match(r"\s*(\w+)\s*\?=\s*(\S+)", line)
            if match:
                settings.setdefault(match.group(1), match.group(2))

    if level != "nrm_top":
        value = settings.get("CORE_UTILIZATION")
        if value is None:
            report.item(False, f"{settings_path}: CORE_UTILIZATION is not set")
        else:
            percent = 100 * float(value)
            report.item(UTILIZATION[0] <= percent <= UTILIZATION[1],
                        f"{settings_path}: CORE_UTILIZATION {percent:.1f}% "
                        f"(target {UTILIZATION[0]} to {UTILIZATION[1]}%)")
        side, word = PIN_EDGE[level]
        value = settings.get("PIN_EDGE")
        report.item(value == word, f"{settings_path}: PIN_EDGE {value} (target {word}, the {side} edge)")
    else:
        value = settings.get("CHANNEL_WIDTH")
        ok = value is not None and 0 < float(value) <= CHANNEL_LIMIT
        report.item(ok, f"{settings_path}: CHANNEL_WIDTH {value} um (target at most {CHANNEL_LIMIT} um)")

    # Signal routing layers, set in the level's settings or by set_routing_layers in a flow script
    limit = TOP_LAYER[level]
    found = []
    for name, value in settings.items():
        if re.search(r"ROUTING_LAYER|SIGNAL_LAYERS", name):
            found.append((f"{settings_path}: {name}", value))
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        for line in script.read_text().splitlines():
            match = re.search(r"set_routing_layers.*-signal\s+(\S+)", line)
            if match:
                value = match.group(1)
                variable = re.fullmatch(r"\$(?:::env\()?(\w+)\)?", value)
                if variable:
                    value = settings.get(variable.group(1), value)
                found.append((f"{script.name}: set_routing_layers -signal", value))
    if not found:
        report.item(False, f"signal routing layers: no setting found in {settings_path} or "
                           f"set_routing_layers in {flow_dir} (target at most {limit})")
    for where, value in found:
        top = re.findall(r"M(\d+)", value)
        ok = bool(top) and max(int(level) for level in top) <= layer_level(limit)
        report.item(ok, f"{where} {value} (target at most {limit})")


def utilization_items(report, layout, stage):
    # The 56% target is the floorplan's. Placement adds repair buffers, so later stages are only shown.
    figure = layout.utilization()
    if stage != "floorplan":
        print(f"note: utilization {figure:.2f}% at {stage}; the target is judged on the floorplan")
        return
    report.item(UTILIZATION[0] <= figure <= UTILIZATION[1],
                f"utilization {figure:.2f}% of {layout.core.width:.2f} x {layout.core.height:.2f} um "
                f"core (target {UTILIZATION[0]} to {UTILIZATION[1]}%)")


def keepout_item(report, layout, macro, label, cells, open_sides):
    box = macro["box"]
    halo = macro.get("halo")
    missing = []
    crowded = 0
    for side in open_sides:
        band = box.strip(side, KEEPOUT)
        halo_width = 0.0
        if halo is not None:
            halo_width = {"west": halo.x0, "south": halo.y0, "east": halo.x1, "north": halo.y1}[side]
        inner = Box(band.x0 + GRID, band.y0 + GRID, band.x1 - GRID, band.y1 - GRID)
        if halo_width < KEEPOUT - GRID and not any(inner.inside(blockage) for blockage in layout.blockages):
            missing.append(side)
        crowded += sum(1 for cell in cells if cell["box"].overlaps(inner))
    detail = []
    if missing:
        detail.append(f"no halo or blockage of {KEEPOUT} um on its {', '.join(missing)} side")
    # Global placement is not legal yet, so cells inside a keep-out count only once legalized.
    if crowded and LEGAL_STAGE:
        detail.append(f"{crowded} cells within {KEEPOUT} um")
    report.item(not detail, f"{label}: keep-out " + ("; ".join(detail) if detail else
                                                     f"of {KEEPOUT} um on {', '.join(open_sides) or 'no'} open sides"))


def macro_items(report, layout, top):
    macros = layout.macros()
    if not macros:
        report.item(False, "no macros in the database")
        return
    core = layout.core
    boxes = {macro["name"]: macro["box"] for macro in macros}

    def abutters(name, side):
        box = boxes[name]
        opposite = {"west": "east", "east": "west", "south": "north", "north": "south"}[side]
        found = []
        for other, other_box in boxes.items():
            if other == name:
                continue
            touching = abs(side_coordinate(box, side) - side_coordinate(other_box, opposite)) < GRID
            if side in ("west", "east"):
                span = min(box.y1, other_box.y1) - max(box.y0, other_box.y0)
            else:
                span = min(box.x1, other_box.x1) - max(box.x0, other_box.x0)
            if touching and span > 0:
                found.append(other)
        return found

    def core_sides(box):
        return [side for side in SIDES
                if abs(side_coordinate(box, side) - side_coordinate(core, side)) < GRID]

    # Flush: on a core edge, or abutting a macro that is, so clusters stand against an edge
    anchored = {name for name, box in boxes.items() if core_sides(box)}
    changed = True
    while changed:
        changed = False
        for name in boxes:
            if name not in anchored and any(other in anchored for side in SIDES
                                            for other in abutters(name, side)):
                anchored.add(name)
                changed = True

    cells = [inst for inst in layout.insts if inst["type"] != "BLOCK" and layout.is_placed(inst)]
    for macro in sorted(macros, key=lambda inst: inst["name"]):
        name = macro["name"]
        box = macro["box"]
        label = f"macro {name} ({macro['master']}, {macro['orient']})"

        if not layout.is_placed(macro) or not box.inside(core):
            report.item(False, f"{label}: not placed inside the core")
            continue

        edges = core_sides(box)
        if top:
            overlapping = [other for other, other_box in boxes.items() if other != name and other_box.overlaps(box)]
            report.item(not overlapping, f"{label}: inside the core" + (
                f", overlaps {overlapping[0]}" if overlapping else ", clear of the other partitions"))
        elif edges:
            report.item(True, f"{label}: flush with the core's {' and '.join(edges)} edge")
        else:
            report.item(name in anchored,
                        f"{label}: " + ("abuts a macro that is flush with a core edge" if name in anchored
                                        else "neither on a core edge nor abutting a macro that is"))

        # Keep-out on every side that faces open core, for the SRAMs of a partition
        if not top:
            keepout_item(report, layout, macro, label, cells,
                         [side for side in SIDES if side not in edges and not abutters(name, side)])

        # Orientation: the pin side must face open core, where the logic is
        side = pin_side(macro)
        if side is None:
            report.item(False, f"{label}: no signal pins found")
            continue
        front = box.strip(side, FACING_DEPTH)
        blocked_by = [other for other, other_box in boxes.items() if other != name and other_box.overlaps(front)]
        ok = front.inside(core) and not blocked_by
        facing = "the core edge" if not front.inside(core) else (blocked_by[0] if blocked_by else "the logic")
        report.item(ok, f"{label}: pins on its {side} side face {facing}")


def pin_items(report, layout, level):
    die = layout.die
    placed = Counter()
    misplaced = defaultdict(list)
    top_ports = [port for port in layout.ports if port["use"] == "SIGNAL"]
    if not top_ports:
        report.item(False, "no signal ports in the database")
        return

    def expected(name):
        if level != "nrm_top":
            return PIN_EDGE[level][0], None
        if name.startswith("s_axis_"):
            return "west", None
        if name.startswith("m_axis_"):
            return "east", None
        if re.match(r"(clk|ring_clk|rst_n|ring_rst_n|ring_in_|ring_out_)", name):
            return "south", (die.x0 + die.width / 3, die.x1 - die.width / 3)
        return None, None

    groups = defaultdict(list)
    for port in top_ports:
        name = port["name"]
        side, window = expected(name)
        group = re.sub(r"\[\d+\]$", "", name)
        groups[group].append(port)
        if not port["shapes"]:
            misplaced[group].append(f"{name} unplaced")
            continue
        edge = edge_of(port["shapes"][0], die)
        if side is None:
            if edge is None:
                misplaced[group].append(f"{name} off the die edge")
            continue
        if edge != side:
            misplaced[group].append(f"{name} on the {edge} edge")
            continue
        if window:
            box = port["shapes"][0]["box"]
            centre = (box.x0 + box.x1) / 2
            if not window[0] <= centre <= window[1]:
                misplaced[group].append(f"{name} at x {centre:.2f} um, outside the middle third")
                continue
        placed[group] += 1

    for group in sorted(groups):
        side, window = expected(groups[group][0]["name"])
        where = f"on the {side} edge" if side else "on a die edge"
        if window:
            where += f" within x {window[0]:.1f} to {window[1]:.1f} um"
        faults = misplaced[group]
        text = f"pins {group} ({len(groups[group])}) {where}"
        if faults:
            text += f": {len(faults)} misplaced, first {faults[0]}"
        report.item(not faults, text)


def layer_items(report, layout, level, stage):
    limit = TOP_LAYER[level]
    name = layout.max_routing_layer
    if stage != "routed":
        print(f"note: the database at {stage} carries no routing layers yet, so only the settings are judged")
    else:
        report.item(layer_level(name) <= layer_level(limit),
                    f"database maximum routing layer {name or 'not set'} (target at most {limit})")
    layers = Counter(shape["layer"] for port in layout.ports if port["use"] == "SIGNAL"
                     for shape in port["shapes"])
    above = {layer: count for layer, count in layers.items() if layer_level(layer) > layer_level(limit)}
    report.item(not above, f"signal pin layers {', '.join(sorted(layers)) or 'none'} "
                           f"(target at most {limit})")


def is_first_stage(name):
    return re.search(r"(^|\.)meta(\\?\[\d+\\?\])?\$", name) is not None


def scan_items(report, layout):
    flops = [inst for inst in layout.insts if "si" in inst]
    if not flops:
        report.item(False, "no scan flops in the database")
        return
    ports = {port["name"]: port for port in layout.ports}
    indexes = sorted(int(match.group(1)) for name in ports
                     if (match := re.fullmatch(r"scan_in\[(\d+)\]", name)) and f"scan_out[{match.group(1)}]" in ports)

    unclocked = [flop["name"] for flop in flops if not flop["clock"]]
    report.item(not unclocked, f"scan flops: {len(flops)}, " + (
        f"{len(unclocked)} without a clock port, first {unclocked[0]}" if unclocked else "each traced to a clock port"))

    by_input = defaultdict(list)
    for flop in flops:
        if flop["si"] is not None:
            by_input[flop["si"]].append(flop)

    # Before stitching, judge the plan: enough scan ports for one domain and the limit per chain
    if not by_input:
        domains = Counter(flop["clock"] for flop in flops)
        needed = sum(math.ceil(count / CHAIN_LIMIT) for count in domains.values())
        summary = ", ".join(f"{clock} {count}" for clock, count in domains.most_common())
        report.item(needed <= len(indexes),
                    f"scan plan before stitching: {summary} flops need {needed} chains of at most "
                    f"{CHAIN_LIMIT}, {len(indexes)} scan port pairs")
        return

    chained = set()
    for index in indexes:
        start_nets = {ports[f"scan_in[{index}]"]["net"]}
        end_nets = {ports[f"scan_out[{index}]"]["net"]}
        heads = [flop for net in start_nets for flop in by_input.get(net, [])]
        if not heads:
            continue
        label = f"chain {index}"
        if len(heads) > 1:
            report.item(False, f"{label}: scan_in[{index}] drives {len(heads)} scan inputs")
            continue
        order = [heads[0]]
        fault = None
        while True:
            current = order[-1]
            chained.add(current["name"])
            followers = by_input.get(current["so"], []) if current["so"] else []
            if current["so"] in end_nets or not followers:
                break
            if len(followers) > 1:
                fault = f"{current['name']} drives {len(followers)} scan inputs"
                break
            if followers[0]["name"] in chained:
                fault = f"loops back at {followers[0]['name']}"
                break
            order.append(followers[0])
        last = order[-1]
        clocks = Counter(flop["clock"] for flop in order)
        problems = [fault] if fault else []
        if last["so"] not in end_nets:
            problems.append(f"ends at {last['name']} without reaching scan_out[{index}]")
        if len(order) > CHAIN_LIMIT:
            problems.append(f"{len(order)} flops, over {CHAIN_LIMIT}")
        if len(clocks) > 1:
            problems.append(f"mixes clocks {', '.join(sorted(clocks))}")
        if is_first_stage(last["name"]):
            problems.append(f"ends on synchronizer first stage {last['name']}")
        text = f"{label}: {', '.join(sorted(clocks))}, {len(order)} flops, ends on {last['name']}"
        report.item(not problems, text + ("; " + "; ".join(problems) if problems else ""))

    loose = [flop["name"] for flop in flops if flop["name"] not in chained]
    report.item(not loose, "every scan flop is on a chain" if not loose else
                f"{len(loose)} scan flops on no chain, first {loose[0]}")


def channel_items(report, layout):
    partitions = {inst["name"]: inst["box"] for inst in layout.macros()}
    found = channels(partitions)
    if not found:
        report.item(False, "no channels found between partitions")
    for first, second, direction, gap in found:
        report.item(0 <= gap <= CHANNEL_LIMIT,
                    f"{direction} channel {first} to {second}: {gap:.2f} um (target at most {CHANNEL_LIMIT} um)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="a floorplan or placement database")
    parser.add_argument("--settings", help="the level's settings (default flow/levels/LEVEL.mk)")
    parser.add_argument("--flow", default=str(ROOT / "flow"), help="folder of the flow scripts")
    arguments = parser.parse_args()

    report = Report()
    try:
        layout = read_layout(arguments.odb)
        level = layout.block
        if level not in TOP_LAYER:
            raise CheckError(f"{arguments.odb}: unknown level {level}")
        name = Path(arguments.odb).name
        stage = {"2_": "floorplan", "3_": "floorplan", "4_": "global placement", "6_": "routed"}.get(name[:2], "placement")
        global LEGAL_STAGE
        LEGAL_STAGE = stage != "global placement"
        print(f"{level}: {arguments.odb} ({stage})")
        settings = arguments.settings or str(ROOT / "flow" / "levels" / f"{level}.mk")
        settings_items(report, level, settings, arguments.flow)
        layer_items(report, layout, level, stage)
        pin_items(report, layout, level)
        macro_items(report, layout, level == "nrm_top")
        if level == "nrm_top":
            channel_items(report, layout)
        else:
            utilization_items(report, layout, stage)
            scan_items(report, layout)
    except (CheckError, OSError, ValueError, KeyError) as error:
        report.item(False, f"cannot check: {error}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
