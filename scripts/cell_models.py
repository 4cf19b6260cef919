import argparse
import re
import sys

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)
FLAVORS = ("R", "L", "SL")

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("models", nargs="+")
arguments = parser.parse_args()

# The kit's models come in the R flavor only, and the L and SL cells share their function. Each model is
# written once for every flavor, and primitives that several files repeat are written once.
primitives = {}
modules = {}
for path in arguments.models:
    with open(path) as source:
        text = source.read()
    for match in BLOCK.finditer(text):
        kind, name = match.group(1), match.group(2)
        if kind == "primitive":
            primitives.setdefault(name, match.group(0))
            continue
        if not name.endswith("_ASAP7_75t_R"):
            sys.exit(f"cell_models: {path}: model {name} is not of the R flavor")
        modules.setdefault(name, match.group(0))

with open(arguments.out, "w") as out:
    out.write("`timescale 1ns/10ps\n`celldefine\n")
    for text in primitives.values():
        out.write(text + "\n\n")
    for name, text in modules.items():
        base = name[: -len("R")]
        for flavor in FLAVORS:
            out.write(re.sub(rf"\b{name}\b", base + flavor, text, count=1) + "\n\n")
    out.write("`endcelldefine\n")
print(f"cell_models: {len(modules)} cells in {len(FLAVORS)} flavors, {len(primitives)} primitives")
