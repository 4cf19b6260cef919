#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import textwrap

EDGES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}
EDGE_ORDER = ["west", "east", "north", "south"]
ALONG = {"west": "south to north", "east": "south to north", "north": "west to east", "south": "west to east"}


def fail(message):
    sys.exit(f"error: {message}")


def dictionary_key(name):
    # Tcl's lsort -dictionary: digits compare as numbers.
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# DEF
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS")
    if not units or not die or start < 0 or end < 0:
        fail(f"{path} has no units, die area or pins")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (.*?);\s*$", text[start:end], re.M | re.S):
        name, body = match.groups()
        if "+ SPECIAL" in body:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if len(shapes) != 1 or not place:
            fail(f"{path}: pin {name} has {len(shapes)} shapes and {'a' if place else 'no'} placement")
        if place.group(3) != "N":
            fail(f"{path}: pin {name} is placed in {place.group(3)}, not N")
        layer, *box = shapes[0]
        left, bottom, right, top = (int(value) for value in box)
        x = int(place.group(1)) + (left + right) / 2
        y = int(place.group(2)) + (bottom + top) / 2
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        position = y if edge in ("west", "east") else x
        pins[name] = {"layer": layer, "edge": edge, "position": position / dbu}
    if not pins:
        fail(f"{path} has no signal pins")
    return pins, ((x1 - x0) / dbu, (y1 - y0) / dbu)


# PIN SCRIPT
def expand(expression, names):
    # Port names of a -pin_names argument, in the order that the script gives them.
    ordered = []
    for command, argument in re.findall(r"\[(ports|bits|scan_pairs) ([^\[\]]*)\]", expression):
        words = argument.replace("{", " ").replace("}", " ").split()
        if command == "ports":
            for pattern in words:
                ordered += sorted(fnmatch.filter(names, pattern), key=dictionary_key)
        elif command == "bits":
            bus, msb, lsb = words[0], int(words[1]), int(words[2])
            ordered += [f"{bus}[{bit}]" for bit in range(msb, lsb - 1, -1)]
        else:
            for bit in words:
                ordered += [f"scan_in[{bit}]", f"scan_out[{bit}]"]
    return ordered


def read_groups(path, names, height):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    groups = []
    for line in text.splitlines():
        match = re.match(r"\s*set_io_pin_constraint .*-region (left|right|top|bottom):(\[[^]]*\]|\S+)\s+-pin_names (.*)$",
                         line)
        if match:
            members = expand(match.group(3), names)
            if not members:
                fail(f"{path}: no pin in '{line.strip()}'")
            # A span of the die's height is checked here; spans that follow the partitions are not.
            span = re.fullmatch(r"\[span ([0-9.]+) ([0-9.]+)\]", match.group(2))
            region = (float(span.group(1)) * height, float(span.group(2)) * height) if span else None
            groups.append((EDGES[match.group(1)], members, region))
    if not groups:
        fail(f"{path} has no ordered pin groups")
    return groups


# ROWS
def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def format_um(value):
    return f"{value:.3f}"


def rows_of_group(members, pins, epsilon):
    # Bits of a bus that follow each other on one layer at one pitch share a row.
    rows = []
    for name in members:
        pin = pins[name]
        bus, bit = bus_bit(name)
        if rows:
            row = rows[-1]
            last = row["names"][-1]
            last_bus, last_bit = bus_bit(last)
            step = pin["position"] - pins[last]["position"]
            if (bit is not None and last_bit is not None and bus == last_bus and abs(bit - last_bit) == 1
                    and pin["layer"] == row["layer"] and step > 0
                    and (len(row["names"]) == 1 or abs(step - row["pitch"]) < epsilon)
                    and (len(row["names"]) == 1 or bit - last_bit == row["direction"])):
                row["pitch"] = step
                row["direction"] = bit - last_bit
                row["names"].append(name)
                continue
        rows.append({"names": [name], "layer": pin["layer"], "pitch": None, "direction": 0})
    return rows


def label(row):
    names = row["names"]
    if len(names) == 1:
        return f"``{names[0]}``"
    return f"``{names[0]}`` to ``{names[-1]}``"


