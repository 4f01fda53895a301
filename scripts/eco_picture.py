# Picture of an ECO on a routed block, the changed cells marked against the released DEF
#
#   $PYTHON_EXE scripts/eco_picture.py RELEASED.def PATCHED.def PNG [TITLE]
#
# The cells are counted as the sign-off command's [frozen] check counts them. A
# cell is added when its name is not in the released DEF, resized when its
# master changed, and moved when its place or orientation changed, so a resized
# cell that legalisation shifted counts as both. Resized cells are coloured
# apart when only their threshold voltage changed, and moved ones are framed.
import glob
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_picture import Canvas  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

CLASSES = [
    ("added", "added", "#d62728"),
    ("resized", "resized to another cell", "#ff7f0e"),
    ("swapped", "resized to another threshold voltage", "#1f77b4"),
]
MOVED_COLOUR = "#2ca02c"


def macro_sizes():
    sizes = {}
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    for path in sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))):
        macro = None
        with open(path) as file:
            for line in file:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    if not sizes:
        raise SystemExit(f"eco_picture: no macro sizes in {lef_dir}")
    return sizes


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"eco_picture: {path} has no COMPONENTS section")
    cells = {}
    for statement in section.group(1).split(";"):
        match = COMPONENT.match(statement.strip())
        if not match:
            continue
        name, master, rest = match.groups()
        placed = PLACEMENT.search(rest)
        if not placed:
            raise SystemExit(f"eco_picture: {path}: {name} is not placed")
        cells[name] = (master, int(placed.group(2)), int(placed.group(3)), placed.group(4))
    return units, die, cells


def main():
    released_path, patched_path, png = sys.argv[1:4]
    title = sys.argv[4] if len(sys.argv) > 4 else "rtr_tile, cells that the ECO changed"
    sizes = macro_sizes()
    units, die, released = read_def(released_path)
    _, _, patched = read_def(patched_path)

    kinds = {}
    moved = set()
    for name, (master, x, y, orient) in patched.items():
        if PHYSICAL.match(master):
            continue
        before = released.get(name)
        if before is None:
            kinds[name] = "added"
            continue
        if before[0] != master:
            same_base = VT.sub("", before[0]) == VT.sub("", master)
            kinds[name] = "swapped" if same_base else "resized"
        if before[1:] != (x, y, orient):
            moved.add(name)
    removed = [name for name, cell in released.items() if name not in patched and not PHYSICAL.match(cell[0])]
    counts = Counter(kinds.values())
    resized = counts["resized"] + counts["swapped"]

    import klayout.db as db
    import klayout.lay as lay

    canvas = Canvas(db, units)
    um = units
    outline = canvas.layer("#ffffff", "#000000", 2, 1)
    plain = canvas.layer("#dddddd")
    layers = {key: canvas.layer(colour) for key, _, colour in CLASSES}
    frame = canvas.layer(MOVED_COLOUR, MOVED_COLOUR, 3, 1)
    ink = canvas.layer("#000000")

    # Changed cells drawn at least 1 um across, so that one site shows
    canvas.box(outline, *die)
    for name, (master, x, y, _) in patched.items():
        width, height = sizes.get(master, (0.054, 0.27))
        if name not in kinds:
            canvas.box(plain, x, y, x + width * um, y + height * um)
    for key, _, _ in CLASSES:
        for name, kind in kinds.items():
            if kind != key:
                continue
            master, x, y, _ = patched[name]
            width, height = sizes.get(master, (0.054, 0.27))
            cx, cy = x + width * um / 2, y + height * um / 2
            half_x, half_y = max(width * um, um) / 2, max(height * um, um) / 2
            canvas.box(layers[key], cx - half_x, cy - half_y, cx + half_x, cy + half_y)

    # Moved cells framed 0.5 um outside their mark
    for name in moved:
        master, x, y, _ = patched[name]
        width, height = sizes.get(master, (0.054, 0.27))
        cx, cy = x + width * um / 2, y + height * um / 2
        half_x, half_y = max(width * um, um) / 2 + um / 2, max(height * um, um) / 2 + um / 2
        canvas.box(frame, cx - half_x, cy - half_y, cx + half_x, cy + half_y)

    x = die[2] + 6 * um
    y = die[3] - 3 * um
    canvas.text(ink, title, x, y, 3.0 * um)
    y -= 4 * um
    canvas.text(ink, os.path.relpath(patched_path), x, y, 2.0 * um)
    y -= 3 * um
    canvas.text(ink, f"against {os.path.relpath(released_path)}", x, y, 2.0 * um)
    y -= 3 * um
    canvas.text(ink, "drawn by scripts/eco_picture.py", x, y, 1.6 * um)
    y -= 5 * um
    for key, label, _ in CLASSES:
        canvas.box(layers[key], x, y, x + 3 * um, y + 2.4 * um)
        canvas.text(ink, f"{label} ({counts.get(key, 0)})", x + 4.5 * um, y + 0.2 * um, 2.0 * um)
        y -= 3.6 * um
    canvas.box(frame, x, y, x + 3 * um, y + 2.4 * um)
    canvas.text(ink, f"moved ({len(moved)})", x + 4.5 * um, y + 0.2 * um, 2.0 * um)
    y -= 3.6 * um
    canvas.text(ink, f"resized: {resized}", x, y, 2.0 * um)
    y -= 3.6 * um
    canvas.text(ink, f"removed: {len(removed)}", x, y, 2.0 * um)
    y -= 3.6 * um
    canvas.box(plain, x, y, x + 3 * um, y + 2.4 * um)
    canvas.text(ink, "unchanged", x + 4.5 * um, y + 0.2 * um, 2.0 * um)
    canvas.save(lay, png, 1400, 2 * um)
    print(f"{png}: added {counts['added']}, removed {len(removed)}, resized {resized}"
          f" ({counts['swapped']} of them threshold voltage only), moved {len(moved)}")


if __name__ == "__main__":
    main()
