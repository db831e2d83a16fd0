import sys

import klayout.db as db

gds, facts_path = sys.argv[1:3]
facts = {}
corridors = []
with open(facts_path) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "corridor":
            corridors.append((int(words[1]), int(words[2])))
        elif len(words) == 2:
            facts[words[0]] = int(words[1])

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
failures = 0


def row(ok, name, figure):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL':4} {name:28} {figure}")


# Outline in database units of the DEF (1 nm)
top = layout.cell("tbr_top")
scale = layout.dbu / 0.001
box = top.bbox() if top else db.Box()
width = round(box.width() * scale)
height = round(box.height() * scale)
row(tops == ["tbr_top"] and width == facts["width"] and height == facts["height"], "GDS outline",
    f"top cells {tops}, {width / 1000:.3f} x {height / 1000:.3f} um (DEF {facts['width'] / 1000:.3f} x {facts['height'] / 1000:.3f})")

# M7 (70/0) inside the corridors, cells and wires flattened
m7 = layout.find_layer(70, 0)
inside = 0
total = 0
if m7 is not None and top:
    region = db.Region(top.begin_shapes_rec(m7))
    total = region.count()
    for lx, ux in corridors:
        window = db.Box(round(lx / scale), round(box.bottom), round(ux / scale), round(box.top))
        inside += (region & db.Region(window)).count()
row(total > 0 and len(corridors) > 0 and inside == 0, "GDS M7 corridors",
    f"{inside} of {total} M7 shapes inside {len(corridors)} corridors")
sys.exit(1 if failures else 0)
