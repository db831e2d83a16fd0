import json
import re
import sys

# ARGUMENTS
stat_file, plan_file, flat_stat_file, flat_netlist = sys.argv[1:5]

# MODULE STATISTICS
# Yosys writes its log ahead of the JSON when the liberty files are read.
text = open(stat_file).read()
modules = json.loads(text[text.index("{"):])["modules"]
modules = {name.lstrip("\\"): entry for name, entry in modules.items()}


def is_flop(cell):
    return re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", cell) is not None


def is_macro(cell):
    return cell.startswith("fake")


def count(module):
    cells = flops = macros = 0
    for cell, number in modules[module]["num_cells_by_type"].items():
        if cell in modules:
            sub_cells, sub_flops, sub_macros = count(cell)
            cells += number * sub_cells
            flops += number * sub_flops
            macros += number * sub_macros
        elif is_macro(cell):
            macros += number
        else:
            cells += number
            flops += number if is_flop(cell) else 0
    return cells, flops, macros


# PLANNED FIGURES
# The unit table of the plan, whose header names the estimate "cells est.":
# a row starts with the unit in literal quotes and ends with its estimate,
# given as "3 x 11,500" for the lanes. The table ends at its closing rule.
planned = {}
state = "before"
for line in open(plan_file):
    if state == "before":
        state = "header" if "cells est." in line else state
        continue
    if line.startswith("="):
        if state == "rows":
            break
        state = "rows"
        continue
    match = re.match(r"``(\w+)``(?: x\d)?\s.*?\s((?:\d+ x )?[\d,]+)\s*$", line)
    if match:
        figure = match.group(2).replace(",", "")
        factor, _, base = figure.rpartition(" x ")
        planned[match.group(1)] = int(base) * (int(factor) if factor else 1)
if not planned:
    sys.exit(f"ERROR no unit table in {plan_file}")

# UNITS
# Each instance in the top module is a unit, and the lanes are summed. The
# top module's own cells (gate enables, port buffers, tie cells) and the
# clock gate wrappers form one more row.
top = "tbr_top"
units = {}
unit_of_instance = {}
glue = [0, 0, 0]
for cell, number in modules[top]["num_cells_by_type"].items():
    if cell in modules:
        unit = cell.split("$")[0]
        unit_of_instance[cell.split(".")[-1]] = unit
        sizes = count(cell)
        if unit == "clock_gate":
            glue = [a + number * b for a, b in zip(glue, sizes)]
            continue
        entry = units.setdefault(unit, [0, 0, 0, 0])
        entry[0] += number
        for index in range(3):
            entry[index + 1] += number * sizes[index]
    else:
        glue[0] += number
        glue[1] += number if is_flop(cell) else 0
missing = sorted(set(planned) - set(units))
if missing:
    sys.exit(f"ERROR planned units without a synthesised instance: {missing}")

# FLAT NETLIST
flat_cells = None
for line in open(flat_stat_file):
    match = re.match(r"\s*(\d+)\s+\S+\s+cells\s*$", line)
    if match:
        flat_cells = int(match.group(1))
if flat_cells is None:
    sys.exit(f"ERROR no cell count in {flat_stat_file}")

# FLOPS OF THE FLAT NETLIST
# Flops keep their RTL path in the flat netlist, so they can be given to
# units by name, where the rest of the logic cannot.
flat_flops = {}
for line in open(flat_netlist):
    match = re.match(r"\s*(\w+)\s+\\?(\S+)\s+\(", line)
    if match and is_flop(match.group(1)):
        unit = unit_of_instance.get(match.group(2).split(".")[0], "top")
        unit = "top" if unit == "clock_gate" else unit
        flat_flops[unit] = flat_flops.get(unit, 0) + 1
if not flat_flops:
    sys.exit(f"ERROR no flops in {flat_netlist}")

# TABLE
rows = []
total = [0, 0, 0, 0]
for unit in sorted(units, key=lambda name: -units[name][1]):
    instances, cells, flops, macros = units[unit]
    name = f"``{unit}`` x{instances}" if instances > 1 else f"``{unit}``"
    rows.append((name, f"{planned.get(unit, 0):,}", f"{cells:,}", f"{cells / planned[unit]:.1f}" if unit in planned else "--",
                 f"{flops:,}", f"{flat_flops.get(unit, 0):,}"))
    total = [a + b for a, b in zip(total, [planned.get(unit, 0), cells, flops, macros])]
rows.append(("top level and gates", "--", f"{glue[0]:,}", "--", f"{glue[1]:,}", f"{flat_flops.get('top', 0):,}"))
total[1] += glue[0]
total[2] += glue[1]
rows.append(("total", f"{total[0]:,}", f"{total[1]:,}", f"{total[1] / total[0]:.1f}", f"{total[2]:,}",
             f"{sum(flat_flops.values()):,}"))
header = ("unit", "planned cells", "synthesised cells", "ratio", "flops", "flops, flat")
widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
print()
print(f"standard cells with hierarchy kept: {total[1]:,}, macros: {total[3]}")
print(f"flat netlist ({flat_stat_file.split('/')[-1]}): {flat_cells:,} cells with the {total[3]} macros, "
      f"{flat_cells - total[3]:,} standard cells")