def main():
    parser = argparse.ArgumentParser(description="Pin order table of a final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True, help="pin script with the ordered groups")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins, (width, height) = read_def(arguments.def_file)
    groups = read_groups(arguments.pins, list(pins), height)
    grouped = [name for _, members, _ in groups for name in members]
    unknown = [name for name in grouped if name not in pins]
    if unknown:
        fail(f"{arguments.pins} names pins that {arguments.def_file} lacks: {', '.join(unknown[:5])}")
    twice = sorted({name for name in grouped if grouped.count(name) > 1})
    if twice:
        fail(f"{arguments.pins} puts pins in more than one group: {', '.join(twice[:5])}")
    ungrouped = sorted(set(pins) - set(grouped), key=dictionary_key)
    if ungrouped:
        fail(f"pins of {arguments.def_file} in no group of {arguments.pins}: {', '.join(ungrouped[:5])}")
    for edge, members, _ in groups:
        for name in members:
            if pins[name]["edge"] != edge:
                fail(f"{name} lies on the {pins[name]['edge']} edge, not on the {edge} edge of its group")

    # A pin's order counts along its edge from the south or west end.
    order = {}
    for edge in EDGE_ORDER:
        on_edge = sorted((pin["position"], name) for name, pin in pins.items() if pin["edge"] == edge)
        for index, (_, name) in enumerate(on_edge, start=1):
            order[name] = index

    lines = [arguments.title, "=" * len(arguments.title), ""]
    for paragraph in [
            f"Generated by ``scripts/pin_table.py`` from ``{arguments.def_file}`` and ``{arguments.pins}``"
            " (``make pin-tables``). Do not edit.",
            f"The die is {width:.3f} x {height:.3f} um. A position is the center of the pin in um from the"
            " die's south-west corner, along its edge, and a pin's order counts along its edge from the"
            " south end of the west and east edges and from the west end of the north and south edges. Bits of"
            " a bus that follow each other at one pitch on one layer share a row. A group is one"
            " ``set_io_pin_constraint`` of the pin script, and its pins must lie in the order it gives."]:
        lines += textwrap.wrap(paragraph, 105, break_on_hyphens=False) + [""]
    for edge in EDGE_ORDER:
        edge_groups = [(index, members, region) for index, (group_edge, members, region) in enumerate(groups, start=1)
                       if group_edge == edge]
        if not edge_groups:
            continue
        rows = []
        for index, members, _ in edge_groups:
            for row in rows_of_group(members, pins, 0.5e-3):
                rows.append((index, row))
        rows.sort(key=lambda item: pins[item[1]["names"][0]]["position"])
        title = f"{edge.capitalize()} edge"
        lines += [title, "-" * len(title), ""]
        count = sum(len(members) for _, members, _ in edge_groups)
        lines += [f"{count} pins, ordered {ALONG[edge]}, in these groups:", ""]
        for index, members, region in edge_groups:
            positions = [pins[name]["position"] for name in members]
            notes = []
            if region:
                notes.append(f"span {format_um(region[0])} to {format_um(region[1])} um")
                if min(positions) < region[0] or max(positions) > region[1]:
                    notes.append("**pins outside the span**")
            if positions != sorted(positions):
                notes.append("**not in the order of the script**")
            lines.append(f"- Group {index}: {len(members)} pins from {format_um(min(positions))} to "
                         f"{format_um(max(positions))} um" + (f" ({', '.join(notes)})" if notes else ""))
        lines.append("")
        lines += [".. list-table::", "   :header-rows: 1", "   :widths: 8 34 12 8 12 12 10", "",
                  "   * - Group", "     - Pins", "     - Order", "     - Layer", "     - First", "     - Last",
                  "     - Pitch"]
        for index, row in rows:
            names = row["names"]
            first = pins[names[0]]["position"]
            last = pins[names[-1]]["position"]
            order_text = str(order[names[0]]) if len(names) == 1 else f"{order[names[0]]} to {order[names[-1]]}"
            lines += [f"   * - {index}", f"     - {label(row)}", f"     - {order_text}", f"     - {row['layer']}",
                      f"     - {format_um(first)}", f"     - {format_um(last) if len(names) > 1 else ''}",
                      f"     - {format_um(row['pitch']) if row['pitch'] is not None else ''}"]
        lines.append("")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"pin_table: {len(pins)} pins of {arguments.def_file} in {arguments.out}")


if __name__ == "__main__":
    main()
