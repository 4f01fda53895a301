#!/usr/bin/env python3
"""Static IR drop per supply rail: the tile alone, the row alone, and both grids as one flat network."""
import argparse
import bisect
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

import numpy as np
from scipy import sparse
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import spsolve

ROW = -1
LEVELS = ("tile", "row", "flat")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DISTRIBUTED_VIA_UM = 2.0

# The sign-off solver ties a block's current to the centre of each of its pin
# shapes through this resistance, which shorts the pins together.
SINK_OHMS = 1e-3

# Hot spots
HOT_SPOT_RADIUS_UM = 2.0

# The monitor keep-out at each tile's southwest corner has no metal below M5,
# so its own square holds no rail node; the window takes the rails around it.
KEEP_OUT_WINDOW_UM = 20.0


class Failure(Exception):
    pass


# Technology

def strip_quoted(text):
    return re.sub(r'"[^"]*"', '""', text, flags=re.S)


def read_cut_classes(text):
    """Per cut layer: (width um, length um or None, cuts) of each LEF58_CUTCLASS that counts its cuts."""
    classes = defaultdict(list)
    for layer, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.S | re.M):
        for value in re.findall(r'PROPERTY\s+LEF58_CUTCLASS\s+"([^"]*)"', body):
            for statement in value.split(";"):
                words = statement.split()
                if words[:1] != ["CUTCLASS"] or "CUTS" not in words or "WIDTH" not in words:
                    continue
                length = float(words[words.index("LENGTH") + 1]) if "LENGTH" in words else None
                classes[layer].append((float(words[words.index("WIDTH") + 1]), length, int(words[words.index("CUTS") + 1])))
    return classes


def cut_count(tech, layer, width, height):
    """Cuts that one cut shape of width x height um counts for: a bar that matches a cut class counts for its CUTS."""
    for class_width, class_length, cuts in tech[5].get(layer, []):
        for across, along in ((width, height), (height, width)):
            if abs(across - class_width) < 1e-4 and (class_length is None or abs(along - class_length) < 1e-4):
                return cuts
    return 1


