# Floorplan pictures of the tile by unit and of the row with its links, stations and clock tree
#
#   openroad -python -exit -no_splash scripts/floorplan_picture.py extract tile|row DB JSON
#   $PYTHON_EXE scripts/floorplan_picture.py draw JSON PNG
#
# The netlist is flat, so only flops and a few named nets keep the RTL
# hierarchy in their names (input_port[2].unit.count[0], alloc.select[3],
# crossbar.link_output[1].merged[7]). The other cells are given a unit from
# their connections, by the first rule that applies:
#
#   name     the instance name starts with the unit's RTL instance path
#   net      the cell drives a net whose name starts with that path
#   crossbar the cell feeds a crossbar net and reads an allocator select flop
#   fanout   every flop that the cell reaches through logic is in one unit
#   fanin    every flop that reaches the cell through logic is in one unit
#
# Ports and the tiles of the row count as neither, and taps, end caps and
# fillers are left out. Cells that reach several
# units both ways are shared logic (scan enable and reset trees, the grant
# logic between allocator and input units) and are drawn grey.
import json
import os
import re
import sys
from collections import Counter

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILLERxp)")

# Units by RTL instance path, first match wins. The route registers
# (route, front_route) close the combinational route compute of each input.
PORTS = ["loc", "xe", "xw", "yp", "ym"]
INPUT_SHADES = ["#08306b", "#08519c", "#2171b5", "#4292c6", "#9ecae1"]
OUTPUT_SHADES = [None, "#00441b", "#238b45", "#74c476", "#a1d99b"]
TILE_UNITS = (
    [("route", "route compute", r"^input_port\[\d\]\.unit\.(front_)?route\[", "#bcbd22")]
    + [(f"input_{port}", f"input unit, {port}", rf"^input_port\[{index}\]\.unit\.", INPUT_SHADES[index])
       for index, port in enumerate(PORTS)]
    + [("alloc", "allocator", r"^alloc\.", "#e15759"),
       ("crossbar", "crossbar", r"^crossbar\.", "#f28e2b")]
    + [(f"output_{port}", f"output registers, {port}", rf"^output_port\[{index}\]\.unit\.", OUTPUT_SHADES[index])
       for index, port in enumerate(PORTS) if index > 0]
    + [("eject", "ejection", r"^eject\.", "#b07aa1"),
       ("regs", "configuration registers", r"^regs\.", "#ff9da7"),
       ("ports", "port buffers", r"^(input|output)\d+$|^scan_(in|out)_\d+_buffer$", "#9c755f")]
)

ROW_UNITS = [
    ("plus", "X link stage, plus ring", r"^g_link\[\d\]\.u_stage_plus\.", "#e15759"),
    ("minus", "X link stage, minus ring", r"^g_link\[\d\]\.u_stage_minus\.", "#4e79a7"),
    ("station", "configuration stations", r"^g_station\[\d\]\.u_station\.", "#59a14f"),
    ("ahb", "AHB-Lite slave", r"^u_ahb_slave\.", "#b07aa1"),
    ("clock", "clock buffers", r"^(clock_(trunk|tap|north|south)|clkbuf_|clkload)", "#000000"),
    ("ports", "port buffers", r"^(input|output)\d+$", "#9c755f"),
]

SHARED_COLOUR = "#c8c8c8"

TILE_PIN_GROUPS = [
    ("loc", r"^loc_", "#08306b"),
    ("xe", r"^xe_", "#a63603"),
    ("xw", r"^xw_", "#00441b"),
    ("yp", r"^yp_", "#54278f"),
    ("ym", r"^ym_", "#a50f15"),
    ("cfg", r"^cfg_", "#8a6d00"),
    ("scan", r"^scan_", "#01665e"),
    ("clk, rst_n", r"^(clk|rst_n)$", "#000000"),
    ("tile_index, row_id", r"^(tile_index|row_id)", "#c51b7d"),
]


def plain(name):
    return name.replace("\\", "")


