#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import json
import os
import re
import sys

from pin_table import expand

# LIMITS
# Utilization is a design value that sets the outline, so we flag a level more than two points away from it
# in either direction, and the figure is always printed.
UTILIZATION_PCT = {"wqe_bank": 52.0, "wqe_fetch": 54.0}
UTILIZATION_BAND_PCT = 2.0
CHANNEL_MAX_UM = 12.0
ASPECT_RANGE = (1.25, 1.35)
SLVT_MAX_PCT = 32.0
SKEW_MAX_PS = 100.0
BENCH_GOALS = [
    ("fetch_bytes_per_cycle", "min", 13.0),
    ("hit_lines_per_cycle", "min", 1.0),
    ("consume_latency_max", "max", 8.0),
]
CONSUME_LATENCY = 7
SLVT_SUFFIX = "_SL"
# Revision B moves the host read pins into the southern quarter of the west edge and adds or moves at most
# 1,500 cells against revision A.
MOVED_PIN_EDGE = "west"
MOVED_PIN_HEIGHT_FRACTION = 0.25
ECO_INSTANCE_LIMIT = 1500
PAUSE_SETUP_MIN_PS = 10.0
PAUSE_MARGIN_LOSS_PS = 5.0
MARGIN_CHECKS = {"ss": "setup", "ff": "hold"}
CLOCK_GATE = re.compile(r"^ICG")

# Half a database unit, for lengths compared in microns
LENGTH_EPSILON = 0.0005


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def target(self, name, value, limit, passed):
        if not passed:
            self.failures += 1
        text = value if isinstance(value, str) else f"{value:.3f}"
        print(f"target: {name} {text} {limit} {'pass' if passed else 'fail'}")

    def missing(self, name, limit, reason):
        self.failures += 1
        print(f"target: {name} missing {limit} fail")
        print(f"error: {reason}")


# LEF
def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error.strerror}")
        kind = name = pin = None
        with stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if kind is None and words[0] == "PROPERTYDEFINITIONS":
                    kind, name = "properties", "PROPERTYDEFINITIONS"
                elif kind is None and words[0] == "MACRO" and len(words) == 2:
                    kind, name = "macro", words[1]
                    masters[name] = {"class": None, "size": None, "outputs": set()}
                elif kind is None and words[0] == "SITE" and len(words) == 2:
                    kind, name = "site", words[1]
                elif kind is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
                elif kind == "macro" and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif kind == "macro" and words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif kind == "macro" and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "macro" and masters[name]["size"] is None:
                        masters[name]["size"] = size
                    elif kind == "site":
                        sites[name] = size
    return sites, masters


def counts_as_placed_area(lef_class):
    return lef_class == "BLOCK" or lef_class.startswith("ENDCAP") or \
        (lef_class.startswith("CORE") and lef_class != "CORE SPACER")


def is_logic_cell(lef_class):
    return lef_class.startswith("CORE") and lef_class not in ("CORE SPACER", "CORE WELLTAP")


