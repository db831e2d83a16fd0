"""Setup optimism of the views' timing model per output, against the
distance of each output's driving cell from its pin.

Reads the flat and black-box port tables that views-check writes for each
corner (CORNER_flat.tsv, CORNER_box.tsv in its work folder) and the table of
scripts/analysis/output_buffers.tcl, and prints per corner the largest
optimism (box slack less flat slack) among outputs whose cell is within 20 um
of the pin and among the others. Stops on a missing or unreadable table.

usage: model_optimism.py CHECK_DIR OUTPUT_BUFFERS_TSV
"""
import sys


def ports(path):
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or fields[1] != "output" or fields[2] == "none":
                continue
            rows[fields[0]] = float(fields[2])
    if not rows:
        sys.exit(f"no output rows in {path}")
    return rows


def main():
    check_dir, buffers = sys.argv[1], sys.argv[2]
    distance = {}
    with open(buffers) as table:
        next(table)
        for line in table:
            port, _, _, value = line.rstrip("\n").split("\t")
            distance[port] = float(value)
    print("corner  near (<= 20 um): outputs, largest optimism   far: outputs, largest optimism")
    for corner in ("SS", "TT", "FF"):
        flat = ports(f"{check_dir}/{corner}_flat.tsv")
        box = ports(f"{check_dir}/{corner}_box.tsv")
        groups = {"near": [], "far": []}
        for port, slack in flat.items():
            if port not in box or port not in distance:
                sys.exit(f"{corner}: no box slack or distance for {port}")
            group = "near" if distance[port] <= 20.0 else "far"
            groups[group].append((box[port] - slack, port, distance[port]))
        cells = []
        for group in ("near", "far"):
            worst = max(groups[group])
            cells.append(f"{len(groups[group]):4d}, {worst[0]:5.1f} ps ({worst[1]}, {worst[2]:.0f} um)")
        print(f"{corner:6}  {cells[0]:40} {cells[1]}")


main()
