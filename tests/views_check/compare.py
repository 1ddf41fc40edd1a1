#!/usr/bin/env python3
# usage: compare.py BLOCK_ARCS TOP_ARCS LABEL REPORT
import re
import sys

# An arc may differ by 5 ps or 2% of its value, whichever is larger. The model takes every arc at an ideal edge on
# its pins, so the slew of a real driver into the block's first stage, which it cannot follow, moves an arc by up to
# about one buffer delay at SS, and its output tables are interpolated between load points.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02

# ports that neither view times in a functional mode, and why
UNTIMED = {
    r"cdclk_a|cdclk_b|fclk|rclk": "clock",
    r"tclk|scan_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]": "held constant by scan_mode in the functional modes",
    r"fab_snp_addr\[6\]": "no load, since a 64 B block never changes the 128 B aligned line",
}

block_file, top_file, label, report_file = sys.argv[1:5]
failures = []


def fail(message):
    failures.append(message)


def read(path):
    ports = {}
    arcs = {}
    early = {}

    def record(table, key, value):
        if key in table:
            fail("%s: %s recorded twice" % (path, " ".join(key)))
        table[key] = float(value)

    with open(path) as records:
        for number, line in enumerate(records, 1):
            text = line.strip()
            if match := re.fullmatch(r"port (\S+) (input|output)", text):
                ports[match.group(1)] = match.group(2)
            elif match := re.fullmatch(r"arc (setup|hold) (\S+) (\S+) (rise|fall) (-?\d+\.\d+)", text):
                check, port, clock, data, value = match.groups()
                record(arcs, (check, port, clock, data), value)
            elif match := re.fullmatch(r"arc output (\S+) (\S+) (rise|fall) (rise|fall) (-?\d+\.\d+)", text):
                port, clock, edge, data, value = match.groups()
                record(arcs, ("output", port, clock, edge, data), value)
            elif match := re.fullmatch(r"arc output_min (\S+) (\S+) (rise|fall) (rise|fall) (-?\d+\.\d+)", text):
                port, clock, edge, data, value = match.groups()
                record(early, ("output", port, clock, edge, data), value)
            elif match := re.fullmatch(r"unexpected (\S+) (.+)", text):
                fail("%s: unexpected path at %s: %s" % (path, match.group(1), match.group(2)))
            else:
                fail("%s line %d not parsed: %s" % (path, number, text))
    if not ports:
        fail("%s holds no ports" % path)
    return ports, arcs, early


block_ports, block_arcs, block_min = read(block_file)
top_ports, top_arcs, _ = read(top_file)


def untimed_reason(port):
    for pattern, reason in UNTIMED.items():
        if re.fullmatch(pattern, port):
            return reason
    return None


# the same ports on both sides
for port in sorted(set(block_ports) | set(top_ports)):
    if block_ports.get(port) != top_ports.get(port):
        fail("port %s is %s in the netlist and %s at the top" % (
            port, block_ports.get(port, "missing"), top_ports.get(port, "missing")))

# every port timed on both sides, or listed as untimed
timed_block = {key[1] for key in block_arcs}
timed_top = {key[1] for key in top_arcs}
untimed = 0
for port in sorted(block_ports):
    reason = untimed_reason(port)
    if reason:
        untimed += 1
        if port in timed_block or port in timed_top:
            fail("port %s is listed as untimed (%s) but has arcs" % (port, reason))
    elif port not in timed_block and port not in timed_top:
        fail("port %s has no arc in either view" % port)

# each arc against its counterpart
compared = 0
worst = (0.0, None)
out_of_tolerance = 0
for key in sorted(set(block_arcs) | set(top_arcs)):
    name = " ".join(key)
    if key not in top_arcs:
        fail("no arc in the model: %s (block %.1f ps)" % (name, block_arcs[key]))
        continue
    if key not in block_arcs:
        fail("model arc without a path in the block: %s (model %.1f ps)" % (name, top_arcs[key]))
        continue
    compared += 1
    difference = top_arcs[key] - block_arcs[key]
    if abs(difference) > abs(worst[0]):
        worst = (difference, name)
    if abs(difference) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block_arcs[key])):
        out_of_tolerance += 1
        fail("out of tolerance: %s model %.1f ps, block %.1f ps" % (name, top_arcs[key], block_arcs[key]))

# the model has no early table, so hold at the top reads the late clock to output
early = [(block_arcs[key] - value, " ".join(key)) for key, value in block_min.items() if key in block_arcs]
if early:
    gap, name = max(early)
    print("%s: earliest clock to output up to %.1f ps before the latest, which the model's one table holds (%s)"
          % (label, gap, name))

with open(report_file, "w") as report:
    for message in failures:
        report.write("FAIL %s: %s\n" % (label, message))
for message in failures[:20]:
    print("FAIL %s: %s" % (label, message))
if len(failures) > 20:
    print("FAIL %s: %d more in %s" % (label, len(failures) - 20, report_file))
print("%s: %d arcs compared, worst difference %+.1f ps (%s), %d out of tolerance, %d ports untimed by design, "
      "%d failures" % (label, compared, worst[0], worst[1] or "none", out_of_tolerance, untimed, len(failures)))
sys.exit(1 if failures or compared == 0 else 0)