# DEF
# Components always; pins and the connections of nets of one use when asked, since the routes of a top make
# the nets section long.
def read_def(path, pins=False, net_use=None):
    design = {"path": path, "units": None, "die": None, "rows": [], "components": [], "pins": {}, "nets": {}}
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error.strerror}")
    sections = {"COMPONENTS": parse_component}
    if pins:
        sections["PINS"] = parse_pin
    if net_use:
        sections["NETS"] = lambda path, words: parse_net(path, words, net_use)
    with stream:
        section = None
        statement = []
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is not None:
                if words[0] == "END" and words[1:2] == [section]:
                    del sections[section]
                    section = None
                    if not sections:
                        break
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    item = sections[section](path, statement)
                    statement = []
                    if item is None:
                        continue
                    if section == "COMPONENTS":
                        design["components"].append(item)
                    else:
                        design[section.lower()][item[0]] = item[1]
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) < 2:
                    raise Unreadable(f"{path}: DIEAREA without two points")
                xs, ys = zip(*points)
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in sections:
                section = words[0]
        else:
            if section is not None:
                raise Unreadable(f"{path}: {section} section has no end")
    if design["units"] is None or design["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    absent = sorted(set(sections) - {"COMPONENTS"})
    if absent:
        raise Unreadable(f"{path}: no {' or '.join(absent)} section")
    return design


# A pin is its shapes in absolute coordinates, each a layer and a box. Power pins are left out.
def parse_pin(path, words):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{path}: unread pin '{' '.join(words[:8])}'")
    if "SPECIAL" in words:
        return None
    shapes = []
    location = None
    orient = None
    for index, word in enumerate(words):
        if word == "LAYER":
            numbers = [words[index + offset] for offset in (3, 4, 7, 8)]
            shapes.append((words[index + 1], *map(int, numbers)))
        elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            location = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
    if not shapes or location is None:
        raise Unreadable(f"{path}: pin {words[1]} has no shape or no placement")
    if orient != "N":
        raise Unreadable(f"{path}: pin {words[1]} is placed in {orient}, not N")
    x, y = location
    return words[1], sorted((layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in shapes)


# A net of the use asked for is the set of its connections, each an instance and a pin, or PIN and a port.
def parse_net(path, words, use):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{path}: unread net '{' '.join(words[:8])}'")
    if not any(words[index] == "USE" and words[index + 1] == use for index in range(len(words) - 1)):
        return None
    connections = set()
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        connections.add((words[index + 1], words[index + 2]))
        index += 4
    return words[1], connections


def parse_component(path, words):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"{path}: unread component '{' '.join(words)}'")
    component = {"name": words[1], "master": words[2], "location": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component["location"] = (int(words[index + 2]), int(words[index + 3]))
            component["orient"] = words[index + 5]
    return component


def microns(design, value):
    return value / design["units"]


def core_area(design, sites):
    if not design["rows"]:
        raise Unreadable(f"{design['path']}: no rows")
    boxes = []
    for words in design["rows"]:
        site = words[2]
        if site not in sites:
            raise Unreadable(f"{design['path']}: row site {site} is in no LEF")
        x, y = int(words[3]), int(words[4])
        across, up, step_x, step_y = 1, 1, 0, 0
        if "DO" in words:
            index = words.index("DO")
            across, up = int(words[index + 1]), int(words[index + 3])
        if "STEP" in words:
            index = words.index("STEP")
            step_x, step_y = int(words[index + 1]), int(words[index + 2])
        width = sites[site][0] * design["units"]
        height = sites[site][1] * design["units"]
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    return microns(design, x1 - x0) * microns(design, y1 - y0)


def master_of(design, masters, component):
    master = masters.get(component["master"])
    if master is None or master["class"] is None or master["size"] is None:
        raise Unreadable(f"{design['path']}: master {component['master']} of {component['name']} is in no LEF")
    return master


def stage_of(path):
    if os.path.basename(os.path.dirname(path)) == "final":
        return "final"
    if os.path.basename(path).startswith("9_place_detail"):
        return "placement"
    return "given"


def named_path(text):
    name, separator, path = text.partition("=")
    if not separator or not name or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=PATH")
    return name, path


def announce(name, path):
    print(f"input: {name} {stage_of(path)} {path}")


# UTILIZATION
def check_utilization(arguments, report):
    sites, masters = read_lefs(arguments.lef)
    for level, path in arguments.level:
        target = UTILIZATION_PCT.get(level)
        limit = f"{target:g}+-{UTILIZATION_BAND_PCT:g}" if target is not None else "none"
        name = f"utilization_pct.{level}"
        if target is None:
            report.missing(name, limit, f"no utilization target for level {level}")
            continue
        try:
            announce(level, path)
            design = read_def(path)
            used = 0.0
            for component in design["components"]:
                master = master_of(design, masters, component)
                if counts_as_placed_area(master["class"]):
                    used += master["size"][0] * master["size"][1]
            utilization = 100.0 * used / core_area(design, sites)
        except Unreadable as error:
            report.missing(name, limit, str(error))
            continue
        report.target(name, utilization, limit, abs(utilization - target) <= UTILIZATION_BAND_PCT)


# CHANNELS
def outline(design, masters, component):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = microns(design, component["location"][0])
    y = microns(design, component["location"][1])
    return (x, y, x + width, y + height)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def blocked(boxes, skip, region):
    x0, y0, x1, y1 = region
    for name, box in boxes.items():
        if name in skip:
            continue
        if overlap(box[0], box[2], x0, x1) > LENGTH_EPSILON and overlap(box[1], box[3], y0, y1) > LENGTH_EPSILON:
            return True
    return False


def check_channels(arguments, report):
    limit = f"<={CHANNEL_MAX_UM:g}"
    announce("top", arguments.top)
    try:
        _, masters = read_lefs(arguments.partition_lef)
        design = read_def(arguments.top)
    except Unreadable as error:
        report.missing("channel_um", limit, str(error))
        return
    boxes = {}
    for component in design["components"]:
        if component["master"] not in masters:
            continue
        if component["location"] is None:
            report.missing(f"channel_um.{component['name']}", limit, f"partition {component['name']} is not placed")
            return
        boxes[component["name"]] = outline(design, masters, component)
    if len(boxes) < 2:
        report.missing("channel_um", limit, f"{arguments.top}: fewer than two partition instances")
        return

    # BETWEEN PARTITIONS
    # A pair faces across a channel where the two outlines overlap along one axis and no third partition
    # stands in the gap. A gap that a third partition fills in part is a region of the top, not a channel.
    names = sorted(boxes)
    channels = 0
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            along_y = overlap(a[1], a[3], b[1], b[3])
            along_x = overlap(a[0], a[2], b[0], b[2])
            if along_x > LENGTH_EPSILON and along_y > LENGTH_EPSILON:
                report.target(f"channel_um.{first}-{second}", -min(along_x, along_y), limit, False)
                print(f"error: partitions {first} and {second} overlap")
                continue
            if along_y > LENGTH_EPSILON:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                region = (left[2], max(a[1], b[1]), right[0], min(a[3], b[3]))
            elif along_x > LENGTH_EPSILON:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                region = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
            else:
                continue
            if blocked(boxes, (first, second), region):
                continue
            width = region[2] - region[0] if along_y > LENGTH_EPSILON else region[3] - region[1]
            channels += 1
            report.target(f"channel_um.{first}-{second}", width, limit, width <= CHANNEL_MAX_UM + LENGTH_EPSILON)
    if channels == 0:
        report.missing("channel_um", limit, f"{arguments.top}: no two partitions face each other")

    # TO THE DIE EDGE
    # A side on the outline of the partition array faces a plain strip to the die edge, held to the channel
    # limit. A side farther in faces a region of top logic, which is printed as a note.
    die = tuple(microns(design, value) for value in design["die"])
    array = (min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
             max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values()))
    for name in names:
        box = boxes[name]
        sides = {
            "west": (box[0] - die[0], box[0] - array[0], (die[0], box[1], box[0], box[3])),
            "east": (die[2] - box[2], array[2] - box[2], (box[2], box[1], die[2], box[3])),
            "south": (box[1] - die[1], box[1] - array[1], (box[0], die[1], box[2], box[1])),
            "north": (die[3] - box[3], array[3] - box[3], (box[0], box[3], box[2], die[3])),
        }
        for side, (gap, inset, region) in sides.items():
            if blocked(boxes, (name,), region):
                continue
            if inset > LENGTH_EPSILON:
                print(f"note: {name} faces the {side} die edge across {gap:.3f} um of top logic region")
                continue
            report.target(f"edge_um.{name}.{side}", gap, limit, 0 <= gap <= CHANNEL_MAX_UM + LENGTH_EPSILON)


# ASPECT
def check_aspect(arguments, report):
    limit = f"{ASPECT_RANGE[0]:g}..{ASPECT_RANGE[1]:g}"
    name = "aspect.outline"
    try:
        announce("top", arguments.top)
        design = read_def(arguments.top)
    except Unreadable as error:
        report.missing(name, limit, str(error))
        return
    x0, y0, x1, y1 = design["die"]
    if x1 <= x0 or y1 <= y0:
        report.missing(name, limit, f"{arguments.top}: empty die area")
        return
    aspect = (y1 - y0) / (x1 - x0)
    print(f"note: die {microns(design, x1 - x0):.3f} x {microns(design, y1 - y0):.3f} um")
    report.target(name, aspect, limit, ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1])


