#!/usr/bin/env python3
"""Routed nets of the scratch DEF, as a DEF of their NETS section alone for read_def -incremental."""

import argparse
import re
import sys


def sections(path):
    """Preamble lines (version, dividers, design, units), and each entry of the NETS section by net name."""
    header = []
    nets = {}
    in_nets = False
    entry = []
    with open(path) as lines:
        for line in lines:
            if in_nets:
                if line.startswith("END NETS"):
                    in_nets = False
                    continue
                entry.append(line)
                if line.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)", entry[0])
                    if not match:
                        raise ValueError(f"unparsed net entry: {entry[0].strip()}")
                    nets[match.group(1)] = "".join(entry)
                    entry = []
            elif re.match(r"NETS \d+ ;", line):
                in_nets = True
            elif re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS)\b", line):
                header.append(line)
    if entry or in_nets:
        raise ValueError("NETS section ends inside an entry")
    return header, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="DEF of the scratch session after routing")
    parser.add_argument("--nets", required=True, help="names of the routed nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    header, nets = sections(args.routed)
    missing = [name for name in names if name not in nets]
    if missing:
        sys.exit(f"splice_nets: {len(missing)} nets not in the routed DEF, first {missing[0]}")
    unrouted = [name for name in names if "ROUTED" not in nets[name]]
    if unrouted:
        sys.exit(f"splice_nets: {len(unrouted)} nets have no wiring, first {unrouted[0]}")

    kept = header
    with open(args.output, "w") as out:
        out.writelines(kept)
        out.write(f"NETS {len(names)} ;\n")
        for name in names:
            out.write(nets[name])
        out.write("END NETS\nEND DESIGN\n")
    print(f"splice_nets: {len(names)} routed nets written")


if __name__ == "__main__":
    main()
