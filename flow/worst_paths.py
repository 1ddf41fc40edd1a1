#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

# the kit's sign-off corners, used where a mode names none
DEFAULT_CORNERS = ["SS", "TT", "FF"]
PATHS_SHOWN = 3
ROWS_KEPT = 14
HEAD_ROWS = 6
TAIL_ROWS = 6

NUMBER = r"-?\d+\.\d+"
PIN_ROW = re.compile(rf"^\s+(?:\d+\s+{NUMBER}\s+)?{NUMBER}\s+({NUMBER})\s+({NUMBER}) ([\^v]) (\S+) \((.+)\)$")
LABEL_ROW = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})(?: ([\^v]))?\s+(\S.*)$")
TOTAL_ROW = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
CONTINUATION = re.compile(r"^\s+\((.+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
LABELS = [
    CLOCK_EDGE,
    re.compile(r"^clock source latency$"),
    re.compile(r"^clock network delay \(propagated\)$"),
    re.compile(r"^(input|output) external delay$"),
    re.compile(r"^clock uncertainty$"),
    re.compile(r"^clock reconvergence pessimism$"),
    re.compile(r"^library (setup|hold) time$"),
    re.compile(r"^(max|min)_delay$"),
]


class ReportError(Exception):
    pass


# sign-off reports its times in ns
def picoseconds(text):
    return float(text) * 1000.0


def parse_row(line, where):
    match = PIN_ROW.match(line)
    if match:
        delay, time, edge, pin, cell = match.groups()
        return {"kind": "pin", "delay": picoseconds(delay), "time": picoseconds(time), "edge": edge, "pin": pin,
                "cell": cell}
    match = LABEL_ROW.match(line)
    if match and any(label.match(match.group(4)) for label in LABELS):
        delay, time, edge, label = match.groups()
        return {"kind": "label", "delay": picoseconds(delay), "time": picoseconds(time), "edge": edge or "",
                "label": label}
    raise ReportError(f"{where}: cannot parse: {line.strip()}")


def expect(lines, index, pattern, where, what):
    if index >= len(lines):
        raise ReportError(f"{where(index)}: report ends before {what}")
    match = pattern.match(lines[index])
    if match is None:
        raise ReportError(f"{where(index)}: expected {what}, found: {lines[index].strip()}")
    return match


def parse_point(lines, index, where, name):
    match = expect(lines, index, POINT, where, f"{name} line")
    if match.group(1) != name:
        raise ReportError(f"{where(index)}: expected {name}, found: {lines[index].strip()}")
    point, description = match.group(2), match.group(3)
    index += 1
    if description is None:
        match = expect(lines, index, CONTINUATION, where, f"description of the {name.lower()}")
        description = match.group(1)
        index += 1
    return point, description, index


def parse_section(lines, index, where, total):
    rows = []
    while True:
        if index >= len(lines):
            raise ReportError(f"{where(index)}: report ends inside a path, before its {total}")
        line = lines[index]
        if not line.strip():
            if not "".join(lines[index:]).strip():
                raise ReportError(f"{where(index)}: report ends inside a path, before its {total}")
            raise ReportError(f"{where(index)}: blank line inside a path, before its {total}")
        match = TOTAL_ROW.match(line)
        if match:
            if match.group(2) != total:
                raise ReportError(f"{where(index)}: expected {total}, found: {line.strip()}")
            return rows, picoseconds(match.group(1)), index + 1
        rows.append(parse_row(line, where(index)))
        index += 1


def parse_path(lines, index, where):
    path = {"line": where(index)}
    path["startpoint"], path["start_description"], index = parse_point(lines, index, where, "Startpoint")
    path["endpoint"], path["end_description"], index = parse_point(lines, index, where, "Endpoint")
    path["group"] = expect(lines, index, re.compile(r"^Path Group: (.+)$"), where, "path group").group(1)
    path["type"] = expect(lines, index + 1, re.compile(r"^Path Type: (max|min)$"), where, "path type").group(1)
    index += 2
    expect(lines, index, re.compile(r"^$"), where, "a blank line")
    expect(lines, index + 1, re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"), where,
           "the column heading")
    expect(lines, index + 2, re.compile(r"^-+$"), where, "a rule")
    index += 3
    path["arrival_rows"], path["arrival"], index = parse_section(lines, index, where, "data arrival time")
    expect(lines, index, re.compile(r"^$"), where, "a blank line")
    path["required_rows"], path["required"], index = parse_section(lines, index + 1, where, "data required time")
    expect(lines, index, re.compile(r"^-+$"), where, "a rule")
    expect(lines, index + 1, TOTAL_ROW, where, "data required time")
    expect(lines, index + 2, TOTAL_ROW, where, "data arrival time")
    expect(lines, index + 3, re.compile(r"^-+$"), where, "a rule")
    match = expect(lines, index + 4, SLACK_ROW, where, "the slack")
    path["slack"] = picoseconds(match.group(1))
    path["status"] = match.group(2)
    if (path["status"] == "VIOLATED") != (path["slack"] < 0):
        raise ReportError(f"{where(index + 4)}: slack {match.group(1)} is marked {path['status']}")
    return path, index + 5


def parse_report(report):
    lines = report.read_text().split("\n")

    def where(index):
        return f"{report}:{index + 1}"

    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.strip() == "" or line.strip() == "No paths found.":
            index += 1
        elif line.startswith("Startpoint: "):
            path, index = parse_path(lines, index, where)
            paths.append(path)
        else:
            raise ReportError(f"{where(index)}: cannot parse: {line.strip()}")
    return paths


def launch_of(path):
    rows = path["arrival_rows"]
    clock = next((CLOCK_EDGE.match(row["label"]) for row in rows
                  if row["kind"] == "label" and CLOCK_EDGE.match(row["label"])), None)
    for number, row in enumerate(rows):
        # an input port is launched by the clock at its input delay's reference pin
        if row["kind"] == "label" and row["label"] == "input external delay":
            earlier = rows[number - 1] if number else None
            if earlier and earlier["kind"] == "pin":
                where = f"at {earlier['pin']}, the input delay's reference"
            elif earlier:
                where = f"by {earlier['label']}"
            else:
                where = "with no clock"
            return clock, row["time"] - row["delay"], where, rows[number:]
        if row["kind"] == "pin" and row["pin"].startswith(path["startpoint"] + "/"):
            return clock, row["time"], f"at {row['pin']}", rows[number + 1:]
    raise ReportError(f"{path['line']}: no clock pin of startpoint {path['startpoint']}")


def capture_of(path):
    rows = path["required_rows"]
    clock = next((CLOCK_EDGE.match(row["label"]) for row in rows
                  if row["kind"] == "label" and CLOCK_EDGE.match(row["label"])), None)
    pins = [number for number, row in enumerate(rows) if row["kind"] == "pin"]
    if pins:
        last = pins[-1]
        return clock, rows[last]["time"], rows[last]["pin"], rows[last + 1:]
    return clock, None, None, [row for row in rows if row["kind"] == "label"]


def edge_of(clock, rows):
    if clock is None:
        return None
    edge = next(row for row in rows if row["kind"] == "label" and row["label"] == clock.group(0))
    return edge["time"]


def cell_line(row):
    if row["kind"] == "label":
        return f"    {row['delay']:8.1f} {row['time']:8.1f} {row['edge'] or ' '} {row['label']}"
    return f"    {row['delay']:8.1f} {row['time']:8.1f} {row['edge']} {row['pin']} ({row['cell']})"


def trimmed(rows):
    if len(rows) <= ROWS_KEPT:
        return [cell_line(row) for row in rows]
    middle = rows[HEAD_ROWS:-TAIL_ROWS]
    largest = max(middle, key=lambda row: row["delay"])
    name = largest.get("pin", largest.get("label"))
    summary = (f"    {sum(row['delay'] for row in middle):8.1f}          ... {len(middle)} more, largest "
               f"{largest['delay']:.1f} at {name}")
    if largest["kind"] == "pin":
        summary += f" ({largest['cell']})"
    return [cell_line(row) for row in rows[:HEAD_ROWS]] + [summary] + [cell_line(row) for row in rows[-TAIL_ROWS:]]


def excerpt(number, path):
    launch_clock, launch_time, launch_where, data_rows = launch_of(path)
    capture_clock, capture_time, capture_pin, adjustments = capture_of(path)
    lines = [f"  path {number}: slack {path['slack']:.1f} ps ({path['status']})",
             f"    startpoint {path['startpoint']} ({path['start_description']})",
             f"    endpoint   {path['endpoint']} ({path['end_description']})"]

    launch_edge = edge_of(launch_clock, path["arrival_rows"])
    if launch_clock:
        lines.append(f"    launch     {launch_clock.group(1)} {launch_clock.group(2)} at {launch_edge:.1f}, "
                     f"clock arrival {launch_time:.1f} {launch_where}")
    else:
        lines.append(f"    launch     no clock, arrival {launch_time:.1f} {launch_where}")
    capture_edge = edge_of(capture_clock, path["required_rows"])
    if capture_clock and capture_time is not None:
        lines.append(f"    capture    {capture_clock.group(1)} {capture_clock.group(2)} at {capture_edge:.1f}, "
                     f"clock arrival {capture_time:.1f} at {capture_pin}")
        if launch_clock:
            skew = (capture_time - capture_edge) - (launch_time - launch_edge)
            lines.append(f"    skew       {skew:.1f} (capture latency less launch latency)")
    else:
        limit = next((row for row in adjustments if row["label"] in ("max_delay", "min_delay")), None)
        if limit is None:
            raise ReportError(f"{path['line']}: no capture clock and no path delay")
        lines.append(f"    capture    {limit['label']} {limit['delay']:.1f}, clock latency ignored")
        adjustments = [row for row in adjustments if row is not limit]
    terms = ", ".join(f"{row['label']} {row['delay']:+.1f}" for row in adjustments
                      if row["kind"] == "label" and not CLOCK_EDGE.match(row["label"])
                      and row["label"] != "clock source latency")
    lines.append(f"    required   {path['required']:.1f} ({terms})")
    lines.append(f"    arrival    {path['arrival']:.1f}")
    lines.append("        incr     time   data path")
    lines.extend(trimmed(data_rows))
    return lines


def modes_of(config):
    try:
        settings = tomllib.loads(Path(config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{config}: {error}")
    modes = [(mode["name"], mode.get("corners", DEFAULT_CORNERS)) for mode in settings.get("mode", [])]
    if not modes:
        raise ReportError(f"{config}: no [[mode]]")
    return modes


def main():
    parser = argparse.ArgumentParser(description="Three worst paths of each failing timing group of a sign-off run.")
    parser.add_argument("timing", help="the sign-off run's timing folder, one MODE/CORNER folder each")
    parser.add_argument("output", help="excerpt to write, runs/RUN_paths.txt")
    parser.add_argument("--config", default="signoff/mynah_fbc.toml", help="sign-off configuration naming the modes")
    arguments = parser.parse_args()

    folder = Path(arguments.timing)
    if not folder.is_dir():
        raise ReportError(f"{folder}: no such folder")

    groups = []
    for mode, corners in modes_of(arguments.config):
        for corner in corners:
            for check in ("setup", "hold"):
                report = folder / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    raise ReportError(f"{report}: no {check} report for {mode} {corner}")
                paths = parse_report(report)
                if not paths:
                    raise ReportError(f"{report}: no path")
                side = {"setup": "max", "hold": "min"}[check]
                by_group = {}
                for path in paths:
                    if path["type"] != side:
                        raise ReportError(f"{path['line']}: a {path['type']} path in the {check} report")
                    by_group.setdefault(path["group"], []).append(path)
                for group, members in by_group.items():
                    members.sort(key=lambda path: path["slack"])
                    groups.append((mode, corner, check, group, members))

    failing = [entry for entry in groups if entry[4][0]["slack"] < 0]
    reported = max(len(entry[4]) for entry in groups)
    passing = len(groups) - len(failing)
    lines = [f"Generated by flow/worst_paths.py from {arguments.timing}; times in ps.", ""]
    lines.append(f"The reports hold up to {reported} paths a group, the worst first. {len(failing)} groups fail and "
                 f"{passing} are met. The three worst paths of each failing group follow the table.")
    lines.append("")
    lines.append(f"  {'mode':8} {'corner':6} {'check':5} {'group':10} {'worst':>8}  reported paths violated")
    for mode, corner, check, group, members in failing:
        violated = sum(1 for path in members if path["slack"] < 0)
        lines.append(f"  {mode:8} {corner:6} {check:5} {group:10} {members[0]['slack']:8.1f}  {violated} of "
                     f"{len(members)}")
    for mode, corner, check, group, members in failing:
        lines.append("")
        lines.append(f"{mode} {corner} {check}, group {group}")
        for number, path in enumerate(members[:PATHS_SHOWN], start=1):
            lines.extend(excerpt(number, path))
    Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        sys.exit(1)
