#!/usr/bin/env python3
import argparse
import sys


def read_table(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"error: cannot read {path}: {error.strerror}")
    with stream:
        header = stream.readline().split()
        if header != ["interface", "direction", "setup_ps", "hold_ps"]:
            sys.exit(f"error: {path} is not an interface table")
        for line in stream:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"error: {path}: unread line '{line.rstrip()}'")
            rows[(fields[0], fields[1])] = fields[2:]
    return rows


def difference(liberty, flat):
    if liberty == "-" or flat == "-":
        return "-"
    return f"{float(liberty) - float(flat):+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Chip-top interface slack on the block's Liberty against flat timing")
    parser.add_argument("--liberty", required=True, help="table of the chip top on the block's Liberty")
    parser.add_argument("--flat", required=True, help="table of flat timing of the block")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True, help="table of both and their difference")
    arguments = parser.parse_args()

    liberty = read_table(arguments.liberty)
    flat = read_table(arguments.flat)
    if liberty.keys() != flat.keys():
        missing = sorted(set(liberty) ^ set(flat))
        sys.exit(f"error: the tables differ in their interfaces: {missing}")

    lines = [f"{'corner':6} {'interface':10} {'dir':3} {'setup_lib':>9} {'setup_flat':>10} {'diff':>6} "
             f"{'hold_lib':>8} {'hold_flat':>9} {'diff':>6}"]
    for key, (setup, hold) in liberty.items():
        flat_setup, flat_hold = flat[key]
        lines.append(f"{arguments.corner:6} {key[0]:10} {key[1]:3} {setup:>9} {flat_setup:>10} "
                     f"{difference(setup, flat_setup):>6} {hold:>8} {flat_hold:>9} {difference(hold, flat_hold):>6}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
