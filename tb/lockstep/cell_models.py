#!/usr/bin/env python3
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths):
    cells = {}
    for path in paths:
        cell = None
        group = None
        depth = 0
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                opened = line.count("{")
                closed = line.count("}")
                match = re.match(r"cell \((\S+)\)", text)
                if match and depth == 1:
                    cell = {"pins": {}, "ff": None, "sequential": False, "gate": None}
                    cells[match.group(1)] = cell
                elif cell is not None and depth == 2 and text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = text.split(":")[1].strip(" ;")
                elif cell is not None and depth == 2 and opened:
                    group = None
                    match = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)", text)
                    if match:
                        kind = match.group(1)
                        if kind == "pin":
                            group = {"direction": None, "function": None}
                            cell["pins"][match.group(2).strip()] = group
                        elif kind == "ff":
                            names = [name.strip() for name in match.group(2).split(",")]
                            group = {"names": names}
                            cell["ff"] = group
                        else:
                            group = None
                            cell["sequential"] = True
                elif cell is not None and depth == 3 and group is not None:
                    match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                    if match:
                        group[match.group(1)] = match.group(2).strip()
                depth += opened - closed
                if depth <= 1:
                    cell = None
    return cells


# Liberty: ! and ' invert, * & and a space AND, + | OR, ^ XOR
def to_verilog(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ValueError(f"cannot read function '{expression}'")
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        operand_end = previous is not None and (previous == ")" or re.match(r"\w", previous))
        if operand_start and operand_end:
            out.append("&")
        if token == "'":
            raise ValueError(f"postfix inversion in '{expression}'")
        elif token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("0", "1"):
            out.append("1'b" + token)
        else:
            out.append(token)
        previous = token
    return " ".join(out)


# Latch open while the clock is low, as in the bench's own model of ICGx1
def gate_model(name, cell):
    if cell["gate"] != "latch_posedge_precontrol":
        raise ValueError(f"{name}: clock gate of kind {cell['gate']}")
    roles = {}
    for pin, info in cell["pins"].items():
        for role in ("clock", "enable", "test", "out"):
            if info.get(f"clock_gate_{role}_pin") == "true":
                roles[role] = pin
    if sorted(roles) != ["clock", "enable", "out", "test"]:
        raise ValueError(f"{name}: clock gate pins {roles}")
    clock, enable, test, out = roles["clock"], roles["enable"], roles["test"], roles["out"]
    return "\n".join([
        f"module {name} ({out}, {clock}, {enable}, {test});",
        f"  input {clock};",
        f"  input {enable};",
        f"  input {test};",
        f"  output {out};",
        "  reg enable_latch;",
        f"  always @({clock} or {enable} or {test})",
        f"    if (!{clock})",
        f"      enable_latch = {enable} | {test};",
        f"  assign {out} = {clock} & enable_latch;",
        "endmodule",
    ]) + "\n"


def model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
    outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    flop = cell["ff"]
    if flop is not None:
        state, state_inverted = flop["names"]
        clock = flop["clocked_on"]
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_inverted} = ~{state};")
        events = [edge]
        body = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in flop:
                condition = to_verilog(flop[key])
                signal = flop[key].lstrip("!").strip()
                events.append(f"{'negedge' if flop[key].startswith('!') else 'posedge'} {signal}")
                body.append(f"if ({condition}) {state} <= {value};")
        body.append(f"{state} <= {to_verilog(flop['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(body))

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


USAGE = "usage: cell_models.py NETLIST OUT.v LIBERTY... [--skip CELL...]"


# Cells after --skip have a model of their own (the clock gate).
def main():
    arguments = sys.argv[1:]
    skip = []
    if "--skip" in arguments:
        index = arguments.index("--skip")
        skip = arguments[index + 1:]
        arguments = arguments[:index]
    if len(arguments) < 3:
        sys.exit(USAGE)
    netlist, out_path, liberty = arguments[0], arguments[1], arguments[2:]

    with open(netlist) as handle:
        used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M)))
    cells = read_cells(liberty)

    missing = [name for name in used if name not in cells and name not in skip]
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {', '.join(missing)}")
    texts = []
    for name in used:
        if name in skip:
            continue
        cell = cells[name]
        if cell["gate"] is not None:
            try:
                texts.append(gate_model(name, cell))
            except ValueError as error:
                sys.exit(f"cell_models: {error}")
            continue
        if cell["sequential"]:
            sys.exit(f"cell_models: {name} is a latch or state table, give it a model")
        try:
            texts.append(model(name, cell))
        except ValueError as error:
            sys.exit(f"cell_models: {error}")

    with open(out_path, "w") as handle:
        handle.write(f"// Written by tb/lockstep/cell_models.py from {', '.join(liberty)}\n")
        handle.write("\n".join(texts))
    print(f"cell_models: {len(texts)} models for {len(used)} cell types")


if __name__ == "__main__":
    main()
