import re
import sys

# ARGUMENTS
saif_file, table_file, scope = sys.argv[1:4]

# Every net inside the scope, under its flat name (u_lane0.u_align.prev_q[31])
# with its transitions per second and the share of time at 1.
scale = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
scope_path = scope.split(".")
duration = None
timescale = None
blocks = []
entries = 0
with open(saif_file) as saif, open(table_file, "w") as table:
    for line in saif:
        text = line.strip()
        if text.startswith("(TIMESCALE"):
            number, unit = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text).groups()
            timescale = int(number) * scale[unit]
        elif text.startswith("(DURATION"):
            duration = int(re.match(r"\(DURATION\s+(\d+)\)", text).group(1))
        elif text.startswith("(INSTANCE"):
            blocks.append(text.split()[1].replace("\\", ""))
        elif text in ("(NET", "(PORT"):
            blocks.append(None)
        elif text == ")":
            if blocks:
                blocks.pop()
        elif text.startswith("(") and "(TC " in text:
            path = [name for name in blocks if name is not None]
            if path[:len(scope_path)] != scope_path:
                continue
            name = text[1:text.index(" ")].replace("\\", "")
            high = int(re.search(r"\(T1 (\d+)\)", text).group(1))
            toggles = int(re.search(r"\(TC (\d+)\)", text).group(1))
            flat = ".".join(path[len(scope_path):] + [name])
            density = toggles / (duration * timescale)
            table.write(f"{flat} {density:.6g} {high / duration:.6g}\n")
            entries += 1
if duration is None or timescale is None or entries == 0:
    sys.exit(f"ERROR no activity in {saif_file}")
print(f"{entries} nets over {duration * timescale * 1e6:.3f} us")
