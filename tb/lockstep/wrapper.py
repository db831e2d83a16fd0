#!/usr/bin/env python3
import re
import sys

USAGE = "usage: wrapper.py RTL_TOP.sv OUT.sv"

# Held at 0 in both designs, and scan_out is not compared, as in the sign-off
HELD = {"scan_en": "1'b0", "scan_mode": "1'b0"}
NOT_COMPARED = {"scan_out"}


# Data outputs and the valid that qualifies them (interface, Ports)
def qualifier(name):
    match = re.match(r"(phy\d_tx)_(data|bytes)$|(phy\d_txvec)_data$", name)
    if match:
        return f"{match.group(1) or match.group(3)}_valid"
    if re.match(r"axi_ar(addr|len|size|burst|id)$", name):
        return "axi_arvalid"
    if name in ("hq_sts_data", "ring_out_data"):
        return name.replace("_data", "_valid")
    return None


def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    header = text[text.index("module tbr_top"):text.index(");")]
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)
    if not ports:
        sys.exit(f"wrapper: no ports found in {path}")
    return [(direction, width or "", name) for direction, width, name in ports]


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    ports = read_ports(sys.argv[1])
    compared = [(width, name) for direction, width, name in ports
                if direction == "output" and name not in NOT_COMPARED]

    lines = [f"// Written by tb/lockstep/wrapper.py from {sys.argv[1]}"]
    lines.append("module tbr_top #(")
    lines.append("  parameter int PHY_FIFO_DEPTH = 8")
    lines.append(") (")
    declarations = [f"  {direction} logic {width + ' ' if width else ''}{name}" for direction, width, name in ports]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")

    lines.append("  // RTL, SEEN BY THE BENCH")
    lines.append("  tbr_top_rtl #(.PHY_FIFO_DEPTH(PHY_FIFO_DEPTH)) rtl (")
    connections = [f"    .{name}({HELD.get(name, name)})" for _, _, name in ports]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # The twin starts from its own random state, so that an output bit in
    # which the two RTL copies differ is an X of the RTL.
    for prefix, module, comment in (("twin", "tbr_top_rtl #(.PHY_FIFO_DEPTH(PHY_FIFO_DEPTH))", "RTL TWIN"),
                                    ("gates", "tbr_top_gates", "NETLIST")):
        lines.append(f"  // {comment}")
        for direction, width, name in ports:
            if direction == "output":
                lines.append(f"  logic {width + ' ' if width else ''}{prefix}_{name};")
        lines.append("")
        lines.append(f"  {module} {prefix} (")
        connections = []
        for direction, _, name in ports:
            signal = f"{prefix}_{name}" if direction == "output" else HELD.get(name, name)
            connections.append(f"    .{name}({signal})")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    lines.append(f"  localparam int PORTS = {len(compared)};")
    lines.append("")
    lines.append("  // OUTPUT PAIRS")
    lines.append("  function automatic void compare_ports(input string edge_name);")
    for _, name in compared:
        valid = qualifier(name)
        data = "1'b1" if valid else "1'b0"
        valid = valid or "1'b1"
        lines.append(f"    compare_port(\"{name}\", edge_name, $bits({name}), {data}, {valid}, "
                     f"{name}, twin_{name}, gates_{name});")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  `include \"lockstep_compare.svh\"")
    lines.append("  `include \"lockstep_invariants.svh\"")
    lines.append("")
    lines.append("endmodule")

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} ports, {len(compared)} outputs compared")


if __name__ == "__main__":
    main()
