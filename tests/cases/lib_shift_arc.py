#!/usr/bin/env python3
"""Writes a copy of a Liberty view with the first value of one pin's first table moved by some ps (a failing case)."""

import re
import sys

source, pin, shift, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
text = open(source).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"lib_shift_arc: no pin {pin} in {source}")
match = re.compile(r'values\("([-0-9.]+)').search(text, start)
if not match:
    sys.exit(f"lib_shift_arc: no table under pin {pin}")
value = f"{float(match.group(1)) + shift:.5f}"
open(output, "w").write(text[:match.start(1)] + value + text[match.end(1):])
