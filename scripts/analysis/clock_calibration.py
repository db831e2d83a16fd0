#!/usr/bin/env python3
"""Compare estimated clock arrivals and clock-net parasitics with extraction.

Usage:
  clock_calibration.py arrivals ESTIMATE EXTRACTED
      ESTIMATE and EXTRACTED are dumps of scripts/analysis/clock_arrivals.tcl
      on the same tree. Prints, per clk_core region, extracted less estimated
      arrival at the registers' clock pins (all of them, and below the
      regional gate where the region has one).
  clock_calibration.py nets ESTIMATE_SPEF EXTRACTED_SPEF ARRIVALS
      Sums each clock net's wire capacitance and resistance in two SPEF
      files (units read from their headers) over the nets named in an
      arrivals dump, by kind of net, and prints extracted over estimated.
Any unreadable input stops the script with an error.
"""
import collections
import re
import statistics
import sys

GATES = {
    "lane0": "g_lane0.u_icg/CLK", "lane1": "g_lane1.u_icg/CLK",
    "lane2": "g_lane2.u_icg/CLK", "stage": "g_stage.u_icg/CLK",
    "fill": "g_fill.u_icg/CLK", "select": "g_select.u_icg/CLK",
    "config": "g_config.u_icg/CLK",
}
REGION = re.compile(r"clk_(lane\d|stage|fill|select|config|free_[a-z0-9]+?)(_part\d+|_s\d+|_y|$|_)")


def load(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unreadable line")
            arrivals[fields[0]] = (float(fields[1]), fields[2])
    if not arrivals:
        sys.exit(f"{path}: no arrivals")
    return arrivals


def region_of(net):
    match = REGION.search(net)
    return match.group(1) if match else None


def arrivals(estimate_path, extracted_path):
    estimate = load(estimate_path)
    extracted = load(extracted_path)
    missing = [pin for pin in extracted if pin not in estimate]
    if missing:
        sys.exit(f"{len(missing)} pins of {extracted_path} not in {estimate_path}, first {missing[0]}")
    regions = collections.defaultdict(list)
    for pin, (arrival, net) in extracted.items():
        inst, port = pin.rsplit("/", 1)
        # registers of the 270 to 350 ps window: clock pins below a branch
        if port != "CLK" or ".u_icg" in inst or estimate[pin][0] < 200.0:
            continue
        region = region_of(estimate[pin][1])
        if region is None:
            sys.exit(f"no region in net {estimate[pin][1]} of {pin}")
        regions[region].append(pin)
    print(f"{'region':8} {'pins':>5} {'est min':>8} {'est max':>8} {'ext min':>8} {'ext max':>8}"
          f" {'diff mean':>9} {'sd':>5} {'min':>6} {'max':>6} {'below gate':>10}")
    everything = []
    for region in sorted(regions):
        pins = regions[region]
        diffs = [extracted[p][0] - estimate[p][0] for p in pins]
        everything += diffs
        below = ""
        if region in GATES:
            gate = GATES[region]
            below_diffs = [(extracted[p][0] - extracted[gate][0]) - (estimate[p][0] - estimate[gate][0])
                           for p in pins]
            below = f"{statistics.mean(below_diffs):10.1f}"
        print(f"{region:8} {len(pins):5d} {min(estimate[p][0] for p in pins):8.1f}"
              f" {max(estimate[p][0] for p in pins):8.1f} {min(extracted[p][0] for p in pins):8.1f}"
              f" {max(extracted[p][0] for p in pins):8.1f} {statistics.mean(diffs):9.1f}"
              f" {statistics.pstdev(diffs):5.1f} {min(diffs):6.1f} {max(diffs):6.1f} {below}")
    print(f"all      {len(everything):5d} extracted less estimated {min(everything):.1f} to {max(everything):.1f} ps")


def spef_units(header):
    units = {}
    for key, scale in (("C_UNIT", {"FF": 1.0, "PF": 1000.0}), ("R_UNIT", {"OHM": 0.001, "KOHM": 1.0})):
        match = re.search(r"\*" + key + r"\s+(\S+)\s+(\S+)", header)
        if not match or match.group(2) not in scale:
            sys.exit(f"no readable *{key} in the SPEF header")
        units[key] = float(match.group(1)) * scale[match.group(2)]
    return units["C_UNIT"], units["R_UNIT"]


def spef_nets(path, wanted):
    with open(path) as handle:
        text = handle.read()
    head = text[:4000]
    c_unit, r_unit = spef_units(head)
    names = {}
    nets = {}
    current = None
    section = None
    for line in text.split("\n"):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            if re.match(r"^\*\d+ ", line):
                key, value = line.split()
                names[key] = value.replace("\\", "")
                continue
            if line.strip() == "":
                continue
            section = None
        if line.startswith("*D_NET"):
            fields = line.split()
            name = names.get(fields[1], fields[1].replace("\\", ""))
            name = name[:-2] if name.endswith("_y") else name
            current = name if name in wanted else None
            if current:
                nets[current] = [float(fields[2]) * c_unit, 0.0]
            section = "net"
            continue
        if current is None:
            continue
        if line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = "other"
        elif line.startswith("*END"):
            current = None
        elif section == "res":
            fields = line.split()
            if len(fields) == 4:
                nets[current][1] += float(fields[3]) * r_unit
    return nets


def kind(name):
    if name.startswith("clk_pad"):
        return "pad"
    if "leaf" in name:
        return "leaf"
    if name.startswith("clknet") or name.startswith("clkbuf"):
        return "level"
    return "gate, trunk"


def nets(estimate_path, extracted_path, arrivals_path):
    wanted = {net[:-2] if net.endswith("_y") else net for _, net in load(arrivals_path).values()}
    estimate = spef_nets(estimate_path, wanted)
    extracted = spef_nets(extracted_path, wanted)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cap, res) in estimate.items():
        if name not in extracted or cap < 0.5:
            continue
        row = groups[kind(name)]
        row[0] += 1
        row[1] += cap
        row[2] += extracted[name][0]
        row[3] += res
        row[4] += extracted[name][1]
    if not groups:
        sys.exit("no clock net in both SPEF files")
    print(f"{'nets':12} {'count':>5} {'C est fF':>9} {'C ext fF':>9} {'ratio':>6} {'R est k':>8} {'R ext k':>8} {'ratio':>6}")
    for name in ("leaf", "level", "gate, trunk", "pad"):
        if name in groups:
            count, ce, cx, re_, rx = groups[name]
            print(f"{name:12} {count:5d} {ce:9.1f} {cx:9.1f} {cx / ce:6.3f} {re_:8.1f} {rx:8.1f} {rx / re_:6.3f}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "arrivals":
        arrivals(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "nets":
        nets(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit(__doc__)
