#!/usr/bin/env python3
"""Patched DEF with the wiring of the nets routed in the scratch session spliced into its NETS section.

The DEF writer puts the supply pins first, so the PINS section is put back in the database's port order,
or the tile's abstract would list its pins in another order."""

import argparse
import re
import sys


def net_entries(path):
    """Each entry of the NETS section by net name."""
    nets = {}
    entry = []
    in_nets = False
    with open(path) as lines:
        for line in lines:
            if not in_nets:
                in_nets = re.match(r"NETS \d+ ;", line) is not None
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line)
            if line.rstrip().endswith(";"):
                match = re.match(r"\s*-\s+(\S+)", entry[0])
                if not match:
                    raise ValueError(f"unparsed net entry: {entry[0].strip()}")
                nets[match.group(1)] = "".join(entry)
                entry = []
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF of the patched database")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session after routing")
    parser.add_argument("--nets", required=True, help="names of the routed nets, one a line")
    parser.add_argument("--pin-order", required=True, help="the patched database's ports, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    order = [line.strip() for line in open(args.pin_order) if line.strip()]

    names = set(line.strip() for line in open(args.nets) if line.strip())
    routed = net_entries(args.routed)
    missing = sorted(name for name in names if name not in routed)
    if missing:
        sys.exit(f"splice_nets: {len(missing)} nets not in the routed DEF, first {missing[0]}")

    spliced = 0
    entry = []
    in_nets = False
    in_pins = False
    pins = {}
    with open(args.patched) as lines, open(args.output, "w") as out:
        for line in lines:
            if in_pins:
                if line.startswith("END PINS"):
                    if sorted(pins) != sorted(order):
                        sys.exit("splice_nets: the DEF's pins are not the database's ports")
                    for name in order:
                        out.write(pins[name])
                    out.write(line)
                    in_pins = False
                    continue
                entry.append(line)
                if line.rstrip().endswith(";"):
                    pins[re.match(r"\s*-\s+(\S+)", entry[0]).group(1)] = "".join(entry)
                    entry = []
                continue
            if re.match(r"PINS \d+ ;", line):
                in_pins = True
                out.write(line)
                continue
            if not in_nets:
                in_nets = re.match(r"NETS \d+ ;", line) is not None
                out.write(line)
                continue
            if line.startswith("END NETS"):
                in_nets = False
                out.write(line)
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = re.match(r"\s*-\s+(\S+)", entry[0]).group(1)
                if name in names:
                    out.write(routed[name])
                    spliced += 1
                else:
                    out.writelines(entry)
                entry = []
    if spliced != len(names):
        sys.exit(f"splice_nets: {len(names) - spliced} of the routed nets are not in the patched DEF")
    print(f"splice_nets: wiring of {spliced} nets spliced")


if __name__ == "__main__":
    main()
