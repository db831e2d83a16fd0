#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def parse(text):
    instances = {}
    loads = defaultdict(list)
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if net:
                loads[net].append((name, pin))
    return instances, loads


def next_stages(net, instances, loads, port):
    # Scan inputs and the port reached through buffers, hold delay cells and inverters
    stages = []
    reached_port = False
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            reached_port = True
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if cell.startswith("SDFH") and pin == "SI":
                stages.append((name, inversions))
            elif pin == "A" and cell.startswith(("BUF", "HB")) and pins.get("Y"):
                pending.append((pins["Y"], inversions))
            elif pin == "A" and cell.startswith("INV") and pins.get("Y"):
                pending.append((pins["Y"], inversions + 1))
    return stages, reached_port


def trace(chain, instances, loads, chained):
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    members = []
    inversions = 0
    while True:
        stages, reached_port = next_stages(net, instances, loads, port)
        if reached_port and not stages:
            return members, inversions
        where = members[-1] if members else f"scan_in[{chain}]"
        if len(stages) != 1 or reached_port:
            raise ValueError(f"chain {chain}: {len(stages)} scan inputs after {where}")
        name, path_inversions = stages[0]
        if name in chained:
            raise ValueError(f"chain {chain}: {name} is on two chains")
        chained.add(name)
        members.append(name)
        # Each SDFH stage inverts, because the cell has only QN.
        inversions += path_inversions + 1
        net = instances[name][1].get("QN")
        if not net:
            raise ValueError(f"chain {chain}: {name} has no QN net")


def break_chain(text, instance):
    found = re.search(r"\s" + re.escape(instance) + r"\s+\(", text)
    if not found:
        raise ValueError(f"{instance} not found")
    start = found.start()
    end = text.index(";", start)
    statement, count = re.subn(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", text[start:end])
    if count != 1:
        raise ValueError(f"{instance} has no single SE pin")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN")
    parser.add_argument("--out", help="netlist with the broken chain")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances, loads = parse(text)
    chained = set()
    chains = []
    try:
        for chain in range(CHAINS):
            chains.append(trace(chain, instances, loads, chained))
    except ValueError as error:
        print(f"trace_chains: {error}", file=sys.stderr)
        return 1

    flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDFH"))
    if flops != len(chained):
        print(f"trace_chains: {flops - len(chained)} of {flops} scan flops are on no chain", file=sys.stderr)
        return 1

    for chain, (members, inversions) in enumerate(chains):
        print(chain, len(members), inversions % 2)

    if args.broken is not None:
        members = chains[args.broken][0]
        try:
            broken = break_chain(text, members[len(members) // 2])
        except ValueError as error:
            print(f"trace_chains: {error}", file=sys.stderr)
            return 1
        with open(args.out, "w") as handle:
            handle.write(broken)
    return 0


if __name__ == "__main__":
    sys.exit(main())