def box_of(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


# Extraction, run inside OpenROAD

def classify(block, units, crossbar_rule):
    patterns = [(index, re.compile(unit[2])) for index, unit in enumerate(units)]

    def unit_of(name):
        for index, pattern in patterns:
            if pattern.match(name):
                return index
        return None

    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or PHYSICAL.match(master.getName()):
            continue
        cells[inst.getId()] = inst

    sequential = {key for key, inst in cells.items() if SEQUENTIAL.match(inst.getMaster().getName())}
    unit = {key: unit_of(plain(inst.getName())) for key, inst in cells.items()}
    rule = {key: "name" for key, value in unit.items() if value is not None}

    # Connections of every logic cell, power and ground left out
    fanout = {}
    fanin = {}
    drives = {}
    for key, inst in cells.items():
        outs = []
        ins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isOutputSignal():
                outs.append(net)
            elif iterm.isInputSignal():
                ins.append(net)
        sinks = set()
        for net in outs:
            drives.setdefault(key, []).append(plain(net.getName()))
            for other in net.getITerms():
                if other.isInputSignal() and other.getInst().getId() in cells:
                    sinks.add(other.getInst().getId())
        sources = set()
        for net in ins:
            for other in net.getITerms():
                if other.isOutputSignal() and other.getInst().getId() in cells:
                    sources.add(other.getInst().getId())
        fanout[key] = sinks
        fanin[key] = sources

    for key in cells:
        if unit[key] is None:
            for name in drives.get(key, []):
                found = unit_of(name)
                if found is not None:
                    unit[key] = found
                    rule[key] = "net"
                    break

    # Unit masks through logic, stopping at flops. Bit 30 marks a path into a
    # crossbar net, bit 29 a path from an allocator select flop.
    crossbar_index = next((i for i, u in enumerate(units) if u[0] == "crossbar"), None)
    to_crossbar = 1 << 30
    from_select = 1 << 29

    def endpoint_bit(key):
        return 0 if unit[key] is None or key not in sequential else 1 << unit[key]

    def start_bit(key):
        if key not in sequential or unit[key] is None:
            return 0
        bit = 1 << unit[key]
        if crossbar_rule and plain(cells[key].getName()).startswith("alloc.select["):
            bit |= from_select
        return bit

    def masks(neighbours, own_bit, leaf_bit):
        result = {}
        for root in cells:
            if root in sequential or root in result:
                continue
            stack = [(root, iter(neighbours[root]))]
            result[root] = None
            while stack:
                key, children = stack[-1]
                child = next(children, None)
                if child is None:
                    stack.pop()
                    value = own_bit(key)
                    for other in neighbours[key]:
                        if other in sequential:
                            value |= leaf_bit(other)
                        elif result.get(other) is not None:
                            value |= result[other]
                    result[key] = value
                elif child not in sequential and child not in result:
                    result[child] = None
                    stack.append((child, iter(neighbours[child])))
        return result

    def crossbar_net_bit(key):
        if crossbar_index is None:
            return 0
        return to_crossbar if any(n.startswith("crossbar.") for n in drives.get(key, [])) else 0

    ends = masks(fanout, crossbar_net_bit, endpoint_bit)
    starts = masks(fanin, lambda key: 0, start_bit)

    unit_bits = (1 << len(units)) - 1
    for key in cells:
        if unit[key] is not None or key in sequential:
            continue
        end = ends.get(key) or 0
        start = starts.get(key) or 0
        if crossbar_rule and end & to_crossbar and start & from_select:
            unit[key] = crossbar_index
            rule[key] = "crossbar"
            continue
        for label, mask in (("fanout", end & unit_bits), ("fanin", start & unit_bits)):
            if mask and mask & (mask - 1) == 0:
                unit[key] = mask.bit_length() - 1
                rule[key] = label
                break

    placed = []
    for key, inst in cells.items():
        placed.append(box_of(inst.getBBox()) + [-1 if unit[key] is None else unit[key]])
    counts = Counter(units[unit[key]][0] if unit[key] is not None else "shared" for key in cells)
    rules = Counter(rule.get(key, "shared") for key in cells)
    return placed, dict(counts), dict(rules)


def build_relative(path):
    # The caption names the database inside the build folder, wherever that lies.
    parts = os.path.normpath(path).split(os.sep)
    if "build" in parts:
        return "/".join(parts[len(parts) - parts[::-1].index("build"):])
    return os.path.basename(path)


def extract(kind, database, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    picture = {
        "kind": kind,
        "database": build_relative(database),
        "dbu": block.getDbUnitsPerMicron(),
        "die": box_of(block.getDieArea()),
        "core": box_of(block.getCoreArea()),
    }

    if kind == "tile":
        units = TILE_UNITS
        picture["cells"], picture["counts"], picture["rules"] = classify(block, units, True)
        picture["keepout"] = [box_of(b.getBBox()) for b in block.getBlockages()]
        pins = []
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            group = next((i for i, g in enumerate(TILE_PIN_GROUPS) if re.match(g[1], bterm.getName())), None)
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    pins.append(box_of(box) + [-1 if group is None else group])
        picture["pins"] = pins
        picture["pin_groups"] = [[g[0], g[2]] for g in TILE_PIN_GROUPS]
    else:
        units = ROW_UNITS
        picture["cells"], picture["counts"], picture["rules"] = classify(block, units, False)
        tiles = []
        for inst in block.getInsts():
            found = re.match(r"^g_tile\[(\d)\]\.u_tile$", plain(inst.getName()))
            if found and inst.getMaster().isBlock():
                tiles.append(box_of(inst.getBBox()) + [int(found.group(1))])
        picture["tiles"] = sorted(tiles, key=lambda t: t[4])
        low = min(t[1] for t in tiles)
        high = max(t[3] for t in tiles)
        core = picture["core"]
        picture["strips"] = [
            [core[0], high, core[2], core[3], "north strip"],
            [core[0], core[1], core[2], low, "south strip"],
        ]

        # Clock wires: the trunk, taps and branches that the row's own
        # scripts build, and the strip trees that CTS builds below them.
        wires = []
        for net in block.getNets():
            if net.getSigType() != "CLOCK" or net.getWire() is None:
                continue
            level = 1 if net.getName().startswith("clknet_") else 0
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    if not shape.shape.isVia():
                        wires.append(box_of(shape.shape) + [level])
        picture["clock_wires"] = wires
        picture["clock_input"] = [box_of(box) for bpin in block.findBTerm("clk").getBPins() for box in bpin.getBoxes()]

    picture["units"] = [[u[0], u[1], u[3]] for u in units]
    with open(output, "w") as stream:
        json.dump(picture, stream)
    print(f"{kind} {database}: {len(picture['cells'])} cells")
    for name, label, *_ in units:
        print(f"  {label:28s} {picture['counts'].get(name, 0):6d}")
    print(f"  {'shared':28s} {picture['counts'].get('shared', 0):6d}")
    print("  rules: " + ", ".join(f"{k} {v}" for k, v in sorted(picture["rules"].items())))


# Drawing, run in KLayout's Python module

class Canvas:
    def __init__(self, db, dbu):
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=1, pattern=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, width, pattern))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(self.db.Box(int(x0), int(y0), int(x1), int(y1)))

    def text(self, layer, string, x, y, height, anchor="left"):
        scale = height * self.layout.dbu / (self.font.height() * self.font.dbu())
        region = self.font.text(string, self.layout.dbu, scale)
        bbox = region.bbox()
        if anchor == "centre":
            x -= bbox.width() / 2
        elif anchor == "right":
            x -= bbox.width()
        region.move(int(x - bbox.left), int(y - bbox.bottom))
        self.top.shapes(layer).insert(region)
        return bbox.width()

    def save(self, lay, png, width, margin):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.show_layout(self.layout, False)
        view.active_cellview_index = index
        view.clear_layers()
        for layer, fill, frame, line, pattern in self.styles:
            props = lay.LayerPropertiesNode()
            props.source_layer_index = layer
            props.source_cellview = index
            props.fill_color = int(fill[1:], 16)
            props.frame_color = int(frame[1:], 16)
            props.width = line
            props.dither_pattern = pattern
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        bbox = self.top.bbox().enlarged(margin, margin)
        height = max(1, int(width * bbox.height() / bbox.width()))
        view.save_image_with_options(png, width, height, 0, 2, 0,
                                     bbox.to_dtype(self.layout.dbu), False)
        return height


