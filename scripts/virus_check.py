#!/usr/bin/env python3
"""Toggle rates of a power-virus run, from the activity that the sign-off command recorded for its power check."""

import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

DATA = r"(^|\.)(loc_in|loc_wr|xe_in|xe_out|xw_in|xw_out|yp_in|yp_out|ym_in|ym_out)_data\[\d+\]$"
VALID = r"(^|\.)(loc|xe|xw|yp|ym)_in_valid(\[\d+\])?$"
ENTRY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

parser = argparse.ArgumentParser()
parser.add_argument("--activity", required=True, help="the command's activity folder of one level")
parser.add_argument("--netlist", required=True, help="final netlist of that level, to group pins into nets")
parser.add_argument("--clock", default="clk")
parser.add_argument("--max-cycles", type=int, default=20000)
parser.add_argument("--data", default=DATA, help="pattern of the pin and port names on data nets")
arguments = parser.parse_args()


class CheckError(Exception):
    pass


def read_activity(path):
    """Toggle density (per second) and share of time high, by pin or port name."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ENTRY.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unreadable entry: {line[:80]}")
            try:
                density, high = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable figures: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (density, high)
    if not activity:
        raise CheckError(f"{path} holds no activity")
    return activity


def read_run(folder, clock):
    """Period in ns and cycle count of the clock, and the run's plusargs."""
    log = os.path.join(folder, "run.log")
    if not os.path.isfile(log):
        raise CheckError(f"{log} is missing")
    period = cycles = None
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[:3] == ["SIGNOFF", "clock", clock]:
                period, cycles = float(fields[3]), int(fields[4])
    if period is None or period <= 0 or cycles <= 0:
        raise CheckError(f"{log} gives no period and cycle count of {clock}")
    run = "unknown"
    command = log + ".cmd"
    if os.path.isfile(command):
        with open(command) as handle:
            plusargs = [word for word in shlex.split(handle.read()) if word.startswith("+") and "=" in word]
        run = " ".join(word for word in plusargs if not word.startswith(("+so_", "+verilator", "+period_ns")))
    return period, cycles, run


class Nets:
    """Union of the pins, ports and bit nets that are joined in one netlist."""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def groups(self):
        members = {}
        for key in self.parent:
            members.setdefault(self.find(key), []).append(key)
        return members.values()


def build_nets(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    try:
        modules = netlist.read(path)[1]
    except netlist.NetlistError as error:
        raise CheckError(f"{path}: {error}")
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, one flat module expected")
    module = next(iter(modules.values()))
    nets = Nets()
    for port in module.ports:
        for bit in module.bits(port):
            nets.find(bit)
    for left, right in module.assigns:
        if not left.startswith("const") and not right.startswith("const"):
            nets.join(left, right)

    # A bus pin of a block is taken as [width-1:0], as every port of the tile is declared.
    for instance in module.instances:
        for pin, (bits, first, last) in instance.pins.items():
            for position, bit in enumerate(bits):
                if bit.startswith("const"):
                    continue
                name = f"{instance.name}.{pin}"
                if len(bits) > 1:
                    name += f"[{len(bits) - 1 - position}]"
                nets.join(name, bit)
    return module.name, nets


def main():
    folder = arguments.activity
    if not os.path.isdir(folder):
        raise CheckError(f"activity folder {folder} is missing")
    activity = read_activity(os.path.join(folder, "activity.tcl"))
    period, cycles, run = read_run(folder, arguments.clock)
    top, nets = build_nets(arguments.netlist)

    # The densities are per second, so the clock must show two toggles a cycle.
    if arguments.clock not in activity:
        raise CheckError(f"no activity for the clock port {arguments.clock}")
    clock_density = activity[arguments.clock][0]
    per_cycle = period * 1e-9
    if abs(clock_density * per_cycle - 2.0) > 0.05:
        raise CheckError(f"{arguments.clock} toggles {clock_density * per_cycle:.3f} times a cycle, not 2")

    # Nets
    data = re.compile(arguments.data)
    matched = set()
    rates = []
    data_rates = []
    unannotated = 0
    disagree = 0
    for members in nets.groups():
        known = [activity[name][0] for name in members if name in activity]
        matched.update(name for name in members if name in activity)
        if not known:
            if len(members) > 1:
                unannotated += 1
            continue
        if max(known) - min(known) > 0.01 * max(known) + 1.0:
            disagree += 1
        rate = max(known) * per_cycle
        rates.append(rate)
        if any(data.search(name) for name in members):
            data_rates.append(rate)
    unmatched = len(activity) - len(matched)
    if unmatched > 0.05 * len(activity):
        raise CheckError(f"{unmatched} of {len(activity)} activity entries name no pin or port of {top}")
    if unannotated > 0.05 * (len(rates) + unannotated):
        raise CheckError(f"{unannotated} nets of {top} have no activity")
    if not data_rates:
        raise CheckError(f"no data nets match {arguments.data}")

    print(f"virus_check: {top}, run {run}, {cycles} cycles of {period:g} ns")
    print(f"nets: {len(rates)} with activity, {unannotated} without, {disagree} whose pins disagree; "
          f"{unmatched} activity entries on no net (unconnected pins)")
    print(f"toggle rate, all nets: {sum(rates) / len(rates):.4f} per net per cycle")
    print(f"toggle rate, data nets: {sum(data_rates) / len(data_rates):.4f} per net per cycle over {len(data_rates)}, "
          f"{sum(1 for rate in data_rates if rate == 0)} never toggle")

    gates = [activity[name][0] / clock_density for name in activity if name.endswith(".GCLK")]
    if gates:
        print(f"clock gates: {len(gates)}, open for {100 * min(gates):.2f}% to {100 * max(gates):.2f}% of clock edges")
    else:
        print("clock gates: none in this netlist")
    valid = re.compile(VALID)
    highs = [activity[name][1] for name in activity if valid.search(name)]
    if highs:
        print(f"input valid: {len(highs)} inputs, high in {100 * min(highs):.1f}% to {100 * max(highs):.1f}% "
              f"of the run, {100 * sum(highs) / len(highs):.1f}% on average")

    if cycles > arguments.max_cycles:
        raise CheckError(f"the run lasts {cycles} cycles, at most {arguments.max_cycles} allowed")
    print(f"PASS virus_check: {cycles} cycles, at most {arguments.max_cycles}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL virus_check: {error}")
        sys.exit(1)
