#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"open_port_driver: {message}")


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist in which the cell that drives an output port "
                                     "has one input left open")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--pin", default="A")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()

    # DRIVER
    # The port must be an output whose net meets exactly one cell pin, its port buffer, or the copy would open
    # the wrong cell.
    base = arguments.port.split("[")[0]
    if not re.search(r"\boutput\b[^;]*[\s,]" + re.escape(base) + r"\s*[,;]", text):
        fail(f"{arguments.netlist}: {base} is no output port")
    port = re.escape(arguments.port)
    connection = re.compile(r"\.\w+\s*\(\s*" + port + r"\s*\)")
    statements = [match for match in re.finditer(r"[^;]*;", text) if connection.search(match.group(0))]
    if len(statements) != 1:
        fail(f"{arguments.netlist}: {len(statements)} cells meet port {arguments.port}, not one")
    statement = statements[0]
    header = re.match(r"\s*(\S+)\s+(\S+)\s*\(", statement.group(0))
    if header is None:
        fail(f"{arguments.netlist}: unread cell on port {arguments.port}")
    cell, instance = header.groups()

    # OPEN INPUT
    pin = re.compile(r"\.(" + re.escape(arguments.pin) + r")\s*\(([^()]*)\)")
    found = pin.search(statement.group(0))
    if found is None or not found.group(2).strip():
        fail(f"{instance} ({cell}) has no connected pin {arguments.pin}")
    changed = pin.sub(r".\1()", statement.group(0), count=1)
    with open(arguments.out, "w") as stream:
        stream.write(text[:statement.start()] + changed + text[statement.end():])
    print(f"open_port_driver: {arguments.out}: {instance} ({cell}) drives {arguments.port} with "
          f"{arguments.pin} open, was {found.group(2).strip()}")


if __name__ == "__main__":
    main()