# SLVT SHARE
def check_slvt(arguments, report):
    limit = f"<={SLVT_MAX_PCT:g}"
    try:
        _, masters = read_lefs(arguments.lef)
    except Unreadable as error:
        report.missing("slvt_pct", limit, str(error))
        return
    levels = dict(arguments.level)
    top_name, _ = arguments.top
    counts = {}
    copies = {}
    for level, path in [arguments.top] + arguments.level:
        try:
            announce(level, path)
            design = read_def(path)
            cells = slvt = 0
            for component in design["components"]:
                if component["master"] in levels:
                    copies[component["master"]] = copies.get(component["master"], 0) + 1
                    continue
                master = master_of(design, masters, component)
                if is_logic_cell(master["class"]):
                    cells += 1
                    slvt += component["master"].endswith(SLVT_SUFFIX)
        except Unreadable as error:
            report.missing(f"slvt_pct.{level}", limit, str(error))
            continue
        if cells == 0:
            report.missing(f"slvt_pct.{level}", limit, f"{path}: no standard cells")
            continue
        counts[level] = (cells, slvt)
        print(f"note: {level} has {slvt} SLVT of {cells} standard cells")
        report.target(f"slvt_pct.{level}", 100.0 * slvt / cells, limit, 100.0 * slvt <= SLVT_MAX_PCT * cells)

    # HIERARCHY
    # Each partition counts once for every copy that the top places.
    name = "slvt_pct.hierarchy"
    if len(counts) != len(levels) + 1:
        report.missing(name, limit, "a level could not be read")
        return
    absent = sorted(level for level in levels if copies.get(level, 0) == 0)
    if absent:
        report.missing(name, limit, f"the top places no copy of {', '.join(absent)}")
        return
    cells = counts[top_name][0] + sum(copies[level] * counts[level][0] for level in levels)
    slvt = counts[top_name][1] + sum(copies[level] * counts[level][1] for level in levels)
    print("note: hierarchy is the top and " + ", ".join(f"{copies[level]} x {level}" for level in sorted(levels)) +
          f", {slvt} SLVT of {cells} standard cells")
    report.target(name, 100.0 * slvt / cells, limit, 100.0 * slvt <= SLVT_MAX_PCT * cells)


