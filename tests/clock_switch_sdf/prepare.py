#!/usr/bin/env python3
"""Cell and SRAM models with delay parameters, and the netlist with each instance's delays from the SDF.

usage: prepare.py models KIT_FOLDER SRAM_FOLDER OUTPUT
       prepare.py delays SDF NETLIST MODELS_FOLDER OUTPUT_NETLIST min|max
"""

import glob
import json
import os
import re
import sys


def fail(message):
    sys.exit("prepare: " + message)


def declared(text, kind):
    names = []
    for match in re.finditer(r"^\s*%s\s+([^;\[]*);" % kind, text, re.M):
        names += [name.strip() for name in match.group(1).split(",")]
    return names


def parameters(inputs, pairs):
    lines = [f"\tparameter real PIN_{a}_RISE = 0.0, PIN_{a}_FALL = 0.0;\n" for a in inputs]
    lines += [f"\tparameter real PATH_{a}_{y}_RISE = 0.0, PATH_{a}_{y}_FALL = 0.0;\n" for a, y in pairs]
    return "".join(lines)


def cell_models(kit, output):
    # Every input gets its wire delay at the pin, and every path a rise and a fall delay, all set per instance.
    # Each specify block keeps one plain path for each input and output pair, as the SDF gives one arc a pair, and
    # Icarus refuses the kit's edge paths under ifnone. A path delay counts from the port, so it carries the pin's
    # wire delay as well. Timing checks go with the gates that only form their conditions, and the checks' delayed
    # copies of the inputs become the pin-delayed inputs.
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    if len(files) < 5:
        fail(f"kit models not found in {kit}")
    modules = []
    primitives = []
    table = {}
    path = re.compile(r"\(\s*(?:posedge|negedge)?\s*(\w+)\s*[=*]>\s*\(?\s*(\w+)")
    for name in files:
        source = open(name).read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", source, re.S | re.M):
            text = match.group(0)
            inputs = declared(text, "input")
            pairs = []
            specify = re.search(r"^\s*specify\b(.*?)^\s*endspecify\b", text, re.S | re.M)
            if specify:
                for line in specify.group(1).splitlines():
                    found = path.search(line)
                    if "$" not in line and found and found.groups() not in pairs:
                        pairs.append(found.groups())
                block = "\tspecify\n" + "".join(f"\t\t({a} => {y}) = (PATH_{a}_{y}_RISE, PATH_{a}_{y}_FALL);\n"
                                                for a, y in pairs) + "\tendspecify\n"
                text = text[:specify.start()] + block + text[specify.end():].lstrip("\n")
            text = re.sub(r"^\s*// Timing\n.*?(?=^\s*specify\b|^endmodule)", "", text, flags=re.S | re.M)

            # pin delays: on the checks' copies where the model has them, else on new wires that the function uses
            copies = re.search(r"^\s*wire (delayed_[\w, ]*);\n", text, re.M)
            if copies:
                names = [item.strip() for item in copies.group(1).split(",")]
                if sorted(item[8:] for item in names) != sorted(inputs):
                    fail(f"{match.group(1)} has delayed copies of {names}, inputs {inputs}")
                assigns = "".join(f"\tassign #(PIN_{a}_RISE, PIN_{a}_FALL) delayed_{a} = {a};\n" for a in inputs)
                text = text[:copies.end()] + assigns + text[copies.end():]
            elif inputs:
                last = list(re.finditer(r"^\s*(input|output)\b.*;\n", text, re.M))[-1]
                body = text[last.end():]
                cut = re.search(r"^\s*specify\b|^endmodule", body, re.M).start()
                function = body[:cut]
                for a in inputs:
                    function = re.sub(r"\b%s\b" % a, f"{a}_pin", function)
                wires = "".join(f"\twire {a}_pin;\n\tassign #(PIN_{a}_RISE, PIN_{a}_FALL) {a}_pin = {a};\n"
                                for a in inputs)
                text = text[:last.end()] + wires + function + body[cut:]
            last = list(re.finditer(r"^\s*(input|output)\b.*;\n", text, re.M))[-1]
            text = text[:last.end()] + parameters(inputs, pairs) + text[last.end():]
            modules.append((match.group(1), text))
            table[match.group(1)] = {"inputs": inputs, "paths": [list(pair) for pair in pairs]}
        primitives += re.findall(r"^`ifdef _udp_def_.*?^`endif", source, re.S | re.M)

    with open(os.path.join(output, "cells.v"), "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("\n".join(primitives) + "\n")
        for vt in ("R", "L", "SL"):
            for cell, text in modules:
                out.write("`celldefine\n" + text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") + "\n`endcelldefine\n")
    return table


def sram_models(folder, output, table):
    # the read clock's wire delay and its clock-to-output delay; the wire delays into the vector pins are left out
    ports = {"fakeram_256x128": (["clk"], "clk", "rd_out"), "fakeram_256x64": (["clk"], "clk", "rd_out"),
             "fakeregfile_128x64": (["wclk", "rclk"], "rclk", "rdata_out")}
    with open(os.path.join(output, "srams.v"), "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for module, (clocks, clock, data) in ports.items():
            name = os.path.join(folder, module + ".sv")
            if not os.path.exists(name):
                fail(f"SRAM model {name} not found")
            text = open(name).read()
            declaration = re.search(r"output\s+logic\s+(\[\d+:0\])\s+%s\b" % data, text)
            if not declaration:
                fail(f"no output {data} in {name}")
            width = declaration.group(1)
            text = text.replace(declaration.group(0), f"output wire {width} {data}")
            text = re.sub(r"\b%s(\s*<=)" % data, r"%s_q\1" % data, text)
            for pin in clocks:
                if not re.search(r"posedge %s\b" % pin, text):
                    fail(f"no posedge {pin} in {name}")
                text = re.sub(r"posedge %s\b" % pin, f"posedge {pin}_pin", text)
            header = text.index(");\n") + 3
            added = parameters(clocks, [(clock, data)]).replace("\t", "  ")
            added += "".join(f"  wire {pin}_pin;\n  assign #(PIN_{pin}_RISE, PIN_{pin}_FALL) {pin}_pin = {pin};\n"
                             for pin in clocks)
            added += (f"  logic {width} {data}_q;\n  assign {data} = {data}_q;\n\n"
                      f"  specify\n    ({clock} *> {data}) = (PATH_{clock}_{data}_RISE, PATH_{clock}_{data}_FALL);\n"
                      f"  endspecify\n")
            text = text[:header] + "\n" + added + text[header:]
            out.write(text + "\n")
            table[module] = {"inputs": clocks, "paths": [[clock, data]]}


def read_sdf(source, choice):
    # Arcs and wire delays, each triple's minimum or maximum in ns. A pair with an unconditional arc takes it; a
    # pair with conditional arcs alone (the XOR and XNOR cells) takes their largest or smallest. Timing checks are
    # left out.
    triple = re.compile(r"\(([^()]*)\)")
    paths = {}
    conditional = {}
    pins = {}
    divisor = None
    instance = None
    skip_timing = False
    condition = False

    def pick(text):
        values = [float(v) for v in text.split(":") if v.strip()]
        if not values:
            return None
        return (min(values) if choice == "min" else max(values)) / divisor

    # an empty rise or fall takes the other transition's delay
    def rise_fall(text):
        values = [pick(v) for v in triple.findall(text)]
        if len(values) == 1:
            values *= 2
        if len(values) != 2 or values == [None, None]:
            fail(f"unexpected delays {text} in {source}")
        return [value if value is not None else other for value, other in zip(values, reversed(values))]

    for line in open(source):
        stripped = line.strip()
        if skip_timing:
            skip_timing = not line.startswith("  )")
            continue
        if stripped == "(TIMINGCHECK":
            skip_timing = True
        elif stripped.startswith("(COND"):
            condition = True
            if "(IOPATH" in stripped:
                stripped = stripped[stripped.index("(IOPATH"):]
        elif stripped.startswith("(TIMESCALE"):
            unit = re.fullmatch(r"\(TIMESCALE\s*1\s*(ps|ns)\)", stripped)
            if not unit:
                fail(f"unexpected {stripped} in {source}")
            divisor = 1000.0 if unit.group(1) == "ps" else 1.0
        elif stripped.startswith("(INSTANCE"):
            instance = stripped[len("(INSTANCE"):-1].strip()
        if stripped.startswith("(IOPATH"):
            if condition:
                stripped = stripped[:-1]
            fields = stripped[1:-1].split(None, 3)
            output = fields[2].split("[")[0]
            delays = rise_fall(fields[3])
            arcs = (conditional if condition else paths).setdefault(instance, {})
            known = arcs.get((fields[1], output))
            if known:
                merge = min if choice == "min" and condition else max
                delays = [merge(a, b) for a, b in zip(known, delays)]
            arcs[(fields[1], output)] = delays
            condition = False
        elif stripped.startswith("(INTERCONNECT"):
            fields = stripped[1:-1].split(None, 3)
            load = fields[2]
            if "." in load and "[" not in load:
                cell, pin = load.rsplit(".", 1)
                pins.setdefault(cell, {})[pin] = rise_fall(fields[3])
    if divisor is None:
        fail(f"no TIMESCALE in {source}")
    for instance, arcs in conditional.items():
        for pair, delays in arcs.items():
            paths.setdefault(instance, {}).setdefault(pair, delays)
    return paths, pins


def delays(source, netlist, models, output, choice):
    table = json.load(open(os.path.join(models, "models.json")))
    paths, pins = read_sdf(source, choice)
    header = re.compile(r"^ (\w+) (\w+) \(")
    annotated = 0
    unknown = set()
    without = 0
    left = 0
    with open(output, "w") as out:
        for line in open(netlist):
            match = header.match(line)
            if match:
                cell, instance = match.groups()
                model = table.get(re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell))
                if model is None:
                    unknown.add(cell)
                else:
                    own_pins = pins.get(instance, {})
                    own_paths = paths.get(instance, {})
                    values = []
                    for pin in model["inputs"]:
                        rise, fall = own_pins.get(pin, (0.0, 0.0))
                        values += [(f"PIN_{pin}_RISE", rise), (f"PIN_{pin}_FALL", fall)]
                    for a, y in model["paths"]:
                        if (a, y) not in own_paths:
                            without += 1
                            continue
                        wire = max(own_pins.get(a, (0.0, 0.0)))
                        rise, fall = own_paths[(a, y)]
                        values += [(f"PATH_{a}_{y}_RISE", rise + wire), (f"PATH_{a}_{y}_FALL", fall + wire)]
                    left += len(set(own_paths) - {tuple(pair) for pair in model["paths"]})
                    settings = ", ".join(f".{name}({value:.4f})" for name, value in values if value != 0.0)
                    if settings:
                        line = f" {cell} #({settings}) {instance} (" + line[match.end():]
                        annotated += 1
            out.write(line)
    if unknown:
        fail("no model for " + " ".join(sorted(unknown)))
    print(f"prepare: delays on {annotated} instances, {without} model paths without an SDF arc, "
          f"{left} SDF arcs without a model path")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "models":
        models = cell_models(sys.argv[2], sys.argv[4])
        sram_models(sys.argv[3], sys.argv[4], models)
        json.dump(models, open(os.path.join(sys.argv[4], "models.json"), "w"), indent=1)
        print(f"prepare: {len(models)} models")
    elif len(sys.argv) == 7 and sys.argv[1] == "delays" and sys.argv[6] in ("min", "max"):
        delays(*sys.argv[2:7])
    else:
        fail(__doc__)
