import sys

# usage: python3 flow/power_bumps.py STRAPS [PITCH PAD]; STRAPS is the output of flow/power_straps.tcl
# bump array centred on the die, rails in a checkerboard; the feed points of a bump are the crossings of its
# net's M9 and M8 straps under its pad
straps = {}
die = None
for line in open(sys.argv[1]):
    words = line.split()
    if words[0] == "die":
        die = [int(value) / 1000 for value in words[1:5]]
    if len(words) == 6 and words[0] in ("VDD", "VSS") and words[1] in ("M8", "M9"):
        straps.setdefault((words[0], words[1]), []).append([int(value) / 1000 for value in words[2:]])

pitch = float(sys.argv[2]) if len(sys.argv) > 2 else 50.0
pad = float(sys.argv[3]) if len(sys.argv) > 3 else 25.0
width, height = die[2] - die[0], die[3] - die[1]
columns = int((width - pad) // pitch) + 1
rows = int((height - pad) // pitch) + 1
x0 = width / 2 - pitch * (columns - 1) / 2
y0 = height / 2 - pitch * (rows - 1) / 2

sources = {"VDD": [], "VSS": []}
bumps = {"VDD": [], "VSS": []}
for j in range(rows):
    for i in range(columns):
        net = "VDD" if (i + j) % 2 == 0 else "VSS"
        x, y = x0 + i * pitch, y0 + j * pitch
        bumps[net].append((x, y))
        verticals = [(s[0] + s[2]) / 2 for s in straps[(net, "M9")] if abs((s[0] + s[2]) / 2 - x) <= pad / 2]
        horizontals = [(s[1] + s[3]) / 2 for s in straps[(net, "M8")] if abs((s[1] + s[3]) / 2 - y) <= pad / 2]
        for sx in verticals:
            for sy in horizontals:
                sources[net].append((round(sx, 3), round(sy, 3)))

print(f"# {columns} x {rows} bumps at {pitch} um, first at ({x0:.2f}, {y0:.2f}), pads {pad} um", file=sys.stderr)
for net in ("VDD", "VSS"):
    print(f"# {net}: {len(bumps[net])} bumps, {len(sources[net])} points; bumps {[(round(a, 2), round(b, 2)) for a, b in bumps[net]]}", file=sys.stderr)
    print(f"sources.{net} = [" + ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in sources[net]) + "]")