def draw(source, png):
    import klayout.db as db
    import klayout.lay as lay

    with open(source) as stream:
        picture = json.load(stream)
    dbu = picture["dbu"]
    canvas = Canvas(db, dbu)
    um = dbu
    die = picture["die"]
    units = picture["units"]
    counts = picture["counts"]

    # Layers are drawn in order of creation, the last on top.
    outline = canvas.layer("#ffffff", "#000000", 2, 1)

    if picture["kind"] == "tile":
        shared = canvas.layer(SHARED_COLOUR)
        unit_layers = [canvas.layer(colour) for _, _, colour in units]
        ink = canvas.layer("#000000")

        # Cells, scaled up by a hair so that single sites stay visible
        for x0, y0, x1, y1, unit in picture["cells"]:
            canvas.box(shared if unit < 0 else unit_layers[unit], x0, y0, x1, y1)
        canvas.box(outline, *die)
        canvas.box(outline, *picture["core"])

        keepout = canvas.layer("#d62728", "#d62728", 3, 5)
        for box in picture["keepout"]:
            canvas.box(keepout, *box)
        groups = picture["pin_groups"]
        pin_layers = [canvas.layer(colour) for _, colour in groups]

        # Pins as markers outside the die edge, one label per group and edge
        size = 1.2 * um
        spans = {}
        for x0, y0, x1, y1, group in picture["pins"]:
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if cy <= die[1] + um:
                edge, marker = "south", (cx - size / 4, die[1] - size, cx + size / 4, die[1])
            elif cy >= die[3] - um:
                edge, marker = "north", (cx - size / 4, die[3], cx + size / 4, die[3] + size)
            elif cx <= die[0] + um:
                edge, marker = "west", (die[0] - size, cy - size / 4, die[0], cy + size / 4)
            else:
                edge, marker = "east", (die[2], cy - size / 4, die[2] + size, cy + size / 4)
            if group >= 0:
                canvas.box(pin_layers[group], *marker)
                along = cx if edge in ("north", "south") else cy
                low, high, number = spans.get((group, edge), (along, along, 0))
                spans[(group, edge)] = (min(low, along), max(high, along), number + 1)
        height = 2.2 * um
        south_row = 0
        for (group, edge), (low, high, number) in sorted(spans.items(), key=lambda item: item[1][0]):
            label = f"{groups[group][0]} ({number})"
            middle = (low + high) / 2
            if edge == "north":
                canvas.text(pin_layers[group], label, middle, die[3] + 2.2 * um, height, "centre")
            elif edge == "south":
                # South pins interleave, so every group gets a bar under the
                # span of its pins, labelled at the west end.
                y = die[1] - 3.4 * um - south_row * 3.0 * um
                canvas.box(pin_layers[group], low, y, high + 1, y + 0.8 * um)
                canvas.text(pin_layers[group], label, low - 1.0 * um, y - 0.5 * um, height * 0.8, "right")
                south_row += 1
            elif edge == "west":
                canvas.text(pin_layers[group], label, die[0] - 2.2 * um, middle - height / 2, height, "right")
            else:
                canvas.text(pin_layers[group], label, die[2] + 2.2 * um, middle - height / 2, height)
        for box in picture["keepout"]:
            canvas.text(ink, "monitor", (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 + 0.4 * um, 1.4 * um, "centre")
            canvas.text(ink, "keep-out", (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 - 1.8 * um, 1.4 * um, "centre")

        # Title and legend to the right of the tile
        x = die[2] + 24 * um
        y = die[3] - 2 * um
        name = picture["database"]
        canvas.text(ink, "rtr_tile placed, cells by unit", x, y, 3.0 * um)
        y -= 4 * um
        canvas.text(ink, name, x, y, 2.0 * um)
        y -= 3 * um
        canvas.text(ink, "drawn by scripts/floorplan_picture.py", x, y, 1.6 * um)
        y -= 5 * um
        entries = [(unit_layers[i], f"{label} ({counts.get(key, 0)})") for i, (key, label, _) in enumerate(units)]
        entries.append((shared, f"shared or unassigned ({counts.get('shared', 0)})"))
        for layer, label in entries:
            canvas.box(layer, x, y, x + 3 * um, y + 2.4 * um)
            canvas.text(ink, label, x + 4.5 * um, y + 0.2 * um, 2.0 * um)
            y -= 3.6 * um
        canvas.box(keepout, x, y, x + 3 * um, y + 2.4 * um)
        canvas.text(ink, "monitor keep-out, placement blockage", x + 4.5 * um, y + 0.2 * um, 2.0 * um)
        y -= 4 * um
        canvas.box(ink, x + 1.2 * um, y, x + 1.8 * um, y + 2.4 * um)
        canvas.text(ink, "pins, labelled by group (count)", x + 4.5 * um, y + 0.2 * um, 2.0 * um)
        y -= 6 * um
        for line in ("Combinational cells take the unit of the", "flops they reach (see the script)."):
            canvas.text(ink, line, x, y, 1.8 * um)
            y -= 3 * um
        written = canvas.save(lay, png, int(sys.argv[4]) if len(sys.argv) > 4 else 1200, 2 * um)

    else:
        strip = canvas.layer("#f4f4f4", "#7f7f7f", 1)
        for x0, y0, x1, y1, label in picture["strips"]:
            canvas.box(strip, x0, y0, x1, y1)

        # The strip trees go under the cells, the trunk and its branches over
        # them, and the clock buffers are enlarged so that they show at this
        # scale.
        leaves = canvas.layer("#fdbf6f")
        trunk = canvas.layer("#000000")
        for x0, y0, x1, y1, level in picture["clock_wires"]:
            half = (0.6 if level == 0 else 0.2) * um
            if x1 - x0 < y1 - y0:
                x0, x1 = (x0 + x1) / 2 - half, (x0 + x1) / 2 + half
            else:
                y0, y1 = (y0 + y1) / 2 - half, (y0 + y1) / 2 + half
            canvas.box(trunk if level == 0 else leaves, x0, y0, x1, y1)
        shared_cells = canvas.layer(SHARED_COLOUR)
        cell_layers = [canvas.layer(colour) for _, _, colour in units]
        clock_index = next(i for i, u in enumerate(units) if u[0] == "clock")
        clock_cells = []
        # A cell row is half a pixel high here, so every cell is drawn at
        # least 1.2 um square.
        least = 0.6 * um
        for x0, y0, x1, y1, unit in picture["cells"]:
            if unit == clock_index:
                clock_cells.append((x0, y0, x1, y1))
                continue
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            x0, x1 = min(x0, cx - least), max(x1, cx + least)
            y0, y1 = min(y0, cy - least), max(y1, cy + least)
            canvas.box(shared_cells if unit < 0 else cell_layers[unit], x0, y0, x1, y1)
        trunk_top = canvas.layer("#000000")
        for x0, y0, x1, y1, level in picture["clock_wires"]:
            if level == 0:
                if x1 - x0 < y1 - y0:
                    x0, x1 = (x0 + x1) / 2 - 0.6 * um, (x0 + x1) / 2 + 0.6 * um
                else:
                    y0, y1 = (y0 + y1) / 2 - 0.6 * um, (y0 + y1) / 2 + 0.6 * um
                canvas.box(trunk_top, x0, y0, x1, y1)
        buffers = canvas.layer("#000000", "#ffffff", 1)
        for x0, y0, x1, y1 in clock_cells:
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            canvas.box(buffers, cx - 1.2 * um, cy - 1.2 * um, cx + 1.2 * um, cy + 1.2 * um)
        for x0, y0, x1, y1, index in picture["tiles"]:
            canvas.box(outline, x0, y0, x1, y1)
        canvas.box(outline, *die)

        ink = canvas.layer("#000000")
        for x0, y0, x1, y1, index in picture["tiles"]:
            canvas.text(ink, f"tile {index}", (x0 + x1) / 2, (y0 + y1) / 2 - 6 * um, 14 * um, "centre")
        for box in picture["clock_input"]:
            cx = (box[0] + box[2]) / 2
            canvas.box(ink, cx - 1.5 * um, die[1] - 4 * um, cx + 1.5 * um, die[1])
            canvas.text(ink, "clk", cx, die[1] - 10 * um, 5 * um, "centre")
        for x0, y0, x1, y1, label in picture["strips"]:
            canvas.text(ink, label, x1 - 2 * um, (y0 + y1) / 2 - 2.5 * um, 5 * um, "right")

        # Title and legend below the row
        x = die[0]
        y = die[1] - 24 * um
        canvas.text(ink, f"rtr_row floorplan, {picture['database']}, drawn by scripts/floorplan_picture.py", x, y, 7 * um)
        y -= 14 * um
        entries = [(cell_layers[i], f"{label} ({counts.get(key, 0)})")
                   for i, (key, label, _) in enumerate(units) if key != "clock"]
        entries.append((shared_cells, f"other logic and repair buffers ({counts.get('shared', 0)})"))
        entries.append((buffers, f"clock buffers ({counts.get('clock', 0)})"))
        entries.append((trunk_top, "clock trunk, taps and tile branches (wires)"))
        entries.append((leaves, "strip clock trees from CTS (wires)"))
        entries.append((strip, "strips of row logic (cells drawn 1.2 um or larger)"))
        column = 0
        for layer, label in entries:
            left = x + column * 290 * um
            canvas.box(layer, left, y, left + 9 * um, y + 6 * um)
            canvas.text(ink, label, left + 12 * um, y + 0.5 * um, 5.5 * um)
            column += 1
            if column == 3:
                column = 0
                y -= 10 * um
        written = canvas.save(lay, png, int(sys.argv[4]) if len(sys.argv) > 4 else 1600, 4 * um)
    print(f"wrote {png}, {written} px high")


if __name__ == "__main__":
    if sys.argv[1] == "extract":
        extract(sys.argv[2], sys.argv[3], sys.argv[4])
    elif sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: floorplan_picture.py extract tile|row DB JSON, or draw JSON PNG")