# BENCH FIGURES
# The sign-off report gives each figure's best and worst over the bench's runs; the worst is judged. Without
# a report, the FIGURE lines of the runs' logs give the same.
def bench_figures(run):
    path = os.path.join(run, "report.json")
    if os.path.exists(path):
        announce("bench", path)
        try:
            with open(path) as stream:
                figures = json.load(stream).get("figures", {})
        except (OSError, ValueError) as error:
            raise Unreadable(f"cannot read {path}: {error}")
        if not isinstance(figures, dict):
            raise Unreadable(f"{path}: figures is not a table")
        found = {}
        for key, value in figures.items():
            match = re.fullmatch(r"bench_(min_|max_)?(\w+)", key)
            if match and isinstance(value, (int, float)):
                found.setdefault(match.group(2), {})[match.group(1) or "value"] = float(value)
        bests = {}
        for figure, values in found.items():
            low = values.get("min_", values.get("value"))
            high = values.get("max_", values.get("value"))
            bests[figure] = (low, high)
        if bests:
            return bests
        print(f"note: {path} holds no bench figures")
    logs = sorted(glob.glob(os.path.join(run, "bench", "run.*.log")))
    if not logs:
        raise Unreadable(f"no report.json with bench figures and no bench logs in {run}")
    values = {}
    for log in logs:
        announce("bench", log)
        with open(log, errors="replace") as stream:
            for line in stream:
                if not line.startswith("FIGURE "):
                    continue
                words = line.split()
                try:
                    values.setdefault(words[1], []).append(float(words[2]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{log}: unread line '{line.strip()}'")
    return {figure: (min(numbers), max(numbers)) for figure, numbers in values.items()}


def check_bench(arguments, report):
    try:
        figures = bench_figures(arguments.run)
    except Unreadable as error:
        report.missing("bench", "goals", str(error))
        return
    for figure, sense, bound in BENCH_GOALS:
        name = f"bench.{figure}"
        limit = f">={bound:g}" if sense == "min" else f"<={bound:g}"
        if figure not in figures:
            report.missing(name, limit, f"no figure {figure}")
            continue
        low, high = figures[figure]
        if sense == "min":
            report.target(name, low, limit, low >= bound)
        else:
            report.target(name, high, limit, high <= bound)

    # FIXED LATENCY
    # Every run's longest consume answer must be the fixed latency, neither shorter nor longer.
    name = "bench.consume_latency_fixed"
    limit = f"=={CONSUME_LATENCY}"
    if "consume_latency_max" not in figures:
        report.missing(name, limit, "no figure consume_latency_max")
    else:
        low, high = figures["consume_latency_max"]
        worst = low if abs(low - CONSUME_LATENCY) > abs(high - CONSUME_LATENCY) else high
        report.target(name, worst, limit, low == CONSUME_LATENCY and high == CONSUME_LATENCY)

    name = "bench.one_line_bytes_per_cycle"
    if "one_line_bytes_per_cycle" not in figures:
        report.missing(name, "report", "no figure one_line_bytes_per_cycle")
    else:
        report.target(name, figures["one_line_bytes_per_cycle"][0], "report", True)


# CLOCK SKEW
def check_skew(arguments, report):
    limit = f"<={SKEW_MAX_PS:g}"
    if not arguments.log:
        report.missing("clock_skew_ps", limit, "no flat timing log given")
    for log in arguments.log:
        announce("flat", log)
        try:
            with open(log, errors="replace") as stream:
                lines = [line.split() for line in stream if line.startswith("flat: skew_ps")]
        except OSError as error:
            report.missing("clock_skew_ps", limit, f"cannot read {log}: {error.strerror}")
            continue
        if not lines:
            report.missing("clock_skew_ps", limit, f"no line 'flat: skew_ps MODE CORNER VALUE' in {log}")
        for words in lines:
            try:
                if len(words) != 5:
                    raise ValueError
                skew = float(words[4])
            except ValueError:
                report.missing("clock_skew_ps", limit, f"{log}: unread line '{' '.join(words)}'")
                continue
            report.target(f"clock_skew_ps.{words[2]}.{words[3]}", skew, limit, skew <= SKEW_MAX_PS)


# SETUP MARGIN OF THE PAUSE REVISIONS
# Flat setup slack at SS in every mode of the logs given.
def check_setup(arguments, report):
    limit = f">={PAUSE_SETUP_MIN_PS:g}"
    if not arguments.log:
        report.missing("setup_ps", limit, "no flat timing log given")
    for log in arguments.log:
        announce("flat", log)
        try:
            with open(log, errors="replace") as stream:
                lines = [line.split() for line in stream if line.startswith("flat: setup_wns_ps")]
        except OSError as error:
            report.missing("setup_ps", limit, f"cannot read {log}: {error.strerror}")
            continue
        if not lines:
            report.missing("setup_ps", limit, f"no line 'flat: setup_wns_ps MODE CORNER VALUE' in {log}")
        for words in lines:
            try:
                if len(words) != 5:
                    raise ValueError
                slack = float(words[4])
            except ValueError:
                report.missing("setup_ps", limit, f"{log}: unread line '{' '.join(words)}'")
                continue
            if words[3] == "ss":
                report.target(f"setup_ps.{words[2]}.{words[3]}", slack, limit, slack >= PAUSE_SETUP_MIN_PS)


# INTERFACE MARGINS AGAINST THE BASE
# Each interface's margin in a revision's table against its base revision's, setup at SS and hold at FF
# as the margin note gives them: none may lose more than the limit. Tables are those of the interface
# margins runs, and the corner is the last word of each file's name.
def read_margins(path):
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines or lines[0] != ["interface", "direction", "setup_ps", "hold_ps"]:
        raise Unreadable(f"{path}: no margins table header")
    margins = {}
    for words in lines[1:]:
        if len(words) != 4:
            raise Unreadable(f"{path}: unread line '{' '.join(words)}'")
        margins[(words[0], words[1])] = [None if value == "-" else float(value) for value in words[2:]]
    return margins


def check_margins(arguments, report):
    limit = f"loss<={PAUSE_MARGIN_LOSS_PS:g}"
    if len(arguments.base) != len(arguments.table):
        report.missing("margin_loss_ps", limit, "base and revision tables do not pair up")
        return
    for base_path, path in zip(arguments.base, arguments.table):
        announce("base", base_path)
        announce("revision", path)
        corner = re.sub(r"\.txt$", "", path).rsplit("_", 1)[-1]
        try:
            base, revision = read_margins(base_path), read_margins(path)
        except (OSError, Unreadable) as error:
            report.missing(f"margin_loss_ps.{corner}", limit, str(error))
            continue
        if set(base) != set(revision):
            report.missing(f"margin_loss_ps.{corner}", limit, f"{path} and {base_path} list other interfaces")
            continue
        if corner not in MARGIN_CHECKS:
            report.missing(f"margin_loss_ps.{corner}", limit, f"{path}: no corner ss or ff in its name")
            continue
        for key in sorted(base):
            for check, was, now in zip(("setup", "hold"), base[key], revision[key]):
                if check != MARGIN_CHECKS[corner] or was is None and now is None:
                    continue
                name = f"margin_loss_ps.{corner}.{key[0]}.{key[1]}.{check}"
                if was is None or now is None:
                    report.missing(name, limit, f"{key[0]} {key[1]} {check} in one table only")
                    continue
                loss = round(was - now, 1)
                report.target(name, loss, limit, loss <= PAUSE_MARGIN_LOSS_PS)


# REVISION B PINS
# The moved pins must lie on their edge below the given fraction of the die height, in the order of the pin
# script from the south or west end, and every other pin must keep revision A's shapes exactly.
def script_order(path, names, patterns):
    try:
        with open(path) as stream:
            text = stream.read().replace("\\\n", " ")
    except OSError as error:
        raise Unreadable(f"cannot read pin script {path}: {error.strerror}")
    ordered = []
    for line in text.splitlines():
        match = re.match(r"\s*set_io_pin_constraint .*-pin_names (.*)$", line)
        if match:
            ordered += [name for name in expand(match.group(1), names)
                        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    return ordered


def shapes_text(shapes):
    return ", ".join(f"{layer} ({x0} {y0}) ({x1} {y1})" for layer, x0, y0, x1, y1 in shapes)


def listed(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def check_pins(arguments, report):
    try:
        announce("reference", arguments.reference)
        reference = read_def(arguments.reference, pins=True)
        announce("top", arguments.top)
        design = read_def(arguments.top, pins=True)
    except Unreadable as error:
        report.missing("pins", "-", str(error))
        return
    before, after = reference["pins"], design["pins"]
    moved = sorted(name for name in after if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.moved))
    if not moved:
        report.missing("pins.moved", "-", f"{arguments.top}: no pin matches {' '.join(arguments.moved)}")
        return

    # MOVED PINS
    x0, y0, x1, y1 = design["die"]
    bound = y0 + MOVED_PIN_HEIGHT_FRACTION * (y1 - y0)
    edges = {"west": lambda shape: shape[1] == x0, "east": lambda shape: shape[3] == x1,
             "south": lambda shape: shape[2] == y0, "north": lambda shape: shape[4] == y1}
    off_edge = [name for name in moved if not all(edges[MOVED_PIN_EDGE](shape) for shape in after[name])]
    report.target(f"pins.moved_off_{MOVED_PIN_EDGE}_edge", str(len(off_edge)), "==0", not off_edge)
    if off_edge:
        print(f"error: not on the {MOVED_PIN_EDGE} edge: {listed(off_edge)}")
    highest = max(max(shape[4] for shape in after[name]) for name in moved)
    lowest = min(min(shape[2] for shape in after[name]) for name in moved)
    above = [name for name in moved if max(shape[4] for shape in after[name]) > bound]
    print(f"note: {len(moved)} moved pins from {microns(design, lowest - y0):.3f} to "
          f"{microns(design, highest - y0):.3f} um of a {microns(design, y1 - y0):.3f} um die height")
    report.target("pins.moved_top_um", microns(design, highest - y0), f"<={microns(design, bound - y0):.3f}",
                  highest <= bound and lowest >= y0)
    if above:
        print(f"error: above {MOVED_PIN_HEIGHT_FRACTION:g} of the die height: {listed(above)}")

    # ORDER
    # Pins in the script's order must stand at rising positions along the edge.
    try:
        ordered = script_order(arguments.pins, list(after), arguments.moved)
    except Unreadable as error:
        report.missing("pins.moved_out_of_order", "==0", str(error))
        ordered = None
    if ordered is not None:
        unlisted = sorted(set(moved) - set(ordered))
        if unlisted or len(ordered) != len(set(ordered)):
            report.missing("pins.moved_out_of_order", "==0",
                           f"{arguments.pins} lists the moved pins {len(ordered)} times, misses {listed(unlisted)}")
        else:
            along = 2 if MOVED_PIN_EDGE in ("west", "east") else 1

            def position(name):
                return sum(shape[along] + shape[along + 2] for shape in after[name]) / (2 * len(after[name]))
            swapped = [f"{first}/{second}" for first, second in zip(ordered, ordered[1:])
                       if position(second) <= position(first)]
            report.target("pins.moved_out_of_order", str(len(swapped)), "==0", not swapped)
            if swapped:
                print(f"error: pairs out of the order of {arguments.pins}: {listed(swapped)}")

    # OTHER PINS
    others = set(before) - set(moved)
    changed = sorted(name for name in others if after.get(name) != before[name])
    added = sorted(set(after) - set(before) - set(moved))
    report.target("pins.others_changed", str(len(changed) + len(added)), "==0", not changed and not added)
    for name in changed[:5]:
        print(f"error: pin {name} was {shapes_text(before[name])} in {arguments.reference}, is "
              f"{shapes_text(after[name]) if name in after else 'missing'}")
    if added:
        print(f"error: pins that {arguments.reference} lacks: {listed(added)}")


# REVISION B INSTANCES
# Cells against revision A: added, removed, resized (another master) and moved (another place or
# orientation). Fill cells are left out, since every final fills its rows anew. A clock cell is a clock
# gate or a cell that drives a clock net in either revision, and none may change; no cell may be added or
# moved into a partition, and the partitions must stand where revision A has them.
def check_instances(arguments, report):
    limit = f"<={arguments.limit}"
    try:
        _, masters = read_lefs(arguments.lef)
        announce("reference", arguments.reference)
        reference = read_def(arguments.reference, net_use="CLOCK")
        announce("top", arguments.top)
        design = read_def(arguments.top, net_use="CLOCK")
        revisions = []
        for revision in (reference, design):
            cells = {}
            for component in revision["components"]:
                if master_of(revision, masters, component)["class"] == "CORE SPACER":
                    continue
                cells[component["name"]] = component
            revisions.append(cells)
    except Unreadable as error:
        report.missing("eco.added_and_moved", limit, str(error))
        return
    before, after = revisions

    # A cell that the ECO renames, such as a spare flop that takes a new register's name, is compared
    # under its new name.
    renamed = dict(pair.split("=", 1) for pair in arguments.renamed)
    joined = set(arguments.joined)
    for old, new in renamed.items():
        if old not in before:
            report.missing("eco.added_and_moved", limit, f"{arguments.reference}: no cell {old} to rename")
            return
        before[new] = before.pop(old)
        before[new]["name"] = new
    for name, connections in reference["nets"].items():
        reference["nets"][name] = type(connections)((renamed.get(instance, instance), pin) for instance, pin in connections)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name]["master"] != after[name]["master"])
    moved = sorted(name for name in common if (before[name]["location"], before[name]["orient"]) !=
                   (after[name]["location"], after[name]["orient"]))
    for kind, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
        report.target(f"eco.{kind}", str(len(names)), "report", True)
    report.target("eco.added_and_moved", str(len(added) + len(moved)), limit,
                  len(added) + len(moved) <= arguments.limit)

    # CLOCK NETWORK
    clock_cells = set()
    for revision, cells in ((reference, before), (design, after)):
        for connections in revision["nets"].values():
            for instance, pin in connections:
                if instance in cells and pin in masters[cells[instance]["master"]]["outputs"]:
                    clock_cells.add(instance)
        clock_cells.update(name for name, cell in cells.items() if CLOCK_GATE.match(cell["master"]))
    print(f"note: {len(clock_cells)} clock cells in either revision")
    touched = [f"{name} {kind}" for kind, names in (("added", added), ("moved", moved), ("resized", resized),
                                                    ("removed", removed)) for name in names if name in clock_cells]
    report.target("eco.clock_cells_changed", str(len(touched)), "==0", not touched)
    if touched:
        print(f"error: clock cells changed: {listed(touched)}")
    # A new register that joins an existing leaf is left out of the leaf's connections, and listed.
    nets_before = reference["nets"]
    nets_after = {name: type(connections)((instance, pin) for instance, pin in connections if instance not in joined)
                  for name, connections in design["nets"].items()}
    for name in sorted(joined):
        leaves = sorted(net for net, connections in design["nets"].items() if any(instance == name for instance, _ in connections))
        print(f"note: {name} joins {listed(leaves)}")
    nets = sorted(name for name in set(nets_before) | set(nets_after) if nets_before.get(name) != nets_after.get(name))
    report.target("eco.clock_nets_changed", str(len(nets)), "==0", not nets)
    if nets:
        print(f"error: clock nets with other connections, added or removed: {listed(nets)}")

    # PARTITIONS
    partitions = {}
    for name, cell in after.items():
        if masters[cell["master"]]["class"] == "BLOCK":
            partitions[name] = outline(design, masters, cell)
    blocks_before = sorted(name for name, cell in before.items() if masters[cell["master"]]["class"] == "BLOCK")
    if not blocks_before:
        report.missing("eco.partitions_changed", "==0", f"{arguments.reference}: no partition instance")
    else:
        shifted = [name for name in blocks_before if name not in after or
                   (before[name]["master"], before[name]["location"], before[name]["orient"]) !=
                   (after[name]["master"], after[name]["location"], after[name]["orient"])]
        shifted += sorted(set(partitions) - set(blocks_before))
        report.target("eco.partitions_changed", str(len(shifted)), "==0", not shifted)
        if shifted:
            print(f"error: partitions moved, resized, added or removed: {listed(shifted)}")
    inside = []
    for name in added + moved:
        if name in partitions:
            continue
        box = outline(design, masters, after[name])
        for partition, area in partitions.items():
            if overlap(box[0], box[2], area[0], area[2]) > LENGTH_EPSILON and \
                    overlap(box[1], box[3], area[1], area[3]) > LENGTH_EPSILON:
                inside.append(f"{name} in {partition}")
                break
    report.target("eco.in_partition", str(len(inside)), "==0", not inside)
    if inside:
        print(f"error: cells added or moved over a partition: {listed(inside)}")


def main():
    parser = argparse.ArgumentParser(prog="check_targets.py")
    checks = parser.add_subparsers(dest="check", required=True)

    utilization = checks.add_parser("utilization")
    utilization.add_argument("--lef", nargs="+", required=True)
    utilization.add_argument("--level", type=named_path, action="append", required=True)
    utilization.set_defaults(action=check_utilization)

    channels = checks.add_parser("channels")
    channels.add_argument("--top", required=True)
    channels.add_argument("--partition-lef", nargs="+", required=True)
    channels.set_defaults(action=check_channels)

    aspect = checks.add_parser("aspect")
    aspect.add_argument("--top", required=True)
    aspect.set_defaults(action=check_aspect)

    slvt = checks.add_parser("slvt")
    slvt.add_argument("--lef", nargs="+", required=True)
    slvt.add_argument("--top", type=named_path, required=True)
    slvt.add_argument("--level", type=named_path, action="append", required=True)
    slvt.set_defaults(action=check_slvt)

    bench = checks.add_parser("bench")
    bench.add_argument("--run", required=True)
    bench.set_defaults(action=check_bench)

    skew = checks.add_parser("skew")
    skew.add_argument("--log", nargs="*", default=[])
    skew.set_defaults(action=check_skew)

    setup = checks.add_parser("setup")
    setup.add_argument("--log", nargs="*", default=[])
    setup.set_defaults(action=check_setup)

    margins = checks.add_parser("margins")
    margins.add_argument("--base", nargs="+", required=True)
    margins.add_argument("--table", nargs="+", required=True)
    margins.set_defaults(action=check_margins)

    pins = checks.add_parser("pins")
    pins.add_argument("--reference", required=True)
    pins.add_argument("--top", required=True)
    pins.add_argument("--pins", required=True)
    pins.add_argument("--moved", nargs="+", required=True)
    pins.set_defaults(action=check_pins)

    instances = checks.add_parser("instances")
    instances.add_argument("--lef", nargs="+", required=True)
    instances.add_argument("--reference", required=True)
    instances.add_argument("--top", required=True)
    instances.add_argument("--limit", type=int, default=ECO_INSTANCE_LIMIT)
    instances.add_argument("--renamed", nargs="*", default=[], help="OLD=NEW names of renamed cells")
    instances.add_argument("--joined", nargs="*", default=[], help="new registers that join existing clock nets")
    instances.set_defaults(action=check_instances)

    arguments = parser.parse_args()
    report = Report()
    try:
        arguments.action(arguments, report)
    except Unreadable as error:
        report.missing(arguments.check, "-", str(error))
    except (ValueError, IndexError) as error:
        report.missing(arguments.check, "-", f"unread input: {error}")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
