#!/usr/bin/env python3
# usage: layout.py VIEWS
import re
import sys

import klayout.db as db

views = sys.argv[1]
failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# netlist ports
ports = {}
with open(views + "/mynah_fbc.v") as netlist:
    for line in netlist:
        match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction.upper()
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (name, bit)] = direction.upper()
        if re.match(r"\s*endmodule", line):
            break
if not ports:
    fail("no ports found in mynah_fbc.v")

# abstract LEF, every line accounted for
size = None
pins = {}
obstructions = {}
section = None
pin = None
layer = None
with open(views + "/mynah_fbc.lef") as lef:
    for number, line in enumerate(lef, 1):
        text = line.strip()
        if not text:
            continue
        if match := re.fullmatch(r"PIN (\S+)", text):
            pin = match.group(1)
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
        elif match := re.fullmatch(r"END (\S+)", text):
            if section == "pin" and match.group(1) == pin:
                section = None
            elif match.group(1) not in ("UNITS", "mynah_fbc", "LIBRARY"):
                fail("LEF line %d: unexpected %s" % (number, text))
        elif text == "OBS":
            section = "obs"
        elif text == "END":
            if section == "obs":
                section = None
        elif match := re.fullmatch(r"DIRECTION (\w+) ;", text):
            pins[pin]["direction"] = match.group(1)
        elif match := re.fullmatch(r"USE (\w+) ;", text):
            pins[pin]["use"] = match.group(1)
        elif match := re.fullmatch(r"LAYER (\w+) ;", text):
            layer = match.group(1)
        elif match := re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text):
            rect = tuple(float(value) for value in match.groups())
            if section == "pin":
                pins[pin]["shapes"].append((layer, rect))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(rect)
            else:
                fail("LEF line %d: rectangle outside a pin or OBS" % number)
        elif match := re.fullmatch(r"SIZE (\S+) BY (\S+) ;", text):
            size = (float(match.group(1)), float(match.group(2)))
        elif text == "PORT" or re.fullmatch(
            r"(VERSION \S+|BUSBITCHARS \S+|DIVIDERCHAR \S+|UNITS|DATABASE MICRONS \d+|MACRO mynah_fbc|"
            r"FOREIGN mynah_fbc 0 0|CLASS BLOCK|SYMMETRY [XY R90 ]+) ?;?", text
        ):
            pass
        else:
            fail("LEF line %d not parsed: %s" % (number, text))
if size is None:
    fail("LEF has no SIZE")
    size = (0.0, 0.0)
width, height = size
print("LEF: %s by %s um, %d pins" % (width, height, len(pins)))

# signal pins: one per port, on the edge and layers of its interface
signal_layers = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7"), "south": ("M5", "M7")}


def expected_side(name):
    if name.endswith("_rst_n"):
        return "south"
    if name.startswith("fab_"):
        return "west"
    if name.startswith("pln_"):
        return "east"
    if name.startswith("pt_in"):
        return "north"
    return "south"


def side_of(rect):
    x0, y0, x1, y1 = rect
    sides = []
    if abs(x0) < 1e-6:
        sides.append("west")
    if abs(x1 - width) < 1e-6:
        sides.append("east")
    if abs(y0) < 1e-6:
        sides.append("south")
    if abs(y1 - height) < 1e-6:
        sides.append("north")
    return sides


for name in sorted(set(ports) - set(pins)):
    fail("port %s has no LEF pin" % name)
for name in sorted(set(pins) - set(ports) - {"VDD", "VSS"}):
    fail("LEF pin %s is not a netlist port" % name)
centres = {}
sides = {}
for name in sorted(set(pins) & set(ports)):
    pin = pins[name]
    if pin["direction"] != ports[name]:
        fail("pin %s is %s in the LEF and %s in the netlist" % (name, pin["direction"], ports[name]))
    if pin["use"] != "SIGNAL":
        fail("pin %s has USE %s" % (name, pin["use"]))
    if len(pin["shapes"]) != 1:
        fail("pin %s has %d shapes" % (name, len(pin["shapes"])))
        continue
    layer, rect = pin["shapes"][0]
    side = expected_side(name)
    found = side_of(rect)
    sides[side] = sides.get(side, 0) + 1
    if found != [side]:
        fail("pin %s on %s, expected %s" % (name, "/".join(found) or "no edge", side))
    if layer not in signal_layers[side]:
        fail("pin %s on %s, expected %s" % (name, layer, " or ".join(signal_layers[side])))
    centres[name] = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
print("signal pins: " + ", ".join("%d %s" % (count, side) for side, count in sorted(sides.items())))
crossed = [bit for bit in range(280) if "pt_in[%d]" % bit in centres and "pt_out[%d]" % bit in centres
           and abs(centres["pt_in[%d]" % bit][0] - centres["pt_out[%d]" % bit][0]) > 1e-6]
