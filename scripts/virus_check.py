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
INPUT_VALID = re.compile(r"^(loc|xe|xw|yp|ym)_in_valid$")
DATA_BIT = re.compile(r"^(.*)_data\[(\d+)\]$")
FLIT_BITS = 128
ENTRY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

parser = argparse.ArgumentParser()
parser.add_argument("--activity", required=True, help="the command's activity folder of one level")
parser.add_argument("--netlist", required=True, help="final netlist of that level, to group pins into nets")
parser.add_argument("--clock", default="clk")
parser.add_argument("--max-cycles", type=int, default=20000)
parser.add_argument("--data", default=DATA, help="pattern of the pin and port names on data nets")
parser.add_argument("--depth", type=int, default=2, help="VC_DEPTH, the flits of a maximum-length packet")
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
    return module, nets


def main():
    folder = arguments.activity
    if not os.path.isdir(folder):
        raise CheckError(f"activity folder {folder} is missing")
    activity = read_activity(os.path.join(folder, "activity.tcl"))
    period, cycles, run = read_run(folder, arguments.clock)
    module, nets = build_nets(arguments.netlist)
    top = module.name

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
    net_rate = {}
    stuck = 0
    idle = 0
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
        for name in members:
            net_rate[name] = rate
        data_members = [name for name in members if data.search(name)]
        if data_members:
            data_rates.append(rate)
            if rate == 0 and all(idle_port(name, activity) for name in data_members):
                idle += 1
            elif rate == 0:
                stuck += 1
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
          f"{stuck + idle} never toggle, {idle} of them on ports that carry no flit")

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

    # Inputs of the level
    inputs = input_bounds(module, activity, net_rate, cycles)
    if inputs:
        name, lowest, bound = min(inputs, key=lambda entry: entry[1] - entry[2])
        print(f"input data nets: {len(inputs)} inputs; lowest margin on {name}, "
              f"{lowest:.4f} toggles per cycle against a bound of {bound:.4f}")

    if cycles > arguments.max_cycles:
        raise CheckError(f"the run lasts {cycles} cycles, at most {arguments.max_cycles} allowed")
    if stuck:
        raise CheckError(f"{stuck} of {len(data_rates)} data nets never toggle on ports that carry flits")
    if not inputs:
        raise CheckError(f"no flit inputs (loc, xe, xw, yp, ym _in_valid with _in_data) among the ports of {top}")
    slow = [entry for entry in inputs if entry[1] < entry[2]]
    if slow:
        name, lowest, bound = slow[0]
        raise CheckError(f"{len(slow)} inputs have a data net below the bound of alternating data, "
                         f"first {name} at {lowest:.4f} toggles per cycle, at least {bound:.4f}")
    print(f"PASS virus_check: {cycles} cycles, at most {arguments.max_cycles}; every data net of a port that carries "
          f"flits toggles, and every input's data nets keep up with its data flits")
    return 0


def input_bounds(module, activity, net_rate, cycles):
    """Lowest toggle rate over the data nets of each flit input of the level, with the bound that it must meet.

    With alternating data, every data bit toggles between one data flit of an input and the next, so a data net
    of an input makes at least one toggle fewer than the input's data flits. Every packet of the run has the
    maximum length, a head and depth - 1 data flits, so the data flits are (depth - 1) / depth of the cycles in
    which valid is high. Inside a row, forwarded flits of several sources interleave on the X links, so only the
    level's own input ports are held to the bound.
    """
    bounds = []
    for port in module.ports:
        match = INPUT_VALID.match(port)
        data = f"{port[:-len('_valid')]}_data"
        if not match or module.direction.get(port) != "input" or data not in module.ports:
            continue
        valid_bits = sorted(module.bits(port), key=bit_index)
        width = module.width(data) // len(valid_bits)
        for slot, valid in enumerate(valid_bits):
            if valid not in activity:
                raise CheckError(f"no activity for the input {valid}")
            flits = activity[valid][1] * cycles * (arguments.depth - 1) / arguments.depth
            bound = max(flits - 1, 0) / cycles

            # The file gives six significant digits.
            bound *= 1 - 1e-5
            names = [f"{data}[{slot * width + bit}]" for bit in range(width)]
            missing = [name for name in names if name not in net_rate]
            if missing:
                raise CheckError(f"no activity for the data net {missing[0]} of {valid}")
            bounds.append((valid, min(net_rate[name] for name in names), bound))
    return bounds


def idle_port(name, activity):
    """The data bit belongs to a port whose valid is in the activity and never high.

    The row's Y outputs are such ports, because every packet of the row's run ends in the row. A bit whose
    valid the activity does not name is held to the check.
    """
    match = DATA_BIT.match(name)
    if not match:
        return False
    prefix, bit = match.group(1), int(match.group(2))
    for valid in (f"{prefix}_valid", f"{prefix}_valid[{bit // FLIT_BITS}]"):
        if valid in activity:
            return activity[valid] == (0.0, 0.0)
    return False


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL virus_check: {error}")
        sys.exit(1)
