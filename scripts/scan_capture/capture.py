#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import random
import re
import sys
from collections import defaultdict, deque

CHAINS = 8
DOMAINS = ("clk_ring", "clk_fab", "clk_phy", "clk_core")   # capture order
CLOCKS = {"clk_core", "clk_phy", "clk_fab", "clk_ring"}
TESTER_PORTS = CLOCKS | {"scan_en", "scan_mode", "scan_in"}
FLOP = "SDFHx1_"
GATE = "ICGx"
MACROS = {"fakeram_256x128": "rd_out", "fakeregfile_128x64": "rdata_out"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class CaptureError(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\").strip()


def connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text.strip("{}").split(",")]
    return net_name(text)


# NETLIST
def parse_netlist(text):
    ports = []
    instances = {}
    for statement in text.split(";"):
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            if low and int(low) != 0:
                raise CaptureError(f"port {name} does not start at bit 0")
            width = int(high) + 1 if high else 0
            ports.append((direction, name, width))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        pins = {pin: connection(net) for pin, net in PIN.findall(body) if net.strip()}
        instances[net_name(name)] = (cell, pins, name)
    if not ports or not instances:
        raise CaptureError("no module with ports and instances in the netlist")
    return ports, instances


# LIBERTY FUNCTIONS
def read_functions(lib_dir, wanted):
    functions = {}
    inputs = defaultdict(list)
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CaptureError(f"no single {group} {vt} library in {lib_dir}")
            opener = gzip.open if found[0].endswith(".gz") else open
            cell = pin = direction = None
            with opener(found[0], "rt") as handle:
                for line in handle:
                    line = line.strip()
                    if line.startswith("cell ("):
                        cell = line.split("(")[1].split(")")[0].strip()
                        pin = None
                    elif cell not in wanted:
                        continue
                    elif line.startswith("pin ("):
                        pin = line.split("(")[1].split(")")[0].strip()
                        direction = None
                    elif line.startswith("direction :") and pin:
                        direction = line.split(":")[1].strip(" ;")
                        if direction == "input":
                            inputs[cell].append(pin)
                    elif line.startswith("function :") and pin and direction == "output":
                        functions.setdefault(cell, {})[pin] = line.split('"')[1]
    return functions, inputs


def tokens(function):
    return re.findall(r"[A-Za-z_]\w*|[01]|[()!*&+|^']", function)


def compile_function(function, pins):
    # Two-rail code: each value is a pair of masks over the patterns, (ones, zeros).
    # A pattern with neither bit set is unknown.
    items = tokens(function)
    lines = []
    position = [0]
    counter = [0]

    def fresh(one, zero):
        counter[0] += 1
        name = f"t{counter[0]}_"
        lines.append(f"    {name}1 = {one}; {name}0 = {zero}")
        return name

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise CaptureError(f"unbalanced function '{function}'")
        elif token == "!":
            inner = primary()
            value = fresh(f"{inner}0", f"{inner}1")
        elif token == "1":
            value = fresh("ALL", "0")
        elif token == "0":
            value = fresh("0", "ALL")
        elif token in pins:
            value = f"p{pins.index(token)}_"
        else:
            raise CaptureError(f"unknown term '{token}' in '{function}'")
        while peek() == "'":
            take()
            value = fresh(f"{value}0", f"{value}1")
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            other = primary()
            value = fresh(f"({value}1 & {other}0) | ({value}0 & {other}1)",
                          f"({value}1 & {other}1) | ({value}0 & {other}0)")
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&", "(", "!") or (peek() or "").isidentifier():
            if peek() in ("*", "&"):
                take()
            other = exclusive()
            value = fresh(f"{value}1 & {other}1", f"{value}0 | {other}0")
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            other = conjunction()
            value = fresh(f"{value}1 | {other}1", f"{value}0 & {other}0")
        return value

    result = disjunction()
    if peek() is not None:
        raise CaptureError(f"unparsed tail in '{function}'")
    arguments = ", ".join(f"p{index}_1, p{index}_0" for index in range(len(pins)))
    body = "\n".join(lines) if lines else "    pass"
    return f"def evaluate({arguments}):\n{body}\n    return {result}1, {result}0\n"


def path_cell(cell, functions, inputs):
    # A buffer or inverter as seen by a chain or clock trace: (input pin, output pin, inverts)
    outputs = functions.get(cell, {})
    if len(outputs) != 1 or len(inputs.get(cell, [])) != 1:
        return None
    (output, function), = outputs.items()
    pin = inputs[cell][0]
    if function.replace(" ", "") in (pin, f"({pin})"):
        return pin, output, 0
    if function.replace(" ", "") in (f"!{pin}", f"(!{pin})"):
        return pin, output, 1
    return None


# DESIGN
class Design:
    def __init__(self, text, lib_dir):
        self.ports, self.instances = parse_netlist(text)
        wanted = {cell for cell, _, _ in self.instances.values()}
        self.functions, self.inputs = read_functions(lib_dir, wanted)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins, _) in self.instances.items():
            for pin, net in pins.items():
                nets = net if isinstance(net, list) else [net]
                for bit, one in enumerate(nets):
                    if self.is_output(cell, pin):
                        if one in self.drivers:
                            raise CaptureError(f"net {one} has two drivers")
                        self.drivers[one] = (name, pin, len(nets) - 1 - bit)
                    else:
                        self.loads[one].append((name, pin))
        unknown = sorted(cell for cell in wanted if not self.kind(cell))
        if unknown:
            raise CaptureError(f"no model for cells {', '.join(unknown)}")
        self.flops = [name for name, (cell, _, _) in self.instances.items() if cell.startswith(FLOP)]

    def is_output(self, cell, pin):
        if cell.startswith(FLOP):
            return pin == "QN"
        if cell.startswith(GATE):
            return pin == "GCLK"
        if cell in MACROS:
            return pin == MACROS[cell]
        return pin in self.functions.get(cell, {})

    def kind(self, cell):
        if cell.startswith(FLOP):
            return "flop"
        if cell.startswith(GATE):
            return "gate"
        if cell in MACROS:
            return "macro"
        if cell in self.functions:
            return "logic"
        return None

    def pin(self, name, pin):
        net = self.instances[name][1].get(pin)
        if net is None or isinstance(net, list):
            raise CaptureError(f"{name} has no single net on {pin}")
        return net

    # Scan inputs reached from a net through buffers and inverters, and whether the port is reached.
    def next_stages(self, net, port):
        stages = []
        reached = False
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == port:
                reached = True
            for name, pin in self.loads.get(net, []):
                cell, pins, _ = self.instances[name]
                if cell.startswith(FLOP) and pin == "SI":
                    stages.append((name, inversions))
                    continue
                through = path_cell(cell, self.functions, self.inputs)
                if through and pin == through[0] and pins.get(through[1]):
                    pending.append((pins[through[1]], inversions + through[2]))
        return stages, reached

    def trace_chain(self, chain, chained):
        port = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        members = []
        before = []
        while True:
            stages, reached = self.next_stages(net, port)
            if reached and not stages:
                return members, before, self.path_inversions(net, port)
            where = members[-1] if members else f"scan_in[{chain}]"
            if len(stages) != 1 or reached:
                raise CaptureError(f"chain {chain}: {len(stages)} scan inputs after {where}")
            name, inversions = stages[0]
            if name in chained:
                raise CaptureError(f"chain {chain}: {name} is on two chains")
            chained.add(name)
            members.append(name)
            before.append(inversions)
            net = self.pin(name, "QN")

    def path_inversions(self, net, port):
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net == port:
                return inversions
            for name, pin in self.loads.get(net, []):
                cell, pins, _ = self.instances[name]
                through = path_cell(cell, self.functions, self.inputs)
                if through and pin == through[0] and pins.get(through[1]):
                    pending.append((pins[through[1]], inversions + through[2]))
        raise CaptureError(f"no path from {net} to {port}")

    # Clock port, regional gate and inversions from a clock pin back to its port.
    def trace_clock(self, net):
        gate = None
        inversions = 0
        for _ in range(200):
            if net in CLOCKS:
                return net, gate, inversions
            if net not in self.drivers:
                raise CaptureError(f"clock net {net} has no driver")
            name, pin, _ = self.drivers[net]
            cell, pins, _ = self.instances[name]
            if cell.startswith(GATE):
                if gate:
                    raise CaptureError(f"clock net {net} passes two gates")
                gate = name
                net = self.pin(name, "CLK")
                continue
            through = path_cell(cell, self.functions, self.inputs)
            if not through:
                raise CaptureError(f"clock net {net} is driven by {cell} {name}")
            inversions += through[2]
            net = self.pin(name, through[0])
        raise CaptureError(f"clock net {net} does not reach a port")

    # The flop whose QN drives a gate's enable through buffers and inverters, if any.
    def trace_enable(self, gate):
        net = self.pin(gate, "ENA")
        inversions = 0
        while net in self.drivers:
            name, pin, _ = self.drivers[net]
            cell = self.instances[name][0]
            if cell.startswith(FLOP):
                return name, inversions
            through = path_cell(cell, self.functions, self.inputs)
            if not through:
                return None, 0
            inversions += through[2]
            net = self.pin(name, through[0])
        return None, 0


# REFERENCE
class Reference:
    # Evaluates every logic cell in order over all patterns at once.
    def __init__(self, design, patterns):
        self.design = design
        self.all = (1 << patterns) - 1
        self.index = {}
        self.order = []
        compiled = {}
        namespace = {"ALL": self.all}
        cells = []
        for name, (cell, pins, _) in design.instances.items():
            if design.kind(cell) != "logic":
                continue
            outputs = design.functions[cell]
            if len(outputs) != 1:
                raise CaptureError(f"{cell} has {len(outputs)} outputs")
            (output, function), = outputs.items()
            if output not in pins:
                continue
            if cell not in compiled:
                code = compile_function(function, design.inputs[cell])
                scope = dict(namespace)
                exec(code, scope)
                compiled[cell] = scope["evaluate"]
            arguments = []
            for pin in design.inputs[cell]:
                if pin not in pins:
                    raise CaptureError(f"{name} has {pin} open")
                arguments.append(pins[pin])
            cells.append((name, compiled[cell], arguments, pins[output]))

        # Order by level; a cell left over sits on a loop.
        producer = {output: position for position, (_, _, _, output) in enumerate(cells)}
        waiting = [0] * len(cells)
        users = defaultdict(list)
        for position, (_, _, arguments, _) in enumerate(cells):
            for net in arguments:
                if net in producer:
                    waiting[position] += 1
                    users[producer[net]].append(position)
        ready = deque(position for position, count in enumerate(waiting) if count == 0)
        while ready:
            position = ready.popleft()
            self.order.append(cells[position])
            for user in users[position]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.order) != len(cells):
            raise CaptureError(f"{len(cells) - len(self.order)} logic cells sit on a combinational loop")

    def evaluate(self, sources):
        # Nets without a driver stay unknown.
        values = dict(sources)
        unknown = (0, 0)
        for _, function, arguments, output in self.order:
            flat = []
            for net in arguments:
                flat.extend(values.get(net, unknown))
            values[output] = function(*flat)
        return values