if crossed:
    fail("%d pass-through bits with pt_in and pt_out at different x, first bit %d" % (len(crossed), crossed[0]))

# supply pins: every M8 and M9 strap of the plan's pitch, and nothing else
strap_pitch = 8.1
strap_width = 1.6
strap_offset = {"VSS": 5.08, "VDD": 8.28}
strap_count = {"M8": 28, "M9": 23}
supply_rects = {}
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if net not in pins:
        fail("LEF has no %s pin" % net)
        continue
    if pins[net]["use"] != use:
        fail("%s has USE %s, expected %s" % (net, pins[net]["use"], use))
    for layer in ("M8", "M9"):
        rects = [rect for shape_layer, rect in pins[net]["shapes"] if shape_layer == layer]
        supply_rects.setdefault(layer, []).extend(rects)
        if len(rects) != strap_count[layer]:
            fail("%s has %d straps on %s, the grid has %d" % (net, len(rects), layer, strap_count[layer]))
        for x0, y0, x1, y1 in rects:
            low, high, along_low, along_high, extent = (
                (y0, y1, x0, x1, width) if layer == "M8" else (x0, x1, y0, y1, height))
            step = ((low + high) / 2 - strap_offset[net]) / strap_pitch
            if abs(high - low - strap_width) > 1e-3 or abs(step - round(step)) > 1e-3:
                fail("%s strap on %s at %.3f is off the %.1f um grid" % (net, layer, (low + high) / 2, strap_pitch))
            if along_low > 1.1 or along_high < extent - 1.1:
                fail("%s strap on %s runs only from %.3f to %.3f" % (net, layer, along_low, along_high))
    other = sorted({shape_layer for shape_layer, rect in pins[net]["shapes"]} - {"M8", "M9"})
    if other:
        fail("%s has shapes on %s" % (net, " ".join(other)))
print("supply pins: " + ", ".join(
    "%s %d on M8, %d on M9" % (net, sum(1 for shape in pins.get(net, {"shapes": []})["shapes"] if shape[0] == "M8"),
                              sum(1 for shape in pins.get(net, {"shapes": []})["shapes"] if shape[0] == "M9"))
    for net in ("VDD", "VSS")))

# obstructions over the whole outline on every metal the block uses
used_layers = ["M%d" % index for index in range(1, 10)]
for layer in used_layers:
    region = db.Region()
    for x0, y0, x1, y1 in obstructions.get(layer, []):
        region.insert(db.DBox(x0, y0, x1, y1).to_itype(0.001))
    outline = db.Region(db.DBox(0, 0, width, height).to_itype(0.001))
    if not (outline - region).is_empty():
        fail("OBS on %s does not cover the outline" % layer)
print("obstructions: " + " ".join(layer for layer in used_layers if layer in obstructions))

# GDS: the supply pins hold all of M8 and M9, and the SRAMs are empty cells
layout = db.Layout()
layout.read(views + "/mynah_fbc.gds")
top = layout.top_cell()
if top is None or top.name != "mynah_fbc":
    fail("GDS top cell is %s, expected mynah_fbc" % (top.name if top else "missing"))
else:
    dbu = layout.dbu
    for layer, number in (("M8", 80), ("M9", 90)):
        index = layout.find_layer(number, 0)
        metal = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        metal.merge()
        pins_region = db.Region()
        for x0, y0, x1, y1 in supply_rects.get(layer, []):
            pins_region.insert(db.DBox(x0, y0, x1, y1).to_itype(dbu))
        outside = metal - pins_region
        missing = pins_region - metal
        if metal.is_empty():
            fail("GDS has no %s" % layer)
        if not outside.is_empty():
            fail("GDS has %.3f um2 of %s outside the supply pins" % (outside.area() * dbu * dbu, layer))
        if not missing.is_empty():
            fail("%.3f um2 of the %s supply pins have no metal in the GDS" % (missing.area() * dbu * dbu, layer))
        print("GDS %s: %.1f um2, all within the supply pins" % (layer, metal.area() * dbu * dbu))
    expected_macros = {"fakeram_256x128": 4, "fakeram_256x64": 5, "fakeregfile_128x64": 4}
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in expected_macros:
            placed[name] = placed.get(name, 0) + 1
    for name, count in expected_macros.items():
        cell = layout.cell(name)
        if cell is None:
            fail("GDS has no cell %s" % name)
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        if shapes or cell.child_cells():
            fail("GDS cell %s is not empty (%d shapes)" % (name, shapes))
        if placed.get(name, 0) != count:
            fail("GDS places %d of %s, the design has %d" % (placed.get(name, 0), name, count))
        print("GDS %s: %d placed, empty" % (name, placed.get(name, 0)))

print("layout: %d failures" % len(failures))
sys.exit(1 if failures else 0)
