#!/usr/bin/env python3
"""Date-free sums of an ECO's start against the release it patches, with the host class that reads them."""

import argparse
import platform
import re
import sys

import content_sums


def release_sums(path):
    sums = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("  ", 1)
            if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                raise content_sums.ViewError(f"{path} line {number} is not a sum and a path")
            sums[fields[1]] = fields[0]
    if not sums:
        raise content_sums.ViewError(f"{path} lists no files")
    return sums


def host_class():
    fields = {}
    with open("/proc/cpuinfo") as file:
        for line in file:
            key, _, value = line.partition(":")
            fields.setdefault(key.strip(), value.strip())
    flags = fields.get("flags", "").split()
    vector = "AVX-512" if any(flag.startswith("avx512") for flag in flags) else ("AVX2" if "avx2" in flags else "no AVX2")
    return (f"{fields.get('model name', 'unknown')}, family {fields.get('cpu family', '?')} model "
            f"{fields.get('model', '?')}, {vector}, {platform.machine()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="content sums of the release's views")
    parser.add_argument("--file", action="append", required=True, metavar="VIEW=PATH",
                        help="a start file and the view of the release it must equal")
    parser.add_argument("--start", choices=("released", "rebuild"), default="released",
                        help="rebuild lets a start that differs go on, recorded as a rebuild")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        expected = release_sums(arguments.release)
        lines = []
        differs = 0
        for item in arguments.file:
            view, _, path = item.partition("=")
            if not path or view not in expected:
                raise content_sums.ViewError(f"{item}: no such view in {arguments.release}")
            found = content_sums.content_sum(path)
            same = found == expected[view]
            differs += not same
            lines.append(f"{found}  {path}  {'equals' if same else 'differs from'} release {view}")
    except (OSError, content_sums.ViewError) as error:
        print(f"eco_start: {getattr(error, 'strerror', None) or error}", file=sys.stderr)
        return 1

    if differs == 0:
        verdict = "start: the released layout"
    elif arguments.start == "rebuild":
        verdict = f"start: a rebuild, {differs} of {len(lines)} files differ from the release"
    else:
        verdict = f"start: not the released layout, {differs} of {len(lines)} files differ (ECO_START=rebuild goes on)"
    with open(arguments.output, "w") as file:
        file.write(f"# ECO start against {arguments.release} (written by scripts/eco_start.py)\n")
        file.write(f"host: {host_class()}\n")
        file.write("\n".join(lines) + "\n")
        file.write(verdict + "\n")
    print("\n".join(lines))
    print(verdict)
    return 1 if differs and arguments.start != "rebuild" else 0


if __name__ == "__main__":
    sys.exit(main())
