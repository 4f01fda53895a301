#!/usr/bin/env python3
"""A patched block's views against the released ones: the abstract, the X port latency and the X port arcs,
and a database written as DEF."""

import argparse
import re
import sys


class ViewError(Exception):
    pass


def latency(path):
    """{corner: (mean, min, max)} from a latency report."""
    corners = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ViewError(f"{path}: unread line {line.strip()!r}")
            corners[fields[0]] = tuple(float(value) for value in fields[1:4])
    if not corners:
        raise ViewError(f"{path}: no corner")
    return corners


def arcs(path, pattern):
    """{(pin, related pin, timing type, table, index): value} for the pins that match pattern."""
    table = {}
    pin = None
    related = timing_type = group = None
    depth = 0
    pin_depth = timing_depth = group_depth = None
    unit = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            match = re.match(r'time_unit\s*:\s*"1ps"', text)
            if match:
                unit = "ps"
            match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
            if match and pin is None:
                if re.fullmatch(pattern, match.group(1)):
                    pin, pin_depth = match.group(1), depth
            elif pin is not None and text.startswith("timing()"):
                timing_depth = depth
                related = timing_type = None
            elif pin is not None and timing_depth is not None:
                match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
                if match:
                    related = match.group(1)
                match = re.match(r"timing_type\s*:\s*(\w+)", text)
                if match:
                    timing_type = match.group(1)
                match = re.match(r"(\w+)\((\w+)\)\s*\{", text)
                if match:
                    group, group_depth = match.group(1), depth
                match = re.match(r'values\("([^)]*)"\)', text)
                if match and group is not None:
                    values = [float(value) for value in re.split(r'[",\s]+', match.group(1)) if value]
                    for index, value in enumerate(values):
                        table[(pin, related, timing_type, group, index)] = value
            depth += text.count("{") - text.count("}")
            if depth < 0:
                raise ViewError(f"{path} line {number}: unbalanced braces")
            if group is not None and depth <= group_depth:
                group = None
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
            if pin is not None and depth <= pin_depth:
                pin = None
    if unit != "ps":
        raise ViewError(f"{path}: time unit is not 1ps")
    if not table:
        raise ViewError(f"{path}: no arc on pins matching {pattern}")
    return table


def def_lines(path):
    """A DEF's lines, after a check that it holds a design with placed components."""
    with open(path) as file:
        lines = file.read().splitlines()
    if not any(line.startswith("DESIGN ") for line in lines) or not any(line.startswith("COMPONENTS ") for line in lines):
        raise ViewError(f"{path}: no DESIGN or COMPONENTS section")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, metavar=("RELEASED", "PATCHED"), required=True)
    parser.add_argument("--latency", nargs=2, metavar=("RELEASED", "PATCHED"), required=True)
    parser.add_argument("--lib", nargs=2, action="append", metavar=("RELEASED", "PATCHED"), required=True)
    parser.add_argument("--def", dest="def_files", nargs=2, metavar=("RELEASED", "PATCHED"),
                        help="DEF written from each database, which must be equal")
    parser.add_argument("--ports", default=r"x[ew]_.*", help="pins whose arcs are compared")
    parser.add_argument("--limit", type=float, default=1.0, help="ps")
    arguments = parser.parse_args()

    lines = []
    beyond = 0
    try:
        with open(arguments.lef[0], "rb") as released, open(arguments.lef[1], "rb") as patched:
            same_lef = released.read() == patched.read()
        lines.append(f"abstract: {'equal' if same_lef else 'DIFFERS'} ({arguments.lef[1]})")

        same_def = True
        if arguments.def_files:
            released, patched = (def_lines(path) for path in arguments.def_files)
            same_def = released == patched
            if same_def:
                lines.append(f"database: equal, {len(patched)} DEF lines ({arguments.def_files[1]})")
            else:
                first = next((number for number, (a, b) in enumerate(zip(released, patched), 1) if a != b),
                             min(len(released), len(patched)) + 1)
                lines.append(f"database: DIFFERS from line {first} of {len(patched)} DEF lines ({arguments.def_files[1]})")

        released, patched = latency(arguments.latency[0]), latency(arguments.latency[1])
        if released.keys() != patched.keys():
            raise ViewError("the latency reports give other corners")
        for corner in released:
            shift = max(abs(a - b) for a, b in zip(released[corner], patched[corner]))
            beyond += shift > arguments.limit
            lines.append(f"X port latency {corner}: mean {released[corner][0]:.1f} -> {patched[corner][0]:.1f} ps, "
                         f"largest change {shift:.1f} ps")

        for released_lib, patched_lib in arguments.lib:
            released, patched = arcs(released_lib, arguments.ports), arcs(patched_lib, arguments.ports)
            if released.keys() != patched.keys():
                missing = len(released.keys() - patched.keys()) + len(patched.keys() - released.keys())
                raise ViewError(f"{patched_lib}: {missing} arc values are not in both views")
            shift, worst = max((abs(released[key] - patched[key]), key) for key in released)
            beyond += shift > arguments.limit
            lines.append(f"X port arcs {patched_lib}: {len(released)} values, largest change {shift:.2f} ps "
                         f"({worst[0]} from {worst[1]}, {worst[3]})")
    except (OSError, ValueError, ViewError) as error:
        print(f"eco_compare_views: {error}", file=sys.stderr)
        return 1

    print("\n".join(lines))
    if not same_lef:
        print("FAIL the patched abstract differs from the released one")
    if not same_def:
        print("FAIL the database differs from the released one")
    if not (same_lef and same_def):
        return 1
    if beyond:
        print(f"BEYOND {beyond} figures moved by more than {arguments.limit} ps: the row is to be judged on the new views")
    else:
        print(f"WITHIN X port latency and arcs within {arguments.limit} ps")
    print("PASS abstract equal" + (", database equal" if arguments.def_files else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
