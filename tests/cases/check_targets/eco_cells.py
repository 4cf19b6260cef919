#!/usr/bin/env python3
import argparse
import os

# Writes rev_a.def and rev_b.def for the instance check. Revision B moves 1,398 of the 1,600 cells in the west
# strip by one site, the clock root buffer and u_bank3 too, and adds 101 cells, one of them over u_bank2, so
# that 1,501 are added or moved. It also resizes the clock gate and five cells, removes three, puts one added
# cell on a clock net and drops revision A's fill.
DIE = (301698, 392310)
SITE = 54
ROW = 270
PARTITIONS = [
    ("u_bank0", "wqe_bank", 8172, 202080, "N"),
    ("u_bank1", "wqe_bank", 203904, 202080, "FN"),
    ("u_bank2", "wqe_bank", 8172, 7584, "FS"),
    ("u_bank3", "wqe_bank", 203904, 7584, "S"),
    ("u_fetch", "wqe_fetch", 109728, 41616, "N"),
]
CELLS = 1600
MOVED = 1398
ADDED = 100
RESIZED = 5
REMOVED = 3


def strip_place(index):
    return 1080 + (index % 10) * 540, 10800 + (index // 10) * ROW


def component(name, master, x, y, orient="N", status="PLACED"):
    return f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;"


def write(path, components, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN wqe_cache ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def revision(is_b):
    components = []

    # PARTITIONS
    for name, master, x, y, orient in PARTITIONS:
        if is_b and name == "u_bank3":
            x += SITE
        components.append(component(name, master, x, y, orient, "FIXED"))

    # CLOCK NETWORK
    root_x = 150336 + (SITE if is_b else 0)
    components.append(component("clkbuf_0_clk", "BUFx12_ASAP7_75t_L", root_x, 2160))
    gate = "ICGx2_ASAP7_75t_L" if is_b else "ICGx1_ASAP7_75t_L"
    components.append(component("u_west.u_gate.u_icg", gate, 2700, 8100))
    components.append(component("u_west.valid_q", "SDFHx1_ASAP7_75t_L", 2700, 8370))
    root_loads = "( u_west.u_gate.u_icg CLK )" + (" ( eco_0 A )" if is_b else "")
    nets = [
        "    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;",
        f"    - clknet_0_clk ( clkbuf_0_clk Y ) {root_loads} + USE CLOCK ;",
        "    - u_west.gclk ( u_west.u_gate.u_icg GCLK ) ( u_west.valid_q CLK ) + USE CLOCK ;",
        "    - net_1 ( cell_0 Y ) ( cell_1 A ) + USE SIGNAL ;",
    ]

    # WEST STRIP
    for index in range(CELLS):
        if is_b and CELLS - REMOVED <= index:
            continue
        x, y = strip_place(index)
        if is_b and index < MOVED:
            x += SITE
        master = "BUFx4_ASAP7_75t_R" if is_b and MOVED <= index < MOVED + RESIZED else "BUFx2_ASAP7_75t_R"
        components.append(component(f"cell_{index}", master, x, y))
    if is_b:
        for index in range(ADDED):
            x, y = strip_place(CELLS + index)
            components.append(component(f"eco_{index}", "BUFx2_ASAP7_75t_R", x, y))
        components.append(component("eco_over_bank", "BUFx2_ASAP7_75t_R", 50000, 100000))
    else:
        components.append(component("FILLER_0_1", "DECAPx10_ASAP7_75t_L", 2160, 2160))
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, is_b in (("rev_a.def", False), ("rev_b.def", True)):
        write(os.path.join(arguments.out, name), *revision(is_b))


if __name__ == "__main__":
    main()
