import re
import struct
import sys
import zlib

import numpy

# ARGUMENTS
geometry_file, guide_file, route_script, log_file, report_file, picture_file, run = sys.argv[1:8]
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]

# GEOMETRY
tracks = {}
margin = {}
direction = {}
blocks = {layer: [] for layer in layers}
regions = {}
for line in open(geometry_file):
    fields = line.split()
    if fields[0] == "die":
        die = [int(value) for value in fields[1:5]]
    elif fields[0] == "tracks":
        direction[fields[1]] = fields[2]
        tracks[fields[1]] = numpy.array([int(value) for value in fields[3:]])
    elif fields[0] == "rule":
        margin[fields[1]] = int(fields[2]) // 2 + int(fields[3])
    elif fields[0] == "block":
        blocks[fields[1]].append([int(value) for value in fields[2:6]])
    elif fields[0] == "region":
        regions[fields[1]] = [int(value) for value in fields[2:6]]
if sorted(tracks) != sorted(layers) or "crossbar" not in regions:
    sys.exit(f"ERROR incomplete geometry in {geometry_file}")

# LAYER ADJUSTMENTS
# The flow's own settings, later lines over earlier ones.
adjustment = {}
for line in open(route_script):
    match = re.match(r"\s*set_global_routing_layer_adjustment\s+(M\d)(?:-(M\d))?\s+([\d.]+)", line)
    if match:
        first = int(match.group(1)[1:])
        last = int((match.group(2) or match.group(1))[1:])
        for number in range(first, last + 1):
            adjustment[f"M{number}"] = float(match.group(3))
if not set(layers) <= set(adjustment):
    sys.exit(f"ERROR no layer adjustment for {sorted(set(layers) - set(adjustment))} in {route_script}")

# GUIDES
# Each guide box of a net covers whole global-route cells, and one that spans
# several cells along its layer's direction takes one track on each edge
# between them. The cell size is the smallest box.
guides = {layer: [] for layer in layers}
for line in open(guide_file):
    fields = line.split()
    if len(fields) == 5 and fields[4] in guides:
        guides[fields[4]].append([int(value) for value in fields[:4]])
boxes = numpy.array(guides["M2"])
if len(boxes) == 0:
    sys.exit(f"ERROR no guides in {guide_file}")
cell = int(min((boxes[:, 2] - boxes[:, 0]).min(), (boxes[:, 3] - boxes[:, 1]).min()))
columns = die[2] // cell
rows = die[3] // cell