def two_rail(bits):
    one = zero = 0
    for position, bit in enumerate(bits):
        if bit:
            one |= 1 << position
        else:
            zero |= 1 << position
    return one, zero


# PREPARE
def prepare(args):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    with open(args.netlist) as handle:
        text = handle.read()
    design = Design(text, lib_dir)

    # Each SDFH stage inverts, because the cell has only QN. A flop holds the
    # scan-in bit inverted by entry parity and shows at scan_out inverted by exit parity.
    chained = set()
    chains = []
    for chain in range(CHAINS):
        members, before, after = design.trace_chain(chain, chained)
        entry = []
        parity = 0
        for inversions in before:
            parity ^= (inversions + 1) % 2
            entry.append(parity)
        exit_parity = [(parity ^ entry[position] ^ after) % 2 for position in range(len(members))]
        chains.append((members, entry, exit_parity))
    if len(chained) != len(design.flops):
        raise CaptureError(f"{len(design.flops) - len(chained)} of {len(design.flops)} scan flops are on no chain")

    # Fault for the reject case
    netlist = args.netlist
    if args.fault_chain is not None:
        members = chains[args.fault_chain][0]
        victim = members[len(members) // 2]
        source = design.instances[victim][2]
        found = re.search(r"\s" + re.escape(source) + r"\s*\(", text)
        end = text.index(";", found.start())
        statement, count = re.subn(r"\.SE\s*\([^()]*\)", ".SE(1'b1)", text[found.start():end])
        if count != 1:
            raise CaptureError(f"{victim} has no single SE pin")
        netlist = os.path.join(args.work, "faulty.v")
        with open(netlist, "w") as handle:
            handle.write(text[:found.start()] + statement + text[end:])
        print(f"fault: scan enable of {victim} (chain {args.fault_chain}, position "
              f"{len(members) // 2}) tied high")

    # Clocks and gates
    domain = {}
    gate_of = {}
    for name in design.flops:
        port, gate, inversions = design.trace_clock(design.pin(name, "CLK"))
        if inversions % 2:
            raise CaptureError(f"{name} is clocked on the falling edge of {port}")
        domain[name] = port
        gate_of[name] = gate
    gates = sorted({gate for gate in gate_of.values() if gate})
    enables = {gate: design.trace_enable(gate) for gate in gates}
    for chain, (members, _, _) in enumerate(chains):
        ports = {domain[name] for name in members}
        if len(ports) != 1:
            raise CaptureError(f"chain {chain} mixes clocks {', '.join(sorted(ports))}")

    # Loaded values, applied inputs and macro read words
    patterns = args.patterns
    every = (1 << patterns) - 1
    generator = random.Random(args.seed)
    loaded = {name: [generator.getrandbits(1) for _ in range(patterns)] for name in design.flops}
    # Pattern 0 opens every regional gate and pattern 1 shuts every one.
    for gate, (flop, inversions) in enables.items():
        if flop:
            loaded[flop][0] = 1 ^ inversions
            loaded[flop][1] = 0 ^ inversions
    applied = [(name, width) for direction, name, width in design.ports
               if direction == "input" and name not in TESTER_PORTS]
    input_bits = sum(max(width, 1) for _, width in applied)
    inputs = [[generator.getrandbits(1) for _ in range(input_bits)] for _ in range(patterns)]
    macros = sorted((name, cell) for name, (cell, _, _) in design.instances.items() if cell in MACROS)
    macro_nets = []
    for name, cell in macros:
        macro_nets.extend(reversed(design.instances[name][1][MACROS[cell]]))
    words = [[generator.getrandbits(1) for _ in macro_nets] for _ in range(patterns)]

    # Reference next state, one clock at a time
    sources = {"1'b1": (every, 0), "1'b0": (0, every)}
    for port in ("clk_core", "clk_phy", "clk_fab", "clk_ring", "scan_en"):
        sources[port] = (0, every)
    sources["scan_mode"] = (every, 0)
    for chain in range(CHAINS):
        sources[f"scan_in[{chain}]"] = (0, every)
    for gate in gates:
        sources[design.pin(gate, "GCLK")] = (0, every)
    position = 0
    for name, width in applied:
        bits = [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]
        for net in bits:
            sources[net] = two_rail([inputs[pattern][position] for pattern in range(patterns)])
            position += 1
    reference = Reference(design, patterns)

    def next_state(sources):
        state = {name: two_rail(loaded[name]) for name in design.flops}
        clocked = {}
        for port in DOMAINS:
            values = reference.evaluate({**sources, **{design.pin(n, "QN"): state[n] for n in design.flops}})
            opened = {gate: values.get(design.pin(gate, "ENA"), (0, 0)) for gate in gates}
            for name in design.flops:
                if domain[name] != port:
                    continue
                d_one, d_zero = values.get(design.pin(name, "D"), (0, 0))
                captured = (d_zero, d_one)
                if gate_of[name]:
                    # Shut gate: the flop keeps its loaded value.
                    open_one, open_zero = opened[gate_of[name]]
                    held = state[name]
                    captured = ((open_one & captured[0]) | (open_zero & held[0]) | (captured[0] & held[0]),
                                (open_one & captured[1]) | (open_zero & held[1]) | (captured[1] & held[1]))
                    clocked[name] = open_one
                else:
                    clocked[name] = every
                state[name] = captured
        return state, clocked

    # A second pass with the macro read words unknown shows which bits depend on them.
    blind, _ = next_state(sources)
    for position, net in enumerate(macro_nets):
        sources[net] = two_rail([words[pattern][position] for pattern in range(patterns)])
    state, clocked = next_state(sources)
    macro_bits = sum(bin(every & ~(blind[name][0] | blind[name][1])).count("1") for name in design.flops)
    macro_flops = sum(1 for name in design.flops if every & ~(blind[name][0] | blind[name][1]))

    # TESTER FILES
    longest = max(len(members) for members, _, _ in chains)
    with open(os.path.join(args.work, "load.mem"), "w") as handle:
        for pattern in range(patterns + 1):
            for shift in range(longest):
                word = 0
                for chain, (members, entry, _) in enumerate(chains):
                    position = longest - 1 - shift
                    if pattern == patterns or position >= len(members):
                        continue
                    word |= (loaded[members[position]][pattern] ^ entry[position]) << chain
                handle.write(f"{word:08b}\n")
    with open(os.path.join(args.work, "inputs.mem"), "w") as handle:
        for pattern in range(patterns):
            handle.write("".join(str(bit) for bit in reversed(inputs[pattern])) + "\n")
    with open(os.path.join(args.work, "macros.mem"), "w") as handle:
        for pattern in range(patterns):
            handle.write("".join(str(bit) for bit in reversed(words[pattern])) + "\n")

    with open(os.path.join(args.work, "capture_top.svh"), "w") as handle:
        handle.write("// Written by scripts/scan_capture/capture.py from the netlist under test.\n")
        handle.write(f"localparam int PATTERNS = {patterns};\n")
        handle.write(f"localparam int SHIFTS = {longest};\n")
        handle.write(f"localparam int INPUT_BITS = {input_bits};\n")
        handle.write(f"localparam int MACRO_BITS = {len(macro_nets)};\n\n")
        handle.write("logic [INPUT_BITS-1:0] inputs;\nlogic [MACRO_BITS-1:0] words;\n\n")
        connections = [f"    .{port}({port})" for port in sorted(TESTER_PORTS - {"scan_in"})]
        connections += ["    .scan_in(scan_in)", "    .scan_out(scan_out)"]
        position = 0
        for name, width in applied:
            high = position + max(width, 1) - 1
            connections.append(f"    .{name}(inputs[{high}:{position}])" if width else f"    .{name}(inputs[{position}])")
            position = high + 1
        for direction, name, width in design.ports:
            if direction == "output" and name != "scan_out":
                connections.append(f"    .{name}()")
        handle.write("tbr_top dut (\n" + ",\n".join(connections) + "\n);\n\n")
        handle.write("task automatic place_words;\n")
        position = 0
        for name, cell in macros:
            width = len(design.instances[name][1][MACROS[cell]])
            handle.write(f"  dut.{design.instances[name][2]} .{MACROS[cell]} = "
                         f"words[{position + width - 1}:{position}];\n")
            position += width
        handle.write("endtask\n")

    # Expected unload per chain, as QN after capture; x where the reference is unknown
    summary = {"patterns": patterns, "shifts": longest, "netlist": netlist, "chains": [],
               "gates": {gate: enables[gate][0] for gate in gates},
               "macro_bits": macro_bits, "macro_flops": macro_flops}
    for chain, (members, _, exit_parity) in enumerate(chains):
        records = []
        for position, name in enumerate(members):
            parity = exit_parity[position]
            one, zero = state[name]
            expected = "".join("1" if one >> p & 1 else "0" if zero >> p & 1 else "x" for p in range(patterns))
            changed = sum(1 for p in range(patterns)
                          if expected[p] != "x" and int(expected[p]) != loaded[name][p])
            records.append({"name": name, "parity": parity, "expected": expected,
                            "loaded": "".join(str(bit) for bit in loaded[name]),
                            "clocked": bin(clocked[name]).count("1"), "changed": changed,
                            "gate": gate_of[name]})
        summary["chains"].append({"domain": domain[members[0]], "flops": records})
    with open(os.path.join(args.work, "reference.json"), "w") as handle:
        json.dump(summary, handle)

    for chain, (members, _, _) in enumerate(chains):
        print(f"chain {chain}: {len(members)} flops on {domain[members[0]]}")
    for gate in gates:
        flop, inversions = enables[gate]
        print(f"gate {gate}: enable from {flop or 'logic'}, "
              f"{sum(1 for name in design.flops if gate_of[name] == gate)} flops")
    print(f"netlist {netlist}")
    return 0


# CHECK
def check(args):
    with open(os.path.join(args.work, "reference.json")) as handle:
        summary = json.load(handle)
    patterns = summary["patterns"]
    shifts = summary["shifts"]
    with open(os.path.join(args.work, "unload.txt")) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != (patterns + 1) * shifts or any(not re.fullmatch(r"[01xz]{8}", word) for word in samples):
        print(f"FAIL scan capture: {len(samples)} unload samples, {(patterns + 1) * shifts} expected")
        return 1

    failed = 0
    domains = defaultdict(lambda: {"flops": 0, "compared": 0, "clocked": 0, "changed": 0, "wrong": 0, "unknown": 0})
    for chain, record in enumerate(summary["chains"]):
        flops = record["flops"]
        length = len(flops)
        wrong = unknown = 0
        first = None
        failing = set()
        for pattern in range(patterns):
            # Pattern p leaves the chains while pattern p + 1 goes in.
            block = samples[(pattern + 1) * shifts:(pattern + 2) * shifts]
            for position, flop in enumerate(flops):
                seen = block[length - 1 - position][7 - chain]
                expected = flop["expected"][pattern]
                if expected == "x" or seen not in "01":
                    unknown += 1
                    failing.add(flop["name"])
                    first = first or (flop["name"], pattern, expected, seen)
                elif int(seen) ^ flop["parity"] != int(expected):
                    wrong += 1
                    failing.add(flop["name"])
                    first = first or (flop["name"], pattern, expected, str(int(seen) ^ flop["parity"]))
        tally = domains[record["domain"]]
        tally["flops"] += length
        tally["compared"] += length * patterns
        tally["clocked"] += sum(flop["clocked"] for flop in flops)
        tally["changed"] += sum(flop["changed"] for flop in flops)
        tally["wrong"] += wrong
        tally["unknown"] += unknown
        if wrong or unknown:
            failed += 1
            name, pattern, expected, seen = first
            print(f"FAIL chain {chain} ({record['domain']}): {wrong} wrong and {unknown} unknown of "
                  f"{length * patterns} bits, {len(failing)} of {length} flops failing, first {name} "
                  f"in pattern {pattern} (expected {expected}, unloaded {seen})")
        else:
            print(f"PASS chain {chain} ({record['domain']}): {length} flops, {length * patterns} "
                  f"captured bits compared")
    total = 0
    for port in DOMAINS:
        tally = domains[port]
        total += tally["flops"]
        verdict = "FAIL" if tally["wrong"] or tally["unknown"] or not tally["flops"] else "PASS"
        print(f"{verdict} domain {port}: {tally['flops']} flops, {tally['compared']} bits compared, "
              f"{tally['clocked']} clocked and {tally['compared'] - tally['clocked']} held by a shut gate, "
              f"{tally['changed']} changed by the capture, {tally['wrong']} wrong, {tally['unknown']} unknown")
    empty = [port for port in DOMAINS if not domains[port]["flops"]]
    if failed or empty:
        print(f"FAIL scan capture: {failed} of {CHAINS} chains" + "".join(f", no flops on {port}" for port in empty))
        return 1
    print(f"PASS scan capture: {total} flops in {CHAINS} chains, {patterns} patterns, "
          f"{summary['macro_bits']} bits on {summary['macro_flops']} flops from the macro read words")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("netlist")
    first.add_argument("work")
    first.add_argument("--patterns", type=int, default=16)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--fault-chain", type=int)
    second = steps.add_parser("check")
    second.add_argument("work")
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else check(args)
    except (CaptureError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan capture: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