def read_tech_lef(path):
    raw = open(path).read()
    text = strip_quoted(raw)
    layers = {}
    order = []
    vias = {}
    block = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] == "#":
            continue
        if block is None:
            if words[0] == "LAYER" and len(words) >= 2:
                block = ("LAYER", words[1])
                layers[words[1]] = {"type": None, "rpersq": None, "rcut": None, "width": None, "direction": None,
                                    "pitch": None}
                order.append(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                block = ("VIA", words[1])
                vias[words[1]] = {"rects": [], "layer": None}
            elif words[0] in ("VIARULE", "SITE", "SPACING", "PROPERTYDEFINITIONS", "UNITS"):
                block = ("OTHER", words[1] if words[0] in ("VIARULE", "SITE") else words[0])
            continue
        kind, name = block
        if words[0] == "END" and len(words) >= 2 and words[1] == name:
            block = None
            continue
        if kind == "LAYER":
            layer = layers[name]
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "RESISTANCE":
                if words[1] == "RPERSQ":
                    layer["rpersq"] = float(words[2])
                else:
                    layer["rcut"] = float(words[1])
            elif words[0] == "WIDTH" and len(words) >= 3 and words[2] == ";" and layer["width"] is None:
                layer["width"] = float(words[1])
            elif words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif words[0] == "PITCH" and layer["pitch"] is None:
                layer["pitch"] = [float(word) for word in words[1:] if re.fullmatch(r"[\d.]+", word)]
        elif kind == "VIA":
            if words[0] == "LAYER":
                vias[name]["layer"] = words[1]
            elif words[0] == "RECT" and vias[name]["layer"]:
                vias[name]["rects"].append((vias[name]["layer"], *map(float, words[1:5])))
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    cuts = [name for name in order if layers[name]["type"] == "CUT"]
    return layers, order, routing, cuts, vias, read_cut_classes(raw)


def read_rc_rules(path, routing):
    """Per routing layer: (width um, kOhm per um) of the first RESOVER table."""
    lines = open(path).read().splitlines()
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^Metal (\d+) RESOVER 0\s*$", line)
        if not match:
            continue
        width = re.search(r"width ([\d.]+)", lines[index + 1])
        value = lines[index + 2].split()
        level = int(match[1])
        if width and len(value) == 4 and level <= len(routing):
            found[routing[level - 1]] = (float(width[1]), float(value[3]))
    return found


def read_platform_rc(path):
    """set_layer_rc values of the platform in ohms: per um for a layer, per cut for a via."""
    text = open(path).read()
    per_um = {layer: float(value) * 1e3
              for layer, value in re.findall(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", text)}
    per_cut = {layer: float(value) * 1e3
               for layer, value in re.findall(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", text)}
    return per_um, per_cut


def resistances(args, layers, routing, cuts):
    """Sheet resistance per routing layer and resistance per cut, in ohms, with their sources.

    The kit's values are those the sign-off command sets: the platform's
    resistance per um times the layer's minimum width, and for a layer that the
    platform leaves out (M8, M9, V9) the value of the nearest layer below."""
    per_um, per_cut = read_platform_rc(args.platform_rc)
    sheet = {}
    cut = {}
    if args.resistances == "kit":
        last = None
        for name in routing:
            if name in per_um and layers[name]["width"]:
                width = layers[name]["width"]
                last = (per_um[name] * width, name)
                sheet[name] = (last[0], f"set_layer_rc {per_um[name]:.3f} ohm/um x {width:.3f} um")
            elif last:
                sheet[name] = (last[0], f"as {last[1]}: the platform gives it no resistance")
        last = None
        for name in cuts:
            if name in per_cut:
                last = (per_cut[name], name)
                cut[name] = (last[0], "set_layer_rc of the platform")
            elif last:
                cut[name] = (last[0], f"as {last[1]}: the platform gives it no resistance")
    else:
        if not args.rc_rules:
            raise Failure("--resistances extraction needs --rc-rules")
        rules = read_rc_rules(args.rc_rules, routing)
        for name in routing:
            if layers[name]["rpersq"] is not None:
                sheet[name] = (layers[name]["rpersq"], "technology LEF")
            elif name in rules:
                width, kohm_per_um = rules[name]
                sheet[name] = (kohm_per_um * 1e3 * width, f"extraction rules, {kohm_per_um * 1e3:.3f} ohm/um at {width:.3f} um")
        for name in cuts:
            if layers[name]["rcut"] is not None:
                cut[name] = (layers[name]["rcut"], "technology LEF")
            elif name in per_cut:
                cut[name] = (per_cut[name], "set_layer_rc of the platform")
    for setting in args.set_resistance:
        name, _, value = setting.partition("=")
        if name not in routing + cuts or not re.fullmatch(r"[\d.]+(e-?\d+)?", value):
            raise Failure(f"--set-resistance {setting}: give LAYER=OHMS for a routing or cut layer")
        (sheet if name in routing else cut)[name] = (float(value), "set on the command line")
    return sheet, cut


def read_cell_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_macro_pins(path, macro):
    """Size in um and, per supply pin, its port rectangles (layer, x0, y0, x1, y1) in um."""
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    size = None
    pins = defaultdict(list)
    inside = pin = layer = use = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, layer = words[1], None, None
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and use in ("POWER", "GROUND"):
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if words[1] == "MASK":
                numbers = numbers[1:]
            x0, y0, x1, y1 = numbers[:4]
            pins[pin].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif words[:2] == ["END", macro]:
            inside = False
    if size is None:
        raise Failure(f"{path}: no macro {macro}")
    return size, dict(pins)


# DEF

def def_sections(path, wanted):
    sections = {}
    current = None
    lines = []
    header = {}
    with open(path) as handle:
        for line in handle:
            if current is None:
                if line[:1] in ("", " ", "\t", "-", "\n", "#"):
                    continue
                words = line.split()
                if words[0] in wanted:
                    current = words[0]
                    lines = []
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    header["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    header["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                continue
            if line.startswith("END " + current):
                sections[current] = " ".join(lines)
                current = None
                continue
            lines.append(line)
    return header, sections


def statements(text):
    for statement in text.split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens[1:]


class ViaDef:
    """A via: its layers, its cuts as centres (dbu, from the via's origin) with the cuts each counts for, and its cut box."""

    def __init__(self, bottom, cut, top, centers, counts, box, metals):
        self.bottom, self.cut, self.top = bottom, cut, top
        self.centers = np.asarray(centers, dtype=float).reshape(-1, 2)
        self.counts = np.asarray(counts, dtype=float)
        self.count = self.counts.sum()
        self.box = box
        self.metals = metals
        corners = [value for rect in metals for value in rect[1:]] or list(box)
        self.extent = max(max(corners[0::2]) - min(corners[0::2]), max(corners[1::2]) - min(corners[1::2]))

    def placed(self, turn):
        def turned(x0, y0, x1, y1):
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

        x, y = turn(self.centers[:, 0], self.centers[:, 1])
        return ViaDef(self.bottom, self.cut, self.top, np.stack([x, y], axis=1), self.counts, turned(*self.box),
                      [(layer, *turned(*rect)) for layer, *rect in self.metals])


def via_from_rects(name, rects, tech, scale, dbu):
    _, order, routing, cuts, _, _ = tech
    cut_rects = [rect for rect in rects if rect[0] in cuts]
    metals = sorted({rect[0] for rect in rects if rect[0] in routing}, key=order.index)
    if not cut_rects or len(metals) != 2:
        raise Failure(f"via {name}: cannot tell its cut and metal layers")
    xs = [value * scale for rect in cut_rects for value in (rect[1], rect[3])]
    ys = [value * scale for rect in cut_rects for value in (rect[2], rect[4])]
    counts = [cut_count(tech, rect[0], abs(rect[3] - rect[1]) * scale / dbu, abs(rect[4] - rect[2]) * scale / dbu)
              for rect in cut_rects]
    centers = [((rect[1] + rect[3]) * scale / 2, (rect[2] + rect[4]) * scale / 2) for rect in cut_rects]
    metal_rects = [(rect[0], min(rect[1], rect[3]) * scale, min(rect[2], rect[4]) * scale,
                    max(rect[1], rect[3]) * scale, max(rect[2], rect[4]) * scale) for rect in rects if rect[0] in metals]
    return ViaDef(metals[0], cut_rects[0][0], metals[1], centers, counts, (min(xs), min(ys), max(xs), max(ys)), metal_rects)


def read_def_vias(text, tech, dbu):
    vias = {}
    for tokens in statements(text):
        name = tokens[0]
        options = {}
        rects = []
        index = 1
        while index < len(tokens):
            if tokens[index] != "+":
                raise Failure(f"via {name}: unexpected '{tokens[index]}'")
            key = tokens[index + 1]
            index += 2
            values = []
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            if key == "RECT":
                numbers = [float(value) for value in values[1:] if value not in "()"]
                rects.append((values[0], *numbers))
            elif key == "POLYGON":
                raise Failure(f"via {name}: polygons are not read")
            else:
                options[key] = values
        if rects:
            vias[name] = via_from_rects(name, rects, tech, 1.0, dbu)
            continue
        if "LAYERS" not in options or "CUTSIZE" not in options:
            raise Failure(f"via {name}: neither rectangles nor a via rule with LAYERS and CUTSIZE")
        bottom, cut, top = options["LAYERS"]
        cut_x, cut_y = map(float, options["CUTSIZE"])
        space_x, space_y = map(float, options.get("CUTSPACING", ["0", "0"]))
        rows, columns = map(int, options.get("ROWCOL", ["1", "1"]))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        origin_x, origin_y = map(float, options.get("ORIGIN", ["0", "0"]))
        box = (origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2)
        xs = box[0] + cut_x / 2 + np.arange(columns) * (cut_x + space_x)
        ys = box[1] + cut_y / 2 + np.arange(rows) * (cut_y + space_y)
        centers = np.stack(np.meshgrid(xs, ys), axis=-1).reshape(-1, 2)
        counts = np.full(len(centers), cut_count(tech, cut, cut_x / dbu, cut_y / dbu))
        enclosure = list(map(float, options.get("ENCLOSURE", ["0"] * 4)))
        offset = list(map(float, options.get("OFFSET", ["0"] * 4)))
        metal_rects = [(layer, box[0] - enclosure[side] + offset[side], box[1] - enclosure[side + 1] + offset[side + 1],
                        box[2] + enclosure[side] + offset[side], box[3] + enclosure[side + 1] + offset[side + 1])
                       for layer, side in ((bottom, 0), (top, 2))]
        vias[name] = ViaDef(bottom, cut, top, centers, counts, box, metal_rects)
    return vias


def read_def_components(text):
    components = []
    for tokens in statements(text):
        name, master = tokens[0], tokens[1]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        components.append((name.replace("\\", ""), master, place))
    return components


def read_def_pins(text):
    """Per pin: its net, its use and its shapes (layer, x0, y0, x1, y1) on the die."""
    pins = {}
    for tokens in statements(text):
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else None
        ports = [[]]
        places = [None]
        index = 1
        while index < len(tokens):
            if tokens[index] == "PORT":
                if ports[-1] or places[-1]:
                    ports.append([])
                    places.append(None)
            elif tokens[index] == "LAYER":
                layer = tokens[index + 1]
                start = tokens.index("(", index)
                x0, y0, x1, y1 = (int(tokens[start + 1]), int(tokens[start + 2]),
                                  int(tokens[start + 5]), int(tokens[start + 6]))
                ports[-1].append((layer, x0, y0, x1, y1))
                index = start + 7
                continue
            elif tokens[index] in ("PLACED", "FIXED", "COVER"):
                places[-1] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                index += 6
                continue
            index += 1
        shapes = []
        for port, place in zip(ports, places):
            if not port:
                continue
            if place is None:
                raise Failure(f"pin {tokens[0]}: a port without placement")
            turn = orient_function(place[2], 0, 0)[0]
            for layer, x0, y0, x1, y1 in port:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                shapes.append((layer, min(ax, bx) + place[0], min(ay, by) + place[1],
                               max(ax, bx) + place[0], max(ay, by) + place[1]))
        pins[tokens[0]] = (net, use, shapes)
    return pins


class SupplyNet:
    def __init__(self, name):
        self.name = name
        self.use = None
        self.connections = []
        self.wires = []
        self.vias = []


def read_def_specialnets(text, vias, tech_vias):
    nets = {}
    skip_one = {"SHAPE", "STYLE", "MASK", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "VOLTAGE"}
    for tokens in statements(text):
        net = SupplyNet(tokens[0])
        nets[net.name] = net
        index = 1
        while index < len(tokens) and tokens[index] == "(":
            net.connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
            index += 4
        layer = width = last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                key = tokens[index + 1]
                index += 2
                if key == "USE":
                    net.use = tokens[index]
                    index += 1
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    if key == "SHIELD":
                        index += 1
                    layer, width, last = tokens[index], int(tokens[index + 1]), None
                    index += 2
                elif key in skip_one:
                    index += 1
                elif key == "PROPERTY":
                    index += 2
                elif key == "RECT":
                    rect_layer = tokens[index]
                    x0, y0, x1, y1 = int(tokens[index + 2]), int(tokens[index + 3]), int(tokens[index + 6]), int(tokens[index + 7])
                    net.wires.append(("rect", rect_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    index += 9
                else:
                    raise Failure(f"special net {net.name}: '+ {key}' is not read")
            elif token == "NEW":
                layer, width, last = tokens[index + 1], int(tokens[index + 2]), None
                index += 3
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    net.wires.append(("path", layer, last[0], last[1], x, y, width))
                last = (x, y)
                index = end + 1
            elif token == "DO":
                columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                name, x, y = net.vias.pop()
                for column in range(columns):
                    for row in range(rows):
                        net.vias.append((name, x + column * step_x, y + row * step_y))
                index += 7
            elif token in ("VIRTUAL", "RECT", "POLYGON"):
                raise Failure(f"special net {net.name}: '{token}' in a route is not read")
            else:
                if token not in vias and token not in tech_vias:
                    raise Failure(f"special net {net.name}: via {token} is defined nowhere")
                net.vias.append((token, last[0], last[1]))
                definition = vias.get(token) or tech_vias[token]
                layer = definition.top if layer == definition.bottom else definition.bottom
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
    return nets


def read_def(path, tech):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    header, sections = def_sections(path, {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"})
    for name in ("dbu", "die"):
        if name not in header:
            raise Failure(f"{path}: no {'UNITS' if name == 'dbu' else 'DIEAREA'} statement")
    if "SPECIALNETS" not in sections:
        raise Failure(f"{path}: no SPECIALNETS section")
    tech_vias = {name: via_from_rects(name, definition["rects"], tech, header["dbu"], header["dbu"])
                 for name, definition in tech[4].items() if definition["rects"]}
    vias = read_def_vias(sections.get("VIAS", ""), tech, header["dbu"])
    return {
        "path": path,
        "dbu": header["dbu"],
        "die": header["die"],
        "vias": vias | {name: via for name, via in tech_vias.items() if name not in vias},
        "components": read_def_components(sections.get("COMPONENTS", "")),
        "pins": read_def_pins(sections.get("PINS", "")),
        "nets": {name: net for name, net in read_def_specialnets(sections["SPECIALNETS"], vias, tech_vias).items()
                 if net.use in ("POWER", "GROUND")},
    }


# Placement of a tile

def orient_function(orient, width, height):
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }
    if orient not in turns:
        raise Failure(f"unknown orientation {orient}")
    turn = turns[orient]
    corners = [turn(x, y) for x in (0, width) for y in (0, height)]
    return turn, min(corner[0] for corner in corners), min(corner[1] for corner in corners)


class Placement:
    def __init__(self, origin, orient, die):
        self.origin = origin
        self.orient = orient
        self.turn, self.shift_x, self.shift_y = orient_function(orient, die[2] - die[0], die[3] - die[1])
        self.die = die

    def point(self, x, y):
        x, y = self.turn(x - self.die[0], y - self.die[1])
        return x - self.shift_x + self.origin[0], y - self.shift_y + self.origin[1]

    def box(self, x0, y0, x1, y1):
        (ax, ay), (bx, by) = self.point(x0, y0), self.point(x1, y1)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# Power

def is_physical(master, classes):
    return bool(PHYSICAL_CELLS.match(master)) or any(kind in classes.get(master, "") for kind in ("WELLTAP", "SPACER"))


def read_power(spec, cells, sizes, classes, label):
    """Watts per cell name; the second value says whether the figures are a stand-in."""
    logic = [name for name, master, _ in cells if not is_physical(master, classes)]
    if spec.startswith("uniform:"):
        milliwatts = float(spec.split(":", 1)[1])
        master_of = {name: master for name, master, _ in cells}
        areas = np.array([sizes[master_of[name]][0] * sizes[master_of[name]][1] for name in logic])
        watts = milliwatts * 1e-3 * areas / areas.sum()
        return dict(zip(logic, watts)), True
    if not os.path.isfile(spec):
        raise Failure(f"missing input {spec} ({label} power)")
    power = {}
    columns = None
    for line in open(spec):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if columns is None:
            columns = fields
            if "instance" not in columns or not {"total_w", "power_mw"} & set(columns):
                raise Failure(f"{spec}: the header needs 'instance' and 'total_w' (W) or 'power_mw' (mW)")
            continue
        try:
            name = fields[columns.index("instance")].replace("\\", "")
            if "total_w" in columns:
                power[name] = float(fields[columns.index("total_w")])
            else:
                power[name] = float(fields[columns.index("power_mw")]) * 1e-3
        except (IndexError, ValueError):
            raise Failure(f"{spec}: cannot read the line '{line.strip()}'")
    if columns is None:
        raise Failure(f"{spec}: empty")
    return power, False


# Network

class Line:
    """Collinear wires of one net, layer and owner on one centre line."""

    def __init__(self, owner, layer, horizontal, center):
        self.owner, self.layer, self.horizontal, self.center = owner, layer, horizontal, center
        self.segments = []
        self.positions = set()

    def finish(self, sheet):
        ends = sorted({value for low, high, _ in self.segments for value in (low, high)})
        self.breaks = np.array(ends, dtype=float)
        slot = {value: index for index, value in enumerate(ends)}
        width = np.zeros(max(len(ends) - 1, 0))
        for low, high, wire_width in self.segments:
            width[slot[low]:slot[high]] = np.maximum(width[slot[low]:slot[high]], wire_width)
        self.half = max(wire_width for _, _, wire_width in self.segments) / 2
        slope = np.where(width > 0, sheet / np.where(width > 0, width, 1.0), 0.0)
        self.cumulative = np.concatenate([[0.0], np.cumsum(slope * np.diff(self.breaks))]) if len(ends) > 1 else np.zeros(1)
        self.runs = []
        for piece, covered in enumerate(width > 0):
            if not covered:
                continue
            if self.runs and self.runs[-1][1] == ends[piece]:
                self.runs[-1][1] = ends[piece + 1]
            else:
                self.runs.append([ends[piece], ends[piece + 1]])
        self.run_starts = [run[0] for run in self.runs]

    def locate(self, along, across, tolerance=0):
        """Position on the line for a point, or None when the point is off it."""
        if abs(across - self.center) > self.half + tolerance:
            return None
        index = bisect.bisect_right(self.run_starts, along + self.half) - 1
        for candidate in (index, index - 1):
            if 0 <= candidate < len(self.runs):
                low, high = self.runs[candidate]
                if low - self.half <= along <= high + self.half:
                    return min(max(along, low), high)
        return None

    def run_of(self, positions):
        starts = np.array(self.run_starts, dtype=float)
        return np.searchsorted(starts, positions, side="right") - 1

    def resistance(self, low, high):
        return np.interp(high, self.breaks, self.cumulative) - np.interp(low, self.breaks, self.cumulative)


def node_pitches(tech, dbu):
    """Per routing layer: the sign-off solver's smallest node pitch (dbu), ten tracks but at most 10 um."""
    layers = tech[0]
    pitches = {}
    for name in tech[2]:
        pitch = layers[name]["pitch"] or [0.0]
        track = pitch[-1] if layers[name]["direction"] == "HORIZONTAL" else pitch[0]
        pitches[name] = min(round(10.0 * dbu), round(10 * max(track, 1.0 / dbu) * dbu))
    return pitches


def clusters(positions, radius):
    """The solver's greedy merge along a wire: each kept node takes the nodes up to radius beyond it."""
    ids = np.empty(len(positions), dtype=np.int64)
    start = count = 0
    while start < len(positions):
        end = int(np.searchsorted(positions, positions[start] + radius, side="right"))
        ids[start:end] = count
        count += 1
        start = end
    return ids


class Network:
    """The resistor network of one rail.

    The exact model keeps a node wherever a cell, a via cut or a feed lands on
    a wire. A via up to DISTRIBUTED_VIA_UM long keeps its cuts apart on its own
    metal, and a longer array is spread along the wires it joins. The sign-off
    model copies how the command's solver discretizes: a via larger than the
    node pitch keeps its cuts apart, the nodes along a wire within half the node
    pitch of a kept one merge into it, and a wire with nodes off its centre line
    is joined up as number_plane describes."""

    def __init__(self, net, sheet, cut, dbu, model="exact", pitches=None):
        self.net = net
        self.sheet = sheet
        self.cut = cut
        self.dbu = dbu
        self.model = model
        self.pitches = pitches or {}
        self.lines = []
        self.keys = {}
        self.index = {}
        self.points = {}
        self.edges = []
        self.arrays = []
        self.cut_groups = []
        self.cut_owners = []
        self.vias = []
        self.sinks = []
        self.feed_spans = []

    def add_wire(self, owner, layer, x0, y0, x1, y1, width):
        if y0 == y1 and x0 != x1:
            horizontal, center, low, high = True, y0, min(x0, x1), max(x0, x1)
        elif x0 == x1 and y0 != y1:
            horizontal, center, low, high = False, x0, min(y0, y1), max(y0, y1)
        else:
            return None
        key = (owner, layer, horizontal, center)
        if key not in self.keys:
            self.keys[key] = len(self.lines)
            self.lines.append(Line(owner, layer, horizontal, center))
        self.lines[self.keys[key]].segments.append((low, high, width))
        return self.keys[key]

    def add_rect(self, owner, layer, x0, y0, x1, y1):
        if x1 - x0 >= y1 - y0:
            return self.add_wire(owner, layer, x0, (y0 + y1) // 2, x1, (y0 + y1) // 2, y1 - y0)
        return self.add_wire(owner, layer, (x0 + x1) // 2, y0, (x0 + x1) // 2, y1, x1 - x0)

    def add_sink(self, owner, shapes):
        """A block's pin shapes as wires, and one node, at the mean of their centres, that draws its current."""
        centers = []
        for layer, x0, y0, x1, y1 in shapes:
            number = self.add_rect(owner, layer, x0, y0, x1, y1)
            along = (x0 + x1) // 2 if x1 - x0 >= y1 - y0 else (y0 + y1) // 2
            centers.append((number, along, (x0 + x1) // 2, (y0 + y1) // 2))
        key = ("sink", round(np.mean([center[2] for center in centers])), round(np.mean([center[3] for center in centers])))
        self.points[key] = owner
        self.sinks.append((key, centers))
        return ("point", key)

    def tie_sinks(self):
        for key, centers in self.sinks:
            for number, along, _, _ in centers:
                self.lines[number].positions.add(along)
                self.edges.append((("point", key), ("line", number, along), SINK_OHMS))

    def add_feed_square(self, layer, x, y, half, owner):
        """Feeds every node of the net's wires on the layer within a square around the point."""
        found = self.find(layer, x, y, owner)
        for _, number, position in found:
            line = self.lines[number]
            low, high = line.runs[line.run_of([position])[0]]
            span = (max(position - half, low), min(position + half, high))
            line.positions.add(position)
            if self.model == "exact":
                line.positions.update(span)
            self.feed_spans.append((number, *span))
        return len(found)

    def add_feed_rect(self, layer, x0, y0, x1, y1, owner):
        """Feeds every node of the net's wires on the layer inside the rectangle."""
        count = 0
        for horizontal in (True, False):
            entry = self.index.get((layer, horizontal))
            if entry is None:
                continue
            centers, numbers, _ = entry
            across_low, across_high, along_low, along_high = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
            for slot in range(bisect.bisect_left(centers, across_low), bisect.bisect_right(centers, across_high)):
                line = self.lines[numbers[slot]]
                if owner is not None and line.owner != owner:
                    continue
                for low, high in line.runs:
                    span = (max(low, along_low), min(high, along_high))
                    if span[0] <= span[1]:
                        line.positions.update(span)
                        self.feed_spans.append((numbers[slot], *span))
                        count += 1
        return count

    def finish_lines(self):
        for line in self.lines:
            if line.layer not in self.sheet:
                raise Failure(f"no sheet resistance for {line.layer}")
            line.finish(self.sheet[line.layer][0])
        groups = defaultdict(list)
        for number, line in enumerate(self.lines):
            groups[(line.layer, line.horizontal)].append((line.center, number))
        for key, members in groups.items():
            members.sort()
            half = max(self.lines[number].half for _, number in members)
            self.index[key] = ([center for center, _ in members], [number for _, number in members], half)

    def find(self, layer, x, y, owner=None, tolerance=0):
        found = []
        for horizontal in (True, False):
            entry = self.index.get((layer, horizontal))
            if entry is None:
                continue
            centers, numbers, half = entry
            across, along = (y, x) if horizontal else (x, y)
            low = bisect.bisect_left(centers, across - half - tolerance)
            high = bisect.bisect_right(centers, across + half + tolerance)
            for slot in range(low, high):
                line = self.lines[numbers[slot]]
                if owner is not None and line.owner != owner:
                    continue
                position = line.locate(along, across, tolerance)
                if position is not None:
                    found.append((abs(across - line.center), numbers[slot], position))
        found.sort()
        return found

    def attach(self, layer, x, y, owner):
        """A node reference for a via end: a place on a line, or a point of its own."""
        found = self.find(layer, x, y)
        if found:
            for _, number, position in found:
                self.lines[number].positions.add(position)
            return ("line", found[0][1], found[0][2]), [("line", number, position) for _, number, position in found[1:]]
        key = (layer, x, y)
        self.points.setdefault(key, owner)
        return ("point", key), []

    def per_cut(self, definition):
        """Whether the via keeps a node for each cut, on the wires and pads of its two metals."""
        if len(definition.centers) < 2:
            return False
        if self.model == "signoff":
            return definition.extent >= min(self.pitches.get(definition.bottom, 0), self.pitches.get(definition.top, 0))
        return definition.extent <= DISTRIBUTED_VIA_UM * self.dbu

    def add_pads(self, owner, definition, x, y):
        """A via's own metal as wires, so that its cuts can sit apart on it."""
        if self.per_cut(definition):
            for layer, x0, y0, x1, y1 in definition.metals:
                self.add_rect(owner, layer, round(x + x0), round(y + y0), round(x + x1), round(y + y1))

    def add_via(self, owner, definition, x, y):
        if definition.cut not in self.cut:
            raise Failure(f"no resistance for cut layer {definition.cut}")
        per_cut = self.cut[definition.cut][0]
        box = (x + definition.box[0], y + definition.box[1], x + definition.box[2], y + definition.box[3])
        middle = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        if self.per_cut(definition):
            ends = []
            for layer in (definition.bottom, definition.top):
                found = self.find(layer, *middle)
                if not found:
                    break
                line = self.lines[found[0][1]]
                along = definition.centers[:, 0] + x if line.horizontal else definition.centers[:, 1] + y
                across = definition.centers[:, 1] + y if line.horizontal else definition.centers[:, 0] + x
                ends.append((found[0][1], np.clip(np.round(along), line.runs[0][0], line.runs[-1][1]),
                             np.round(across) - line.center))
                for _, number, position in found[1:]:
                    self.lines[number].positions.add(position)
                    self.lines[found[0][1]].positions.add(found[0][2])
                    self.edges.append((("line", found[0][1], found[0][2]), ("line", number, position), 1e-6))
            if len(ends) == 2:
                self.cut_groups.append((*ends[0], *ends[1], definition.counts / per_cut))
                self.cut_owners.append(owner)
                return
        elif self.model == "exact" and max(box[2] - box[0], box[3] - box[1]) > DISTRIBUTED_VIA_UM * self.dbu:
            horizontal = box[2] - box[0] >= box[3] - box[1]
            lines = []
            for layer in (definition.bottom, definition.top):
                found = [entry for entry in self.find(layer, *middle) if self.lines[entry[1]].horizontal == horizontal]
                lines.append(found[0][1] if found else None)
            if None not in lines:
                span = (box[0], box[2]) if horizontal else (box[1], box[3])
                self.arrays.append((lines[0], lines[1], span, definition.count, per_cut, owner))
                return
        bottom, extra_bottom = self.attach(definition.bottom, x, y, owner)
        top, extra_top = self.attach(definition.top, x, y, owner)
        self.edges.append((bottom, top, per_cut / definition.count))
        for extra in extra_bottom:
            self.edges.append((bottom, extra, 1e-6))
        for extra in extra_top:
            self.edges.append((top, extra, 1e-6))
        self.vias.append((owner, definition.bottom, bottom, top))

    def number_nodes(self):
        for first, second, span, count, per_cut, owner in self.arrays:
            low, high = span
            shared = set()
            for number in (first, second):
                shared |= {position for position in self.lines[number].positions if low <= position <= high}
            if not shared:
                shared = {(low + high) // 2}
            ordered = sorted(shared)
            edges = [low] + [(a + b) / 2 for a, b in zip(ordered, ordered[1:])] + [high]
            for position, start, end in zip(ordered, edges, edges[1:]):
                share = max(end - start, 1) / max(high - low, 1)
                for number in (first, second):
                    self.lines[number].positions.add(position)
                self.edges.append((("line", first, position), ("line", second, position), per_cut / (count * share)))
        extra = defaultdict(list)
        for first, first_along, first_across, second, second_along, second_across, _ in self.cut_groups:
            extra[first].append((first_along, first_across))
            extra[second].append((second_along, second_across))

        # The solver also puts a node every node pitch along each wire of the top layer.
        top = max((line.layer for line in self.lines), key=lambda layer: int(re.sub(r"\D", "", layer) or 0), default=None)

        self.node_of = {}
        count = 0
        for number, line in enumerate(self.lines):
            along = [np.array(sorted(line.positions), dtype=float)]
            across = [np.zeros(len(along[0]))]
            for more_along, more_across in extra.get(number, []):
                along.append(np.asarray(more_along, dtype=float))
                across.append(np.asarray(more_across, dtype=float))
            if self.model == "signoff" and line.layer == top:
                pitch = max(self.pitches.get(line.layer, 0), 1)
                for low, high in line.runs:
                    fillers = np.arange(low + pitch // 2, high + 1, pitch, dtype=float)
                    along.append(fillers)
                    across.append(np.zeros(len(fillers)))
            along, across = np.concatenate(along), np.concatenate(across)
            line.node_start = count
            if self.model == "signoff" and np.any(across != 0):
                count += self.number_plane(line, along, across)
            else:
                count += self.number_wire(line, np.unique(along))
            keys = sorted(line.positions)
            for position, node in zip(keys, self.line_node(number, np.array(keys, dtype=float))):
                self.node_of[("line", number, position)] = int(node)
        self.line_nodes = count
        for key in self.points:
            self.node_of[("point", key)] = count
            count += 1
        self.count = count

    def number_wire(self, line, positions):
        """Nodes along a wire's centre line: one a position, or merged groups in the sign-off model."""
        if self.model == "signoff" and len(positions):
            runs = line.run_of(positions)
            ids = np.empty(len(positions), dtype=np.int64)
            offset = 0
            for run in np.unique(runs):
                members = np.flatnonzero(runs == run)
                ids[members] = clusters(positions[members], self.pitches.get(line.layer, 0) // 2) + offset
                offset = ids[members[-1]] + 1
        else:
            ids = np.arange(len(positions))
        firsts = np.flatnonzero(np.concatenate([[True], ids[1:] != ids[:-1]])) if len(ids) else ids
        line.all_positions = positions
        line.cluster = ids
        line.plane = None
        line.links = None
        line.sorted_positions = positions[firsts]
        return len(firsts)

    def number_plane(self, line, along, across):
        """Nodes of a wire with nodes off its centre line, built as the sign-off solver builds them.

        Nodes on the centre line merge first and then the others, each taking
        every node within half the node pitch in both directions. In the order
        of x and then y, each node is then joined to its nearest node later in
        that order. A join counts the wire's width when it runs along the wire,
        and the wire's length when it runs across it."""
        from scipy.spatial import cKDTree

        points = np.unique(np.stack([along, across], axis=1), axis=0)
        radius = self.pitches.get(line.layer, 0) // 2
        runs = line.run_of(points[:, 0])
        keeper = np.arange(len(points))
        links = []
        for run in np.unique(runs):
            members = np.flatnonzero(runs == run)
            local = points[members]
            low, high = line.runs[run]
            x, y = (local[:, 0], local[:, 1]) if line.horizontal else (local[:, 1], local[:, 0])
            order = np.lexsort((y, x))
            centered = (local[:, 1] == 0) | (local[:, 0] == (low + high) // 2)
            tree = cKDTree(local)
            taken = np.zeros(len(local), dtype=bool)
            owner = np.arange(len(local))
            for group in (order[centered[order]], order[~centered[order]]):
                for index in group:
                    if taken[index]:
                        continue
                    near = np.array(tree.query_ball_point(local[index], radius, p=np.inf), dtype=np.int64)
                    near = near[~taken[near]]
                    taken[near] = True
                    taken[index] = True
                    owner[near] = index
            keeper[members] = members[owner]

            # Joins, in the solver's order
            kept = np.flatnonzero(owner == np.arange(len(local)))
            kept = kept[np.lexsort((y[kept], x[kept]))]
            kept_tree = cKDTree(local[kept])
            length = max(high - low, 1)
            for position, index in enumerate(kept[:-1]):
                want = 2
                while True:
                    distance, found = kept_tree.query(local[index], k=min(want, len(kept)))
                    later = [(d, f) for d, f in zip(np.atleast_1d(distance), np.atleast_1d(found)) if f > position]
                    if later or want >= len(kept):
                        break
                    want *= 4
                other = kept[min(later)[1]]
                step_along = abs(local[index, 0] - local[other, 0])
                step_across = abs(local[index, 1] - local[other, 1])
                if (step_along > step_across) if line.horizontal else not (step_across > step_along):
                    ends = sorted((local[index, 0], local[other, 0]))
                    resistance = float(line.resistance(*ends))
                else:
                    resistance = self.sheet[line.layer][0] * step_across / length
                links.append((members[index], members[other], max(resistance, 1e-9)))

        # Node numbers in the order of position along the wire
        kept_all = np.flatnonzero(keeper == np.arange(len(points)))
        kept_all = kept_all[np.argsort(points[kept_all, 0], kind="stable")]
        number_of = np.full(len(points), -1, dtype=np.int64)
        number_of[kept_all] = np.arange(len(kept_all))
        line.plane = (points, number_of[keeper])
        line.links = (np.array([number_of[first] for first, _, _ in links], dtype=np.int64),
                      np.array([number_of[second] for _, second, _ in links], dtype=np.int64),
                      np.array([1.0 / resistance for _, _, resistance in links]))
        line.sorted_positions = points[kept_all, 0]
        return len(kept_all)

    def line_node(self, number, along, across=None):
        line = self.lines[number]
        along = np.asarray(along, dtype=float)
        if line.plane is not None:
            points, nodes = line.plane
            across = np.zeros(len(along)) if across is None else np.asarray(across, dtype=float)
            keys = points[:, 0] * 4e9 + points[:, 1]
            return line.node_start + nodes[np.searchsorted(keys, along * 4e9 + across)]
        return line.node_start + line.cluster[np.searchsorted(line.all_positions, along)]

    def feed_nodes(self):
        nodes = []
        for number, low, high in self.feed_spans:
            line = self.lines[number]
            first = np.searchsorted(line.sorted_positions, low, side="left")
            last = np.searchsorted(line.sorted_positions, high, side="right")
            nodes.append(line.node_start + np.arange(first, last))
        return np.unique(np.concatenate(nodes)) if nodes else np.zeros(0, dtype=int)

    def conductances(self):
        rows, columns, values = [], [], []
        for line in self.lines:
            if line.links is not None:
                rows.append(line.node_start + line.links[0])
                columns.append(line.node_start + line.links[1])
                values.append(line.links[2])
                continue
            positions = line.sorted_positions
            if len(positions) < 2:
                continue
            runs = line.run_of(positions)
            joined = runs[1:] == runs[:-1]
            resistance = line.resistance(positions[:-1], positions[1:])
            start = line.node_start
            first = np.arange(start, start + len(positions) - 1)[joined]
            rows.append(first)
            columns.append(first + 1)
            values.append(1.0 / np.maximum(resistance[joined], 1e-9))
        for first, second, resistance in self.edges:
            rows.append(np.array([self.node_of[first]]))
            columns.append(np.array([self.node_of[second]]))
            values.append(np.array([1.0 / resistance]))
        for first, first_along, first_across, second, second_along, second_across, conductance in self.cut_groups:
            bottom = self.line_node(first, first_along, first_across)
            top = self.line_node(second, second_along, second_across)
            keep = bottom != top
            rows.append(bottom[keep])
            columns.append(top[keep])
            values.append(conductance[keep])
        rows, columns, values = np.concatenate(rows), np.concatenate(columns), np.concatenate(values)
        return rows, columns, values

    def coordinates(self, node):
        if node >= self.line_nodes:
            layer, x, y = list(self.points)[node - self.line_nodes]
            return layer, x, y, self.points[(layer, x, y)]
        starts = [line.node_start for line in self.lines]
        number = bisect.bisect_right(starts, node) - 1
        line = self.lines[number]
        position = line.sorted_positions[node - line.node_start]
        x, y = (position, line.center) if line.horizontal else (line.center, position)
        return line.layer, x, y, line.owner

    def node_arrays(self):
        x = np.zeros(self.count)
        y = np.zeros(self.count)
        owner = np.zeros(self.count, dtype=int)
        for line in self.lines:
            span = slice(line.node_start, line.node_start + len(line.sorted_positions))
            if line.horizontal:
                x[span], y[span] = line.sorted_positions, line.center
            else:
                x[span], y[span] = line.center, line.sorted_positions
            owner[span] = line.owner
        for offset, (key, point_owner) in enumerate(self.points.items()):
            x[self.line_nodes + offset], y[self.line_nodes + offset] = key[1], key[2]
            owner[self.line_nodes + offset] = point_owner
        return x, y, owner


# Drop map

def raster(die, network, drop, width_pixels):
    """Worst drop per pixel in volts, NaN where the net has no wire."""
    scale = width_pixels / (die[2] - die[0])
    height_pixels = max(1, round((die[3] - die[1]) * scale))
    xs, ys, values = [], [], []

    # Wires are painted between their nodes, so that a rail shows between two cells.
    for line in network.lines:
        positions = line.sorted_positions
        if not len(positions):
            continue
        nodes = drop[line.node_start:line.node_start + len(positions)]
        runs = line.run_of(positions)
        for run in np.unique(runs):
            members = (runs == run) & np.isfinite(nodes)
            if not members.any():
                continue
            low, high = line.runs[run]
            samples = np.concatenate([np.arange(low, high, 0.5 / scale), positions[members]])
            along = np.interp(samples, positions[members], nodes[members])
            across = np.full(len(samples), float(line.center))
            xs.append(samples if line.horizontal else across)
            ys.append(across if line.horizontal else samples)
            values.append(along)
    x, y, value = np.concatenate(xs), np.concatenate(ys), np.concatenate(values)
    inside = (x >= die[0]) & (x <= die[2]) & (y >= die[1]) & (y <= die[3])
    x, y, value = x[inside], y[inside], value[inside]
    column = np.clip(((x - die[0]) * scale).astype(int), 0, width_pixels - 1)
    row = np.clip(height_pixels - 1 - ((y - die[1]) * scale).astype(int), 0, height_pixels - 1)
    worst = np.full(width_pixels * height_pixels, -np.inf)
    np.maximum.at(worst, row * width_pixels + column, value)
    worst[np.isinf(worst)] = np.nan
    return worst.reshape(height_pixels, width_pixels)


def drop_map(path, die, dbu, network, drop, worst_node, supply, sign, title):
    import matplotlib
    matplotlib.use("Agg")
    from matplotlib import pyplot

    wide = (die[2] - die[0]) > 2 * (die[3] - die[1])
    image = raster(die, network, drop, round((die[2] - die[0]) / (0.5 if wide else 0.2) / dbu)) * 1e3

    # Rails lie a row apart, so an empty pixel takes the worse of its neighbours above and below.
    empty = np.full((1, image.shape[1]), np.nan)
    above, below = np.vstack([empty, image[:-1]]), np.vstack([image[1:], empty])
    image = np.where(np.isnan(image), np.fmax(above, below), image)
    worst_mv = drop[worst_node] * 1e3
    top = max(worst_mv, 1e-3)
    _, worst_x, worst_y, _ = network.coordinates(worst_node)
    extent = [die[0] / dbu, die[2] / dbu, die[1] / dbu, die[3] / dbu]

    width_inches = 13.0 if wide else 7.5
    plot_height = width_inches * (die[3] - die[1]) / (die[2] - die[0])
    figure, axes = pyplot.subplots(figsize=(width_inches, plot_height + 2.0), layout="constrained")
    colours = matplotlib.colormaps["turbo"].copy()
    colours.set_bad("0.3")
    shown = axes.imshow(image, extent=extent, origin="upper", cmap=colours, vmin=0.0, vmax=top,
                        interpolation="nearest", aspect="equal")
    axes.plot([worst_x / dbu], [worst_y / dbu], marker="o", markersize=14, markerfacecolor="none",
              markeredgecolor="white", markeredgewidth=2.5)
    axes.plot([worst_x / dbu], [worst_y / dbu], marker="+", markersize=14, color="black", markeredgewidth=1.5)
    axes.annotate(f"worst {sign} {worst_mv:.2f} mV ({worst_mv / (supply * 10):.3f}%)",
                  (worst_x / dbu, worst_y / dbu), xytext=(12, 12), textcoords="offset points", fontsize=9,
                  color="black", bbox={"boxstyle": "round", "facecolor": "white", "alpha": 0.85})
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=9)
    bar = figure.colorbar(shown, ax=axes, orientation="horizontal", fraction=0.08, aspect=50)
    bar.set_label(f"static {sign} (mV); grey: no wire of the net")
    percent = bar.ax.secondary_xaxis("top", functions=(lambda mv: mv / (supply * 10), lambda pct: pct * supply * 10))
    percent.set_xlabel(f"% of the {supply:.2f} V supply")
    figure.savefig(path, dpi=120)
    pyplot.close(figure)


# Sign-off figures

def read_command(path, files, label):
    """Drop in percent per net from a sign-off report, after checking that the run read these files."""
    if not os.path.isfile(path):
        raise Failure(f"missing input {path} (the sign-off command's {label} run)")
    with open(path) as handle:
        report = json.load(handle)
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    figures = {}
    for item in items:
        net = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if net and value:
            figures[net[1]] = float(value[1])
    if not figures:
        raise Failure(f"{path}: the {label} run has no IR figure")
    for name in filter(None, files):
        if not os.path.isfile(name):
            raise Failure(f"missing input {name}")
        digest = hashlib.sha256()
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
        if digest.hexdigest() not in report.get("inputs", {}).values():
            raise Failure(f"{path} is a run that did not read {name}, so its figures do not apply")
    return figures


# Analysis

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", choices=LEVELS,
                        help="tile: the tile fed at its pins; row: the row with each tile as a current sink; "
                             "flat: both grids, fed at the bumps (default: all three and the acceptance figure)")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--row-def")
    parser.add_argument("--tile-lef", help="the tile's abstract as the row reads it (row level)")
    parser.add_argument("--tile-master", default="rtr_tile")
    parser.add_argument("--bumps")
    parser.add_argument("--tile-power", required=True, help="instances.tsv of the tile, or uniform:MW a tile")
    parser.add_argument("--row-power", help="instances.tsv of the row, or uniform:MW for its own cells")
    parser.add_argument("--supply", type=float, required=True, help="supply of the power corner, V")
    parser.add_argument("--scale", type=float, default=1.25, help="load of the acceptance figure, times the power files")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--platform-rc", required=True, help="the platform's set_layer_rc script")
    parser.add_argument("--resistances", choices=("kit", "extraction"), default="kit",
                        help="kit: as the sign-off command sets them; extraction: the extraction rules' tables")
    parser.add_argument("--rc-rules", help="extraction rules, for --resistances extraction")
    parser.add_argument("--set-resistance", action="append", default=[], metavar="LAYER=OHMS",
                        help="ohms a square or a cut for one layer, over the chosen set")
    parser.add_argument("--source-um", type=float, default=1.6,
                        help="side of the square on the net's wires that each bump feed point feeds")
    parser.add_argument("--tile-report", help="report.json of the command's tile run")
    parser.add_argument("--row-report", help="report.json of the command's row run")
    parser.add_argument("--tile-odb", help="the tile database, which the tile run must have read")
    parser.add_argument("--row-odb", help="the row database, which the row run must have read with --tile-lef")
    parser.add_argument("--match-pct", type=float, default=5.0,
                        help="largest difference from the command, in percent of its figure, at which a level agrees")
    parser.add_argument("--hot-spots", help="places to report after the flat solve: name, rail, x and y in um, "
                                            "and the drop of run row-f1 there in percent")
    parser.add_argument("--maps", required=True)
    args = parser.parse_args()
    try:
        return analyse(args)
    except Failure as failure:
        print(f"FAIL ir_flat: {failure}")
        return 1


def check_cells(cells, sizes, label):
    for name, master, place in cells:
        if master not in sizes:
            raise Failure(f"{label} cell {name}: master {master} is in no cell LEF")
        if place is None:
            raise Failure(f"{label} cell {name} is not placed")


def check_power(power, cells, classes, label):
    known = {name for name, _, _ in cells}
    stray = [name for name in power if name not in known]
    if stray:
        raise Failure(f"{len(stray)} instances of the {label} power file are not in its DEF, such as {stray[0]}")
    missing = [name for name, master, _ in cells if name not in power and not is_physical(master, classes)]
    if missing:
        raise Failure(f"{len(missing)} {label} cells have no power figure, such as {missing[0]}")


def read_hot_spots(path):
    """Per place: its name, rail, x and y in um, and the row-f1 figure as written."""
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    places = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 5 or not all(re.fullmatch(r"-?[\d.]+", word) for word in words[2:]):
            raise Failure(f"{path} line {number}: give a name, a rail, x and y in um and the row-f1 drop in %")
        places.append((words[0], words[1], float(words[2]), float(words[3]), words[4]))
    if not places:
        raise Failure(f"{path}: no place")
    return places


def analyse(args):
    levels = [level for level in LEVELS if level in (args.level or LEVELS)]
    judged = len(levels) == len(LEVELS)
    with_row = "row" in levels or "flat" in levels
    needed = {"--row-def": args.row_def, "--bumps": args.bumps, "--row-power": args.row_power} if with_row else {}
    if "row" in levels:
        needed["--tile-lef"] = args.tile_lef
    if judged:
        needed |= {"--tile-report": args.tile_report, "--row-report": args.row_report}
    for option, value in needed.items():
        if not value:
            raise Failure(f"the levels {', '.join(levels)} need {option}")
    for path in (args.tech_lef, args.platform_rc, *args.cell_lef) + ((args.bumps,) if with_row else ()):
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")
    hot_spots = None
    if args.hot_spots:
        if "flat" not in levels:
            raise Failure("--hot-spots needs the flat level")
        hot_spots = read_hot_spots(args.hot_spots)

    tech = read_tech_lef(args.tech_lef)
    sheet, cut = resistances(args, tech[0], tech[2], tech[3])
    sizes, classes = read_cell_lefs(args.cell_lef)
    context = argparse.Namespace(args=args, tech=tech, sheet=sheet, cut=cut, sizes=sizes, classes=classes)

    # Tile
    tile = read_def(args.tile_def, tech)
    tile_cells = list(tile["components"])
    check_cells(tile_cells, sizes, "tile")
    tile_power, tile_stand_in = read_power(args.tile_power, tile_cells, sizes, classes, "tile")
    check_power(tile_power, tile_cells, classes, "tile")
    context.tile, context.tile_cells, context.tile_power = tile, tile_cells, tile_power
    context.dbu = tile["dbu"]

    # Row and its tiles
    nets = [(net, net) for net in sorted(tile["nets"])]
    row_stand_in = False
    if with_row:
        row = read_def(args.row_def, tech)
        if row["dbu"] != tile["dbu"]:
            raise Failure("the tile and the row DEF use different database units")
        with open(args.bumps, "rb") as handle:
            context.bumps = tomllib.load(handle).get("power", {}).get("sources", {})
        tiles = [(name, Placement((place[0], place[1]), place[2], tile["die"]))
                 for name, master, place in row["components"] if master == args.tile_master and place]
        if not tiles:
            raise Failure(f"no placed {args.tile_master} in {args.row_def}")
        tile_names = [name for name, _ in tiles]
        row_cells = [(name, master, place) for name, master, place in row["components"] if master != args.tile_master]
        check_cells(row_cells, sizes, "row")
        row_power, row_stand_in = read_power(args.row_power, row_cells, sizes, classes, "row")
        listed = [name for name in row_power if name in tile_names]
        row_power = {name: watts for name, watts in row_power.items() if name not in tile_names}
        check_power(row_power, row_cells, classes, "row")
        context.row, context.tiles, context.row_cells, context.row_power = row, tiles, row_cells, row_power

        # Supply nets of both levels
        if not row["nets"]:
            raise Failure(f"{args.row_def} has no special net of USE POWER or GROUND")
        tile_net_of = {}
        for net in sorted(row["nets"]):
            for instance, pin in row["nets"][net].connections:
                if instance in ("*",) + tuple(tile_names):
                    tile_net = tile["pins"].get(pin, (None,))[0]
                    if tile_net in tile["nets"]:
                        tile_net_of[net] = tile_net
            if net not in tile_net_of and net in tile["nets"]:
                tile_net_of[net] = net
            if net not in tile_net_of:
                raise Failure(f"row net {net} reaches no supply net of the tile")
            if net not in context.bumps or not context.bumps[net]:
                raise Failure(f"{args.bumps} has no feed points for {net}")
        nets = [(net, tile_net_of[net]) for net in sorted(row["nets"])]

    # A place off the row can have no rail node near it, so it fails here, ahead of every solve.
    if hot_spots:
        die, dbu = context.row["die"], context.dbu
        for name, rail, x, y, _ in hot_spots:
            if rail not in row["nets"]:
                raise Failure(f"{args.hot_spots}: hot spot {name} is on {rail}, which is no supply net of the row")
            away_x = max(die[0] - x * dbu, x * dbu - die[2], 0) / dbu
            away_y = max(die[1] - y * dbu, y * dbu - die[3], 0) / dbu
            if np.hypot(away_x, away_y) > HOT_SPOT_RADIUS_UM:
                raise Failure(f"hot spot {name} {rail} ({x:g}, {y:g}) um: no node within {HOT_SPOT_RADIUS_UM:g} um "
                              f"on {tech[2][0]}, because the place is {np.hypot(away_x, away_y):.1f} um off the row")
    if "row" in levels:
        size, context.tile_pins = read_macro_pins(args.tile_lef, args.tile_master)
        die = tile["die"]
        if (round(size[0] * context.dbu), round(size[1] * context.dbu)) != (die[2] - die[0], die[3] - die[1]):
            raise Failure(f"{args.tile_lef} gives {args.tile_master} a size of {size[0]} x {size[1]} um, "
                          f"not that of {args.tile_def}")

    # The command's figures
    command = {}
    if args.tile_report:
        command["tile"] = read_command(args.tile_report, [args.tile_odb], "tile")
    if args.row_report:
        command["row"] = read_command(args.row_report, [args.row_odb, args.tile_lef], "row")

    print(f"ir_flat: static IR by scripts/ir_flat.py, levels {', '.join(levels)}")
    print(f"ir_flat: tile {args.tile_def}" + (f"; row {args.row_def} with {len(context.tiles)} tiles" if with_row else ""))
    if "row" in levels:
        print(f"ir_flat: row level: each tile draws its power at the pins of {args.tile_lef}, "
              f"as one sink tied to every pin's centre by {SINK_OHMS * 1e3:g} mohm")
    if with_row:
        print(f"ir_flat: bumps from {args.bumps}, each point feeding {args.source_um:g} um of its wire")
    print(f"ir_flat: supply {args.supply:.3f} V; levels at 1.0 times the power files, the sign-off command's load; "
          f"acceptance at {args.scale:g} times, limit {args.limit_pct:g}%")
    print("ir_flat: exact nodes: a node wherever a cell, a via cut or a feed meets a wire; the command's nodes: "
          "merged within half the node pitch as the command's solver merges them (tile and row only)")
    powers = [("tile", args.tile_power, tile_stand_in, tile_power)]
    if with_row:
        powers.append(("row", args.row_power, row_stand_in, row_power))
    for label, spec, stand_in, power in powers:
        note = "STAND-IN, uniform by cell area" if stand_in else "per instance"
        print(f"ir_flat: {label} power {sum(power.values()) * 1e3:.2f} mW ({note}: {spec})")
    if with_row and listed:
        print(f"ir_flat: the row's power file lists {len(listed)} tiles; each tile draws its own file's "
              f"{sum(tile_power.values()) * 1e3:.2f} mW instead")
    print(f"ir_flat: resistances ({'the kit as the sign-off command sets them' if args.resistances == 'kit' else 'extraction rules'})")
    for layer in tech[2] + tech[3]:
        table = sheet if layer in sheet else cut if layer in cut else None
        if table is not None:
            unit = "ohm/sq " if table is sheet else "ohm/cut"
            print(f"    {layer:4s} {table[layer][0]:8.4f} {unit}  ({table[layer][1]})")
    for label, figures in command.items():
        path = args.tile_report if label == "tile" else args.row_report
        print(f"ir_flat: the command's {label} run: " + ", ".join(f"{net} {pct:.4f}%" for net, pct in figures.items())
              + f" at virus power ({path})")

    # Each level alone in the command's discretization, to compare with it, and
    # every level in the exact one, which gives the figures and the maps.
    os.makedirs(args.maps, exist_ok=True)
    failures = []
    worst = {}
    caveat = " (on STAND-IN power)" if tile_stand_in or row_stand_in else ""
    models = {"tile": ("signoff", "exact"), "row": ("signoff", "exact"), "flat": ("exact",)}
    hot_rows = []
    for net, tile_net in nets:
        for level in levels:
            for model in models[level]:
                result = solve_level(context, level, net, tile_net, model)
                if result["failures"]:
                    failures += result["failures"]
                    break
                worst[(level, model, net)] = result["worst"]
                for line in report_level(context, level, model, net, result):
                    print(line)
                if level == "flat" and hot_spots:
                    hot_rows += hot_spot_rows(context, net, result, hot_spots)

    solved = not failures
    if judged and solved:
        accepted, lines = acceptance(args, nets, worst, command)
        for line in lines:
            print(line)
        for net, (pct, _) in accepted.items():
            if pct > args.limit_pct:
                failures.append(f"{net}: the acceptance figure {pct:.3f}% is over the limit of {args.limit_pct:g}%")
    if hot_spots and solved:
        for line in hot_spot_table(context, hot_rows):
            print(line)
    for failure in failures:
        print(f"FAIL ir_flat: {failure}{caveat}")
    if failures:
        return 1
    if judged:
        print(f"PASS ir_flat: every rail within {args.limit_pct:g}% of {args.supply:.3f} V at {args.scale:g} times "
              f"virus power{caveat}")
    else:
        print(f"ir_flat: levels {', '.join(levels)} solved; no acceptance figure, which needs all three levels")
    return 0


def solve_level(context, level, net, tile_net, model="exact"):
    args = context.args
    tile, dbu = context.tile, context.dbu
    network = Network(net, context.sheet, context.cut, dbu, model, node_pitches(context.tech, dbu))

    # Grids and loads of the level
    grids = []
    cell_sets = []
    if level == "tile":
        grids.append((0, tile["nets"][tile_net], None, tile["vias"]))
        cell_sets.append((0, context.tile_cells, None, context.tile_power))
    else:
        row = context.row
        grids.append((ROW, row["nets"][net], None, row["vias"]))
        cell_sets.append((ROW, context.row_cells, None, context.row_power))
    if level == "flat":
        for index, (_, placement) in enumerate(context.tiles):
            grids.append((index, tile["nets"][tile_net], placement, tile["vias"]))
            cell_sets.append((index, context.tile_cells, placement, context.tile_power))

    # Wires
    for owner, supply, placement, _ in grids:
        for wire in supply.wires:
            if wire[0] == "path":
                _, layer, x0, y0, x1, y1, width = wire
                if placement:
                    (x0, y0), (x1, y1) = placement.point(x0, y0), placement.point(x1, y1)
                network.add_wire(owner, layer, x0, y0, x1, y1, width)
            else:
                _, layer, x0, y0, x1, y1 = wire
                if placement:
                    x0, y0, x1, y1 = placement.box(x0, y0, x1, y1)
                network.add_rect(owner, layer, x0, y0, x1, y1)

    # Via metal, where a via's cuts are kept apart
    turned = {}
    for owner, supply, placement, definitions in grids:
        for name, x, y in supply.vias:
            definition = definitions[name]
            if placement:
                key = (name, placement.orient)
                if key not in turned:
                    turned[key] = definition.placed(placement.turn)
                definition = turned[key]
                x, y = placement.point(x, y)
            network.add_pads(owner, definition, x, y)

    # Tiles as current sinks, as the sign-off command sees them in the row
    sinks = []
    if level == "row":
        pins = [pin for pin, (pin_net, _, _) in tile["pins"].items() if pin_net == tile_net]
        shapes = [shape for pin in pins for shape in context.tile_pins.get(pin, [])]
        if not shapes:
            raise Failure(f"{args.tile_lef}: {args.tile_master} has no pin shape on {tile_net}")
        amps = sum(context.tile_power.values()) / args.supply
        for index, (name, placement) in enumerate(context.tiles):
            placed = [(layer, *placement.box(round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu)))
                      for layer, x0, y0, x1, y1 in shapes]
            sinks.append((network.add_sink(index, placed), amps, index, name))
    network.finish_lines()
    network.tie_sinks()

    # Vias
    for owner, supply, placement, definitions in grids:
        for name, x, y in supply.vias:
            definition = definitions[name]
            if placement:
                key = (name, placement.orient)
                if key not in turned:
                    turned[key] = definition.placed(placement.turn)
                definition = turned[key]
                x, y = placement.point(x, y)
            network.add_via(owner, definition, x, y)

    # Cells
    lowest = {}
    for line in network.lines:
        if line.horizontal:
            rank = int(re.sub(r"\D", "", line.layer) or 99)
            lowest[line.owner] = min(lowest.get(line.owner, (99, None)), (rank, line.layer))
    loads = [(key, amps, owner, name) for key, amps, owner, name in sinks]
    unplaced = []
    for owner, cells, placement, power in cell_sets:
        if owner not in lowest:
            raise Failure(f"{net}: {owner_name(context, level, owner)} has no horizontal rails")
        layer = lowest[owner][1]
        for name, master, (x, y, orient) in cells:
            width, height = context.sizes[master]
            box = (x, y, x + round(width * dbu), y + round(height * dbu)) if orient in ("N", "S", "FN", "FS") else \
                (x, y, x + round(height * dbu), y + round(width * dbu))
            if placement:
                box = placement.box(*box)
            center_x, center_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            found = [entry for entry in network.find(layer, center_x, center_y, owner, tolerance=round(height * dbu))
                     if network.lines[entry[1]].horizontal]
            if not found:
                unplaced.append(name if placement is None else f"{context.tiles[owner][0]}/{name}")
                continue
            _, number, position = found[0]
            network.lines[number].positions.add(position)
            loads.append((("line", number, position), power.get(name, 0.0) / args.supply, owner, name))
    if unplaced:
        raise Failure(f"{level} {net}: {len(unplaced)} cells lie on no rail of the net, such as {unplaced[0]}")

    # Feeds: the tile at its pins on their highest layer, the row at the bumps
    if level == "tile":
        shapes = [shape for pin_net, use, pin_shapes in tile["pins"].values() if pin_net == tile_net
                  for shape in pin_shapes]
        if not shapes:
            raise Failure(f"{args.tile_def}: no pin of {tile_net} to feed the tile at")
        top = max((shape[0] for shape in shapes), key=context.tech[1].index)
        shapes = [shape for shape in shapes if shape[0] == top]
        fed = sum(network.add_feed_rect(*shape, 0) for shape in shapes)
        feed_note = f"{len(shapes)} pin shapes on {top}"
        if not fed:
            raise Failure(f"tile {net}: no wire of the net lies in its pins on {top}")
    else:
        half = round(args.source_um / 2 * dbu)
        for layer, x_um, y_um in context.bumps[net]:
            if not network.add_feed_square(layer, round(x_um * dbu), round(y_um * dbu), half, ROW):
                raise Failure(f"{net}: feed point {layer} ({x_um}, {y_um}) is on no wire of the net")
        feed_note = f"{len(context.bumps[net])} bump feed points"

    network.number_nodes()
    rows, columns, values = network.conductances()
    size = network.count
    adjacency = sparse.coo_matrix((values, (rows, columns)), shape=(size, size)).tocsr()
    adjacency = adjacency + adjacency.T
    current = np.zeros(size)
    load_node = np.array([network.node_of[key] for key, _, _, _ in loads])
    np.add.at(current, load_node, [amps for _, amps, _, _ in loads])
    feed_nodes = network.feed_nodes()

    # Islands
    _, component = connected_components(adjacency, directed=False)
    fed = np.zeros(component.max() + 1, dtype=bool)
    fed[component[feed_nodes]] = True
    floating = ~fed[component]
    stranded = [(owner, name) for (_, _, owner, name), node in zip(loads, load_node) if floating[node]]
    if stranded:
        owners = sorted({owner_name(context, level, owner) for owner, _ in stranded})
        islands = len(np.unique(component[load_node[floating[load_node]]]))
        sinks_left = sum(1 for key, _, _, _ in sinks if floating[network.node_of[key]])
        what = " and ".join(part for part in (f"{len(stranded) - sinks_left} cells" if len(stranded) > sinks_left else "",
                                              f"{sinks_left} tile current sinks" if sinks_left else "") if part)
        return {"failures": [f"{level} {net}: {islands} floating islands hold {what} ({', '.join(owners)})"]}

    # Solve
    # Floating pieces that hold no load are left out.
    keep = np.flatnonzero(~floating)
    free = np.setdiff1d(keep, feed_nodes)
    diagonal = np.asarray(adjacency.sum(axis=1)).ravel()
    laplacian = (sparse.diags(diagonal) - adjacency).tocsr()
    system = laplacian[free][:, free].tocsc()
    drop = np.zeros(size)
    try:
        drop[free] = spsolve(system, current[free], permc_spec="MMD_AT_PLUS_A")
    except Exception as error:
        raise Failure(f"{level} {net}: the solve failed ({error})")
    residual = np.abs(system @ drop[free] - current[free]).max() if len(free) else 0.0
    if not np.all(np.isfinite(drop)) or residual > 1e-6 * max(current.max(), 1e-12):
        raise Failure(f"{level} {net}: the solve did not converge (residual {residual:.3g} A)")
    fed_current = (laplacian @ drop)[feed_nodes].sum()
    if abs(fed_current + current[free].sum()) > 1e-6 * current.sum():
        raise Failure(f"{level} {net}: the feeds deliver {-fed_current:.4g} A for {current.sum():.4g} A of load")

    # Tile pins in the flat network: where the row's vias land on a tile's wires
    pins = defaultdict(list)
    if level == "flat":
        for owner, _, bottom, top in network.vias:
            if owner != ROW:
                continue
            for end in (bottom, top):
                if end[0] == "line" and network.lines[end[1]].owner != ROW:
                    pins[network.lines[end[1]].owner].append(network.node_of[end])
        for owner, group in zip(network.cut_owners, network.cut_groups):
            if owner != ROW:
                continue
            for number, along, across in (group[0:3], group[3:6]):
                if network.lines[number].owner != ROW:
                    pins[network.lines[number].owner] += network.line_node(number, along, across).tolist()
    _, _, owners = network.node_arrays()
    drop[floating] = np.nan
    return {
        "failures": [], "drop": drop, "use": (tile if level == "tile" else context.row)["nets"][
            tile_net if level == "tile" else net].use, "owners": owners, "network": network,
        "loads": loads, "load_node": load_node, "pins": pins, "current": current.sum(),
        "worst": np.nanmax(drop), "nodes": len(keep), "feed_note": feed_note,
    }


def owner_name(context, level, owner):
    if owner == ROW:
        return "the row"
    if level == "tile":
        return "the tile"
    return context.tiles[owner][0]


def report_level(context, level, model, net, result):
    args = context.args
    dbu = context.dbu
    network = result["network"]
    drop = result["drop"]
    worst_node = int(np.nanargmax(drop))
    layer, x, y, owner = network.coordinates(worst_node)
    sign = "rise" if result["use"] == "GROUND" else "drop"
    where = owner_name(context, level, owner)
    at_worst = [(amps, name) for (_, amps, _, name), node in zip(result["loads"], result["load_node"]) if node == worst_node]
    cell = max(at_worst)[1] if at_worst else None
    if layer == "sink":
        place = f"at the current sink of {where}, the mean of its pin centres ({x / dbu:.3f}, {y / dbu:.3f}) um"
    else:
        place = f"at ({x / dbu:.3f}, {y / dbu:.3f}) um on {layer} in {where}" + (f", cell {cell}" if cell else "")
    label = f"{level} {net}, {'exact nodes' if model == 'exact' else 'the command' + chr(39) + 's nodes'}"
    lines = [f"{label}: {result['nodes']} nodes, fed at {result['feed_note']}, {result['current'] * 1e3:.2f} mA",
             f"{label}: worst {sign} {result['worst'] * 1e3:.3f} mV = {100 * result['worst'] / args.supply:.4f}% "
             f"at virus power, {place}"]

    if level == "flat":
        tiles = context.tiles
        name_width = max(len(name) for name, _ in tiles + [("row cells", None)])
        lines.append(f"{label}: {'tile':{name_width}s} {'at pins':>9s} {'in tile':>9s} {'worst':>9s}   "
                     "(mV at virus power; at pins: worst where the row's vias land on the tile's M6)")
        for index, (name, _) in enumerate(tiles):
            members = result["owners"] == index
            if not members.any():
                continue
            tile_worst = np.nanmax(drop[members])
            at_pins = max(drop[node] for node in result["pins"][index]) if result["pins"][index] else float("nan")
            lines.append(f"{label}: {name:{name_width}s} {at_pins * 1e3:9.3f} {(tile_worst - at_pins) * 1e3:9.3f} "
                         f"{tile_worst * 1e3:9.3f}")
        row_loads = [node for (_, _, load_owner, _), node in zip(result["loads"], result["load_node"]) if load_owner == ROW]
        lines.append(f"{label}: {'row cells':{name_width}s} {'':9s} {'':9s} "
                     f"{np.nanmax(drop[row_loads]) * 1e3 if row_loads else 0:9.3f}")

    if model != "exact":
        return lines
    die = context.tile["die"] if level == "tile" else context.row["die"]
    path = os.path.join(args.maps, f"{level}-{net}.png")
    scaled = drop * args.scale
    grids = {"tile": "the tile alone, fed at its M6 pins",
             "row": "the row alone, each tile a current sink at its M6 pins",
             "flat": "both grids, fed at the bumps"}[level]
    source = args.tile_def if level == "tile" else args.row_def
    drop_map(path, die, dbu, network, scaled, worst_node, args.supply, sign,
             f"{net} static {sign} at {args.scale:g} times virus power: {grids}\n"
             f"{os.path.basename(source)}, scripts/ir_flat.py")
    lines.append(f"{label}: map {path} (at {args.scale:g} times virus power)")
    return lines


def hot_spot_rows(context, net, result, places):
    """Rows of the hot-spot table for one rail of the flat solve: (name, rail, place um, row-f1, drop V, node um, owner)."""
    dbu = context.dbu
    network, drop = result["network"], result["drop"]
    x, y, owners = network.node_arrays()
    layer = context.tech[2][0]
    on_rails = np.zeros(network.count, dtype=bool)
    for line in network.lines:
        if line.layer == layer:
            on_rails[line.node_start:line.node_start + len(line.sorted_positions)] = True
    on_rails &= np.isfinite(drop)

    def worst_of(members):
        nodes = np.flatnonzero(members & on_rails)
        return int(nodes[np.argmax(drop[nodes])]) if len(nodes) else None

    def row(name, place, before, node):
        return (name, net, place, before, drop[node], (x[node] / dbu, y[node] / dbu),
                owner_name(context, "flat", owners[node]))

    # Listed places
    rows = []
    radius = HOT_SPOT_RADIUS_UM * dbu
    for name, rail, place_x, place_y, before in places:
        if rail != net:
            continue
        node = worst_of(np.hypot(x - place_x * dbu, y - place_y * dbu) <= radius)
        if node is None:
            raise Failure(f"hot spot {name} {rail} ({place_x:g}, {place_y:g}) um: no node within "
                          f"{HOT_SPOT_RADIUS_UM:g} um on {layer} in the flat solve")
        rows.append(row(name, (place_x, place_y), f"{before}%", node))

    # Keep-out corners
    die = context.tile["die"]
    window = round(KEEP_OUT_WINDOW_UM * dbu)
    corners = []
    for index, (name, placement) in enumerate(context.tiles):
        x0, y0, x1, y1 = placement.box(die[0], die[1], die[0] + window, die[1] + window)
        node = worst_of((owners == index) & (x >= x0) & (x <= x1) & (y >= y0) & (y <= y1))
        if node is None:
            raise Failure(f"{net}: no node on {layer} in the {KEEP_OUT_WINDOW_UM:g} um window at the keep-out of {name}")
        corners.append((drop[node], node, placement.point(die[0], die[1])))
    _, node, corner = max(corners)
    rows.append(row("keep-out corner", (corner[0] / dbu, corner[1] / dbu), None, node))

    # Worst node, with the row-f1 figure of a listed place that it falls on
    node = int(np.nanargmax(drop))
    near = [(name, before) for name, rail, place_x, place_y, before in places
            if rail == net and np.hypot(x[node] - place_x * dbu, y[node] - place_y * dbu) <= radius]
    rows.append(row("worst node", (x[node] / dbu, y[node] / dbu), f"{near[0][1]}% at {near[0][0]}" if near else None, node))
    return rows


def hot_spot_table(context, rows):
    """The hot-spot table as report lines, and as a list-table in the maps folder."""
    args = context.args
    layer = context.tech[2][0]
    header = ("place", "rail", "at (um)", "row-f1", "1.0 times", f"{args.scale:g} times", f"worst {layer} node (um)", "in")
    table = [header]
    for name, rail, place, before, drop, node, owner in rows:
        table.append((name, rail, f"({place[0]:.3f}, {place[1]:.3f})", before or "not measured",
                      f"{100 * drop / args.supply:.4f}%", f"{100 * args.scale * drop / args.supply:.4f}%",
                      f"({node[0]:.3f}, {node[1]:.3f})", owner))
    widths = [max(len(entry[column]) for entry in table) for column in range(len(header))]
    lines = ["", f"Hot spots in the flat solve, in % of {args.supply:.3f} V: the worst {layer} node within "
                 f"{HOT_SPOT_RADIUS_UM:g} um of each place, at 1.0 and {args.scale:g} times virus power",
             f"keep-out corner: the worst tile's {KEEP_OUT_WINDOW_UM:g} x {KEEP_OUT_WINDOW_UM:g} um window at its "
             f"southwest corner, around the monitor keep-out; at: the tile's corner"]
    for entry in table:
        lines.append("  ".join(value.rjust(width) if column in (4, 5) else value.ljust(width)
                               for column, (value, width) in enumerate(zip(entry, widths))).rstrip())

    path = os.path.join(args.maps, "hot_spots.rst")
    with open(path, "w") as handle:
        handle.write(f".. list-table:: Hot spots in the flat solve, worst {layer} drop within {HOT_SPOT_RADIUS_UM:g} um, "
                     f"in % of {args.supply:.2f} V\n   :header-rows: 1\n")
        for entry in table:
            handle.write("\n")
            for column, value in enumerate(entry):
                value = re.sub(r"\S*[_\[\]]\S*", lambda name: f"``{name[0]}``", value)
                handle.write(f"   {'*' if column == 0 else ' '} - {value}\n")
    lines.append(f"hot spots: list-table {path}")
    return lines


def acceptance(args, nets, worst, command):
    """Acceptance figure per net, in percent at the acceptance load, with the lines that explain it."""
    lines = ["", "Levels against the sign-off command at virus power (1.0 times the power files), in % of the supply",
             f"{'level':6s} {'net':5s} {'command':>9s} {'own, its nodes':>15s} {'difference':>11s} "
             f"{'own, exact':>11s} {'difference':>11s}"]
    agree = True
    for net, tile_net in nets:
        for level, command_net in (("tile", tile_net), ("row", net)):
            theirs = command[level].get(command_net)
            if theirs is None:
                raise Failure(f"the command's {level} run has no figure for {command_net}")
            like = 100 * worst[(level, "signoff", net)] / args.supply
            exact = 100 * worst[(level, "exact", net)] / args.supply
            agree &= abs(like - theirs) <= args.match_pct / 100 * theirs
            lines.append(f"{level:6s} {net:5s} {theirs:8.4f}% {like:14.4f}% {100 * (like - theirs) / theirs:+10.1f}% "
                         f"{exact:10.4f}% {100 * (exact - theirs) / theirs:+10.1f}%")
        flat = 100 * worst[("flat", "exact", net)] / args.supply
        lines.append(f"{'flat':6s} {net:5s} {'':9s} {'':15s} {'':11s} {flat:10.4f}%")

    lines += ["", f"Acceptance at {args.scale:g} times virus power, limit {args.limit_pct:g}%"]
    accepted = {}
    for net, tile_net in nets:
        flat = args.scale * 100 * worst[("flat", "exact", net)] / args.supply
        total = args.scale * (command["tile"][tile_net] + command["row"][net])
        if agree:
            accepted[net] = (flat, "flat")
            lines.append(f"{net}: acceptance figure {flat:.3f}%, the flat solve of both grids, because each level "
                         f"alone agrees with the command within {args.match_pct:g}% on every rail "
                         f"(the command's levels summed: {total:.3f}%)")
        else:
            accepted[net] = (total, "sum")
            lines.append(f"{net}: acceptance figure {total:.3f}% = {args.scale:g} x ({command['tile'][tile_net]:.4f}% "
                         f"tile + {command['row'][net]:.4f}% row), the command's levels summed, because not every "
                         f"level alone agrees with the command within {args.match_pct:g}% (flat solve {flat:.3f}%)")
    return accepted, lines


if __name__ == "__main__":
    sys.exit(main())