def span(low, high, count):
    return min(low // cell, count - 1), min(max(high // cell - 1, low // cell), count - 1)


# DEMAND AND CAPACITY PER EDGE
# Horizontal layers have edges between neighbouring columns, vertical layers
# between neighbouring rows. A track is blocked along any supply wire, macro
# shape or blockage that comes within half a wire and a spacing of it. An
# edge's capacity is the free tracks of the fuller of its two cells, less the
# flow's adjustment.
demand = {}
capacity = {}
for layer in layers:
    horizontal = direction[layer] == "horizontal"
    steps = numpy.zeros((rows, columns))
    for xmin, ymin, xmax, ymax in guides[layer]:
        column_low, column_high = span(xmin, xmax, columns)
        row_low, row_high = span(ymin, ymax, rows)
        if horizontal and column_high > column_low:
            steps[row_low:row_high + 1, column_low] += 1
            steps[row_low:row_high + 1, column_high] -= 1
        elif not horizontal and row_high > row_low:
            steps[row_low, column_low:column_high + 1] += 1
            steps[row_high, column_low:column_high + 1] -= 1
    used = numpy.cumsum(steps, axis=1 if horizontal else 0)
    demand[layer] = used[:, :-1] if horizontal else used[:-1, :]

    positions = numpy.sort(tracks[layer])
    across, along = (rows, columns) if horizontal else (columns, rows)
    track_band = numpy.minimum(positions // cell, across - 1)
    counts = numpy.bincount(track_band, minlength=across).astype(float)
    blocked = numpy.zeros((across, along))
    for xmin, ymin, xmax, ymax in blocks[layer]:
        low, high, start, end = (ymin, ymax, xmin, xmax) if horizontal else (xmin, xmax, ymin, ymax)
        first = numpy.searchsorted(positions, low - margin[layer], side="right")
        last = numpy.searchsorted(positions, high + margin[layer], side="left")
        if last <= first:
            continue
        cell_low, cell_high = span(start, end, along)
        borders = numpy.arange(cell_low, cell_high + 2) * cell
        overlap = numpy.clip(numpy.minimum(borders[1:], end) - numpy.maximum(borders[:-1], start), 0, None) / cell
        bands = track_band[first:last]
        numpy.add.at(blocked, (bands[:, None], numpy.arange(cell_low, cell_high + 1)[None, :]), overlap[None, :])
    free = numpy.clip(counts[:, None] - blocked, 0, None)
    if not horizontal:
        free = free.T
    if horizontal:
        capacity[layer] = numpy.minimum(free[:, :-1], free[:, 1:]) * (1 - adjustment[layer])
    else:
        capacity[layer] = numpy.minimum(free[:-1, :], free[1:, :]) * (1 - adjustment[layer])


def window_ratio(layer, size=3):
    # Demand over capacity summed over size x size edges around each one, so
    # that a single edge beside a supply strap does not stand out.
    def box_sum(values):
        padded = numpy.pad(values, size // 2)
        total = padded.cumsum(0).cumsum(1)
        total = numpy.pad(total, ((1, 0), (1, 0)))
        return (total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size])
    used = box_sum(demand[layer])
    room = box_sum(capacity[layer])
    with numpy.errstate(divide="ignore", invalid="ignore"):
        return numpy.where(room >= 1, used / numpy.maximum(room, 1), numpy.nan)


def edge_mask(layer, box):
    horizontal = direction[layer] == "horizontal"
    shape = demand[layer].shape
    row_index, column_index = numpy.indices(shape)
    x = (column_index + (1.0 if horizontal else 0.5)) * cell
    y = (row_index + (0.5 if horizontal else 1.0)) * cell
    return (x >= box[0]) & (x <= box[2]) & (y >= box[1]) & (y <= box[3])


# ROUTER TOTALS
# The router's own resources and demand per layer, from its log, beside this
# count over the whole die.
router = {}
text = open(log_file).read()
table = text[text.rindex("Final congestion report"):]
for layer in layers:
    match = re.search(rf"^{layer}\s+(\d+)\s+(\d+)\s+([\d.]+)%", table, re.MULTILINE)
    if not match:
        sys.exit(f"ERROR no {layer} row in the final congestion report of {log_file}")
    router[layer] = (int(match.group(1)), int(match.group(2)), float(match.group(3)))

# REPORT
groups = [
    ("crossbar", ["crossbar"]),
    ("channel 0", ["channel0"]),
    ("channel 1", ["channel1"]),
    ("channel 2", ["channel2"]),
    ("channel 3", ["channel3"]),
    ("over banks", ["bank0", "bank1", "bank2", "bank3"]),
    ("core", ["core"]),
]
lines = [f"Global-route usage per layer, run {run} (route.guide)", ""]
lines.append(f"{'region':<12} {'x (um)':>17} " + " ".join(f"{layer:>7}" for layer in layers) + "  over 80%")
for label, names in groups:
    cells = []
    hot = 0
    edges = 0
    for layer in layers:
        mask = numpy.zeros(demand[layer].shape, dtype=bool)
        for name in names:
            mask |= edge_mask(layer, regions[name])
        total_capacity = capacity[layer][mask].sum()
        total_demand = demand[layer][mask].sum()
        cells.append(f"{100 * total_demand / total_capacity:6.1f}%" if total_capacity > 0 else "     --")
        ratio = window_ratio(layer)
        open_edges = mask & ~numpy.isnan(ratio)
        edges += open_edges.sum()
        hot += (ratio[open_edges] > 0.8).sum()
    box = regions[names[0]]
    right = regions[names[-1]][2]
    lines.append(f"{label:<12} {box[0] / 1000:7.3f} - {right / 1000:7.3f} " + " ".join(cells)
                 + f"  {100 * hot / max(edges, 1):5.1f}%")
lines.append("")
lines.append(f"{'whole die':<30} " + " ".join(
    f"{100 * demand[layer].sum() / capacity[layer].sum():6.1f}%" for layer in layers) + "   (this count)")
lines.append(f"{'':<30} " + " ".join(f"{router[layer][2]:6.1f}%" for layer in layers) + "   (the router's own)")
lines.append(f"{'capacity / router':<30} " + " ".join(
    f"{capacity[layer].sum() / router[layer][0]:7.2f}" for layer in layers))
lines.append(f"{'demand / router':<30} " + " ".join(
    f"{demand[layer].sum() / router[layer][1]:7.2f}" for layer in layers))
open(report_file, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))

# PICTURE
# One panel per layer, M2 to M4 above and M5 to M7 below, north up. Each cell
# shows the fuller of its two edges on that layer, each taken over its 3 x 3
# neighbourhood: dark blue empty, green to yellow to red up to full, white
# over, in steps of a tenth. Grey cells have no free track. The
# crossbar column, the channels and the banks are outlined in black.
palette = numpy.array([[20, 30, 90], [40, 150, 70], [230, 220, 40], [210, 40, 30]], dtype=float)
gap = 6
panel_width = columns
panel_height = rows
image = numpy.full((2 * panel_height + 3 * gap, 3 * panel_width + 4 * gap, 3), 255, dtype=numpy.uint8)
for index, layer in enumerate(layers):
    horizontal = direction[layer] == "horizontal"
    ratio = window_ratio(layer)
    full = numpy.full((rows, columns), numpy.nan)
    if horizontal:
        full[:, :-1] = ratio
        full[:, 1:] = numpy.fmax(full[:, 1:], ratio)
    else:
        full[:-1, :] = ratio
        full[1:, :] = numpy.fmax(full[1:, :], ratio)
    # Steps of a tenth keep the picture small.
    steps = numpy.ceil(numpy.clip(numpy.nan_to_num(full, nan=0.0), 0, 1) * 10) / 10
    scaled = steps * (len(palette) - 1)
    low = numpy.floor(scaled).astype(int).clip(0, len(palette) - 2)
    weight = (scaled - low)[..., None]
    colours = palette[low] * (1 - weight) + palette[low + 1] * weight
    colours[numpy.isnan(full)] = [160, 160, 160]
    colours[numpy.nan_to_num(full, nan=0.0) > 1] = [255, 255, 255]
    for name in ["crossbar", "channel0", "channel1", "channel2", "channel3", "bank0", "bank1", "bank2", "bank3"]:
        xmin, ymin, xmax, ymax = (value // cell for value in regions[name])
        xmax = min(xmax, columns - 1)
        ymax = min(ymax, rows - 1)
        colours[ymin:ymax + 1, [xmin, xmax]] = 0
        colours[[ymin, ymax], xmin:xmax + 1] = 0
    top = gap + (index // 3) * (panel_height + gap)
    left = gap + (index % 3) * (panel_width + gap)
    image[top:top + panel_height, left:left + panel_width] = colours[::-1].astype(numpy.uint8)

raw = b"".join(b"\x00" + row.tobytes() for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(picture_file, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
