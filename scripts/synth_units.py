import json
import sys

# Module keys carry the escape, cell types do not.
stat = {name.lstrip("\\"): module for name, module in json.load(open(sys.argv[1]))["modules"].items()}


def count(module, kind):
    total = 0
    for cell, number in stat[module]["num_cells_by_type"].items():
        if cell in stat:
            total += number * count(cell, kind)
        elif kind == "cells" and "_ASAP7_" in cell:
            total += number
        elif kind == "flops" and cell.startswith("DFF"):
            total += number
    return total


# Modules are kept apart per instance, as MODULE$TOP.INSTANCE.
top = sys.argv[2]
units = {}
for cell, number in stat[top]["num_cells_by_type"].items():
    if cell in stat:
        unit = cell.split("$")[-1].split(".")[-1] + " (" + cell.split("$")[0] + ")"
        units[unit] = (number * count(cell, "cells"), number * count(cell, "flops"))

units["top level"] = (count(top, "cells") - sum(cells for cells, flops in units.values()),
                      count(top, "flops") - sum(flops for cells, flops in units.values()))

print(f"{'unit':<36} {'cells':>8} {'flops':>8}")
for unit in sorted(units):
    print(f"{unit:<36} {units[unit][0]:>8} {units[unit][1]:>8}")
print(f"{'total':<36} {count(top, 'cells'):>8} {count(top, 'flops'):>8}")
