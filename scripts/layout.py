"""Layout facts from an OpenROAD database, shared by the project's own checks."""

import json
import math
import os
import re
import subprocess
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
READER = ROOT / "scripts" / "read_layout.tcl"
PARTITION_MASTERS = ("nrm_lane", "nrm_search")
PHYSICAL_TYPES = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL")


class CheckError(Exception):
    """Something a check needs could not be read."""


def read_layout(odb, timeout=600):
    """Runs the Tcl reader on one database and returns its facts, with sizes in um."""
    if not Path(odb).is_file():
        raise CheckError(f"{odb}: no such database")
    with tempfile.TemporaryDirectory() as scratch:
        target = Path(scratch) / "layout.json"
        environment = dict(os.environ, LAYOUT_ODB=str(odb), LAYOUT_JSON=str(target))
        try:
            result = subprocess.run(
                ["openroad", "-no_init", "-no_splash", "-exit", str(READER)],
                env=environment, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
        except FileNotFoundError:
            raise CheckError("openroad is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"reading {odb} timed out after {timeout} s")
        errors = [line for line in result.stdout.splitlines() if line.startswith(("Error", "[ERROR"))]
        if result.returncode != 0 or errors or not target.is_file():
            detail = (errors or result.stderr.splitlines() or ["no output"])[-1]
            raise CheckError(f"reading {odb} failed: {detail}")
        try:
            facts = json.loads(target.read_text())
        except json.JSONDecodeError as error:
            raise CheckError(f"reading {odb}: bad reader output ({error})")
    return Layout(facts)


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    @property
    def width(self):
        return self.x1 - self.x0

    @property
    def height(self):
        return self.y1 - self.y0

    @property
    def area(self):
        return self.width * self.height

    def overlaps(self, other):
        return (self.x0 < other.x1 and other.x0 < self.x1 and
                self.y0 < other.y1 and other.y0 < self.y1)

    def inside(self, other, tolerance=1e-3):
        return (self.x0 >= other.x0 - tolerance and self.y0 >= other.y0 - tolerance and
                self.x1 <= other.x1 + tolerance and self.y1 <= other.y1 + tolerance)

    def strip(self, side, depth):
        """The band of the given depth just outside one side."""
        return {
            "west": Box(self.x0 - depth, self.y0, self.x0, self.y1),
            "east": Box(self.x1, self.y0, self.x1 + depth, self.y1),
            "south": Box(self.x0, self.y0 - depth, self.x1, self.y0),
            "north": Box(self.x0, self.y1, self.x1, self.y1 + depth),
        }[side]

    def __repr__(self):
        return f"({self.x0:.2f}, {self.y0:.2f}) to ({self.x1:.2f}, {self.y1:.2f})"


SIDES = ("west", "east", "south", "north")


def side_coordinate(box, side):
    return {"west": box.x0, "east": box.x1, "south": box.y0, "north": box.y1}[side]


class Layout:
    def __init__(self, facts):
        scale = float(facts["dbu"])

        def box(values):
            return Box(*(value / scale for value in values))

        self.block = facts["block"]
        self.die = box(facts["die"])
        self.core = box(facts["core"])
        self.max_routing_layer = facts["max_routing_layer"]
        self.blockages = [box(values) for values in facts["blockages"]]
        self.insts = []
        for inst in facts["insts"]:
            inst["box"] = box(inst["box"])
            if "halo" in inst:
                inst["halo"] = box(inst["halo"])
            if "pins" in inst:
                inst["pins"] = [box(values) for values in inst["pins"]]
            self.insts.append(inst)
        self.ports = facts["ports"]
        for port in self.ports:
            for shape in port["shapes"]:
                shape["box"] = box(shape["box"])

    @property
    def is_top(self):
        return any(inst["master"] in PARTITION_MASTERS for inst in self.insts)

    def macros(self):
        return [inst for inst in self.insts if inst["type"] == "BLOCK"]

    def cells(self):
        """Standard cells with a function, without taps and other physical cells."""
        return [inst for inst in self.insts
                if inst["type"] != "BLOCK" and inst["type"] not in PHYSICAL_TYPES]

    def utilization(self):
        """Cells, taps and macros over the core, in percent. Fill is left out."""
        return 100.0 * sum(inst["box"].area for inst in self.insts
                           if inst["type"] != "CORE_SPACER") / self.core.area

    def is_placed(self, inst):
        return inst["status"] in ("PLACED", "FIRM", "LOCKED", "COVER")


def pin_side(inst):
    """The side of a macro that holds most of its signal pins."""
    box = inst["box"]
    counts = dict.fromkeys(SIDES, 0)
    for pin in inst["pins"]:
        centre_x = (pin.x0 + pin.x1) / 2
        centre_y = (pin.y0 + pin.y1) / 2
        distances = {"west": centre_x - box.x0, "east": box.x1 - centre_x,
                     "south": centre_y - box.y0, "north": box.y1 - centre_y}
        counts[min(distances, key=distances.get)] += 1
    if not any(counts.values()):
        return None
    return max(counts, key=counts.get)


def channels(boxes):
    """Gaps between facing partitions: (name, name, direction, width) for each neighbour pair."""
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            overlap_y = min(a.y1, b.y1) - max(a.y0, b.y0)
            overlap_x = min(a.x1, b.x1) - max(a.x0, b.x0)
            if overlap_y > 0 and overlap_x <= 0:
                low, high = (a, b) if a.x0 < b.x0 else (b, a)
                gap, direction = high.x0 - low.x1, "vertical"
                between = Box(low.x1, max(a.y0, b.y0), high.x0, min(a.y1, b.y1))
            elif overlap_x > 0 and overlap_y <= 0:
                low, high = (a, b) if a.y0 < b.y0 else (b, a)
                gap, direction = high.y0 - low.y1, "horizontal"
                between = Box(max(a.x0, b.x0), low.y1, min(a.x1, b.x1), high.y0)
            else:
                continue
            blocked = any(boxes[name].overlaps(between) for name in names if name not in (first, second))
            if not blocked:
                found.append((first, second, direction, gap))
    return found


def read_settings(path):
    """Assignments of a make fragment, NAME := value."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no such settings file")
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Report:
    """One line per item, and the closing count."""

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else math.inf
