#!/usr/bin/env python3
"""Check a hand-off LEF abstract for its supply pins and keep-out obstructions."""

import argparse
import re
import sys


def read_macro(path, name):
    """Pins as {name: {"use": USE, "rects": [(layer, box)]}} and obstructions as [(layer, box)]."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not match:
        return None, None, None
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    obstructions = []
    section = None
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section = words[1]
            pins[section] = {"use": "SIGNAL", "rects": []}
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) > 1 and section not in (None, "OBS") and words[1] == section:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "OBS":
            section = None
        elif words[0] == "USE" and section in pins:
            pins[section]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section:
            numbers = [float(word) for word in words[1:] if word not in (";", "MASK") and re.match(r"^-?[\d.]+$", word)]
            box = tuple(numbers[-4:])
            if section == "OBS":
                obstructions.append((layer, box))
            else:
                pins[section]["rects"].append((layer, box))
    return size, pins, obstructions


def covered(box, rects):
    """True when the union of rects covers box."""
    x0, y0, x1, y1 = box
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({x0, x1} | {r[0] for r in clipped} | {r[2] for r in clipped})
    ys = sorted({y0, y1} | {r[1] for r in clipped} | {r[3] for r in clipped})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x = (left + right) / 2
            y = (bottom + top) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in clipped):
                return False
    return True


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply", action="append", default=[], metavar="NET:USE:LAYER",
                        help="a supply pin that must have shapes on LAYER, for example VDD:POWER:M9")
    parser.add_argument("--open-supply", action="store_true",
                        help="no obstruction may cover a supply pin's shapes on its layer")
    parser.add_argument("--keepout", metavar="FILE",
                        help="keep-out boxes of the database, one 'LAYER x0 y0 x1 y1' a line (um)")
    parser.add_argument("--keepout-layers", default="",
                        help="layers, comma-separated, on which the keep-out must be obstructed")
    args = parser.parse_args()

    failures = 0

    def result(name, ok, detail):
        nonlocal failures
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        failures += not ok

    size, pins, obstructions = read_macro(args.lef, args.macro)
    if size is None and pins is None:
        print("FAIL macro: no MACRO %s in %s" % (args.macro, args.lef))
        print("check_lef: stopped")
        return 1
    result("macro", size is not None, "%s, size %s" % (args.macro, " x ".join(size.groups()) if size else "missing"))

    # Supply pins
    for item in args.supply:
        net, use, layer = item.split(":")
        pin = pins.get(net)
        if pin is None:
            result("supply %s" % net, False, "no pin %s" % net)
            continue
        shapes = [box for shape_layer, box in pin["rects"] if shape_layer == layer]
        result("supply %s" % net, pin["use"] == use and len(shapes) > 0,
               "USE %s (%s needed), %d shapes on %s" % (pin["use"], use, len(shapes), layer))
        if args.open_supply and shapes:
            blocked = [box for box in shapes
                       if any(obs_layer == layer and overlaps(box, obs) for obs_layer, obs in obstructions)]
            result("supply %s open" % net, not blocked,
                   "%d of %d shapes on %s under an obstruction" % (len(blocked), len(shapes), layer))

    # Keep-out
    if args.keepout:
        layers = [layer for layer in args.keepout_layers.split(",") if layer]
        boxes = []
        with open(args.keepout) as file:
            for line in file:
                words = line.split()
                if len(words) == 5 and not line.startswith("#"):
                    boxes.append((words[0], tuple(float(word) for word in words[1:])))
        missing = [layer for layer in layers if layer not in {box_layer for box_layer, _ in boxes}]
        result("keep-out in database", len(boxes) > 0 and not missing,
               "%d boxes in %s, layers without one: %s" % (len(boxes), args.keepout, " ".join(missing) or "none"))
        for layer, box in boxes:
            rects = [obs for obs_layer, obs in obstructions if obs_layer == layer]
            result("keep-out %s" % layer, covered(box, rects),
                   "(%g %g) to (%g %g) %s by the %d obstructions on %s"
                   % (*box, "covered" if covered(box, rects) else "not covered", len(rects), layer))
            intruders = [name for name, pin in pins.items()
                         if any(shape_layer == layer and overlaps(shape, box) for shape_layer, shape in pin["rects"])]
            result("keep-out %s pins" % layer, not intruders,
                   "%d pins with a shape in it %s" % (len(intruders), " ".join(intruders[:5])))

    if failures:
        print("check_lef: %d failed" % failures)
        return 1
    print("check_lef: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
