import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# KIT LAYERS
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
BOUNDARY = (235, 0)  # die outline
NAME_PROPERTY = 1  # GDS attribute that carries the instance name

# EXPECTED MACROS
TOP_MACROS = {
    "lane": [f"u_lane{index}" for index in range(4)],
    "fakeram7_64x256": [f"u_feed{index}.u_ram.u_macro" for index in range(4)],
    "fakeram7_64x28": ["u_reorder.u_ram.u_macro"],
}
def lane_macros(banks):
    return {
        "fakeregfile_64x64": [f"g_byte_bank[{index}].u_bank.u_macro" for index in range(banks)],
        "fakeregfile_128x64": [f"g_pair_bank[{index}].u_bank.u_macro" for index in range(banks)],
    }

# PIN GROUPS
TOP_PINS = [
    ("intake", r"s_axis_"),
    ("verdict", r"m_verdict_"),
    ("AHB-Lite", r"ahb_|irq$"),
    ("clocks, resets, scan", r"clk_|rst_|scan_|test_mode$"),
]
LANE_PINS = [("ports", r".")]
SUPPLY_PINS = {"VDD", "VSS"}

# STYLE
WIRE_COLOURS = {
    "M2": 0x9ecae1, "M3": 0x009e73, "M4": 0x0072b2,
    "M5": 0xe69f00, "M6": 0xcc79a7, "M7": 0xd55e00,
}
PIN_COLOURS = [0x6a006a, 0xb2182b, 0x1b7837, 0x08306b]
OTHER_PIN_COLOUR = 0x555555
LANE_FILL, LANE_FRAME = 0xe8eef6, 0x2b3a55
MACRO_FILL, MACRO_FRAME = 0xfbe3bd, 0x7a4b00
CHAR_WIDTH = 0.9  # of the text size, for the view's sans font

# SCRATCH LAYERS
DIE_LAYER = (1000, 0)
LANE_LAYER = (1001, 0)
MACRO_LAYER = (1002, 0)
LANE_FRAME_LAYER = (1003, 0)
MACRO_FRAME_LAYER = (1004, 0)
PIN_LAYER = 1010
HALO_LAYER = (1020, 0)
TEXT_LAYER = (1021, 0)
CHANGE_LAYER = (1030, 0)
SPARE_LAYER = (1031, 0)
CHANGE_COLOUR = 0xe41a1c
SPARE_COLOUR = 0x000000


def fail(message):
    print(f"picture: FAIL {message}")
    sys.exit(1)


def lef_size(master, folders):
    for folder in folders:
        path = os.path.join(folder, f"{master}.lef")
        if os.path.exists(path):
            match = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                              open(path).read(), re.S)
            if match:
                return float(match.group(1)), float(match.group(2))
    fail(f"no LEF size for {master} in {', '.join(folders)}")


def placed_macros(top, expected, folders):
    found = {}
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in expected:
            continue
        name = instance.property(NAME_PROPERTY)
        if name is None:
            fail(f"an instance of {master} carries no instance name")

        # The memories' GDS cells are empty, so their outline comes from the LEF.
        box = instance.dbbox()
        if box.empty():
            width, height = lef_size(master, folders)
            box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        found[name] = (master, box)

    missing = [f"{name} ({master})" for master, names in expected.items() for name in names
               if found.get(name, (None,))[0] != master]
    if missing:
        fail("missing " + ", ".join(missing))
    return found


def die_outline(layout, top):
    index = layout.find_layer(*BOUNDARY)
    region = db.Region(top.shapes(index)) if index is not None else db.Region()
    if region.is_empty():
        fail(f"no die outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
    return region.merged()


def signal_wiring(layout, top, number, rails):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()]
    widths = collections.Counter(shape.path_width for shape in shapes if shape.is_path())
    limit = 1.5 * widths.most_common(1)[0][0] if widths else None

    # Supply straps and the via landings under them are wider than the
    # layer's usual wire, and the M2 followpins lie on the M1 rails.
    region = db.Region()
    for shape in shapes:
        box = shape.bbox()
        if limit is None or min(box.width(), box.height()) <= limit:
            region.insert(shape.polygon)
    return region.not_inside(rails) if number == METALS["M2"] else region


def pin_labels(layout, top, groups):
    found = collections.defaultdict(list)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if not shape.is_text() or shape.text_string in SUPPLY_PINS:
                continue
            name = shape.text_string
            group = next((title for title, pattern in groups if re.match(pattern, name)), "other")
            found[group].append((name, shape.text_dpos))
    for title, _ in groups:
        if not found[title]:
            fail(f"no pins of the group {title}")
    return found


def nearest_edge(outline, point):
    edge = min((edge for polygon in outline for edge in polygon.each_edge()),
               key=lambda edge: edge.distance_abs(point))
    normal = db.DVector(edge.dy(), -edge.dx()) * (1.0 / edge.length())
    if any(polygon.inside(point + normal * 0.5) for polygon in outline):
        normal = -normal
    foot = edge.p1 + db.DVector(edge.dx(), edge.dy()) * (
        ((point.x - edge.p1.x) * edge.dx() + (point.y - edge.p1.y) * edge.dy()) / edge.sq_length())
    return foot, normal


def ring(box, width, dbu):
    return db.Region(box.to_itype(dbu)) - db.Region(box.enlarged(-width, -width).to_itype(dbu))


class Picture:
    def __init__(self, dbu, size):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.cell = self.layout.create_cell("picture")
        self.size = size
        self.labels = []

    def add(self, spec, shapes):
        self.cell.shapes(self.layout.layer(*spec)).insert(shapes)

    def label(self, text, anchor, size=None, rotate=False, align="centre", avoid=True):
        size = size or self.size
        length, depth = CHAR_WIDTH * size * len(text), 1.2 * size
        width, height = (depth, length) if rotate else (length, depth)
        shift = {
            "centre": (0, 0), "south": (0, height / 2), "north": (0, -height / 2),
            "west": (width / 2, 0), "east": (-width / 2, 0),
        }[align]
        centre = db.DPoint(anchor[0] + shift[0], anchor[1] + shift[1])
        box = db.DBox(centre.x - width / 2, centre.y - height / 2, centre.x + width / 2, centre.y + height / 2)

        # pushed outward until clear of earlier labels
        step = db.DVector(shift[0], shift[1]) * (1.0 / max(abs(shift[0]) + abs(shift[1]), 1e-9))
        while avoid and align != "centre" and any(box.overlaps(other) for other in self.labels):
            move = step * (0.3 * size + (width if step.x else height))
            centre += move
            box = box.moved(move)
        self.labels.append(box.enlarged(0.2 * size, 0.2 * size))

        # The text is held at the anchored end, since its true length is only estimated.
        start = db.DPoint(centre.x, box.bottom) if rotate else db.DPoint(box.left, centre.y)
        end = db.DPoint(centre.x, box.top) if rotate else db.DPoint(box.right, centre.y)
        position, halign = centre, db.HAlign.HAlignCenter
        if align == ("south" if rotate else "west"):
            position, halign = start, db.HAlign.HAlignLeft
        elif align == ("north" if rotate else "east"):
            position, halign = end, db.HAlign.HAlignRight
        text = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(position)))
        text.size = size
        text.halign = halign
        text.valign = db.VAlign.VAlignCenter
        self.add(HALO_LAYER, box.enlarged(0.1 * size, 0.05 * size))
        self.add(TEXT_LAYER, text)
        return box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["top", "lane"])
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--banks", type=int, default=8, help="byte banks and pair banks a lane (W)")
    parser.add_argument("--change", nargs=3, metavar=("START_DEF", "FINAL_DEF", "CHANGES"),
                        help="draw a metal-only change over the layout: the wires of the nets that differ "
                             "between the two DEFs, and the spare cells of the change list")
    parser.add_argument("--lef-dir", action="append",
                        default=[os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")])
    arguments = parser.parse_args()

    source = db.Layout()
    source.read(arguments.gds)
    top = source.top_cell()
    is_top = arguments.level == "top"
    print(f"picture: {arguments.gds}, cell {top.name}")

    macros = placed_macros(top, TOP_MACROS if is_top else lane_macros(arguments.banks), arguments.lef_dir)
    die = die_outline(source, top)
    outline = [polygon.to_dtype(source.dbu) for polygon in die.each()]
    die_box = die.bbox().to_dtype(source.dbu)
    picture = Picture(source.dbu, die_box.width() / (70 if is_top else 50))
    size = picture.size
    pixel = 1.15 * die_box.width() / arguments.width
    picture.add(DIE_LAYER, die)

    # WIRING OF THIS CELL ONLY
    rail_layer = source.find_layer(METALS["M1"], 0)
    rails = db.Region(top.shapes(rail_layer)) if rail_layer is not None else db.Region()
    drawn_metals = []
    for metal, number in METALS.items():
        if metal == "M1":
            continue
        region = signal_wiring(source, top, number, rails)
        if region.is_empty():
            continue
        picture.add((number, 0), region)
        drawn_metals.append(metal)
        print(f"picture: {metal}, {region.count()} signal shapes of {top.name}")

    # A METAL-ONLY CHANGE
    # The changed nets' wires as lines of a few pixels, and the spares in use.
    change_entries = []
    if arguments.change:
        sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "rev2"))
        import wiring
        start_def, final_def, change_list = arguments.change
        before, units = wiring.read_nets(start_def)
        after, _ = wiring.read_nets(final_def)
        changed = [name for name, entry in after.items() if before.get(name) != entry]
        lines = db.Region()
        half = 1.2 * pixel
        for name in changed:
            for _, x1, y1, x2, y2 in wiring.segments(after[name]):
                box = db.DBox(min(x1, x2) / units, min(y1, y2) / units, max(x1, x2) / units, max(y1, y2) / units)
                lines.insert(box.enlarged(half, half).to_itype(source.dbu))
        picture.add(CHANGE_LAYER, lines.merged())
        spares = set()
        with open(change_list) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if words and re.match(r"^spare_\d+_\d+$", words[0]):
                    spares.add(words[0])
        component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        found = 0
        with open(final_def) as handle:
            for line in handle:
                match = component.match(line)
                if match and match.group(1) in spares:
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    picture.add(SPARE_LAYER, db.DBox(x, y, x + 0.6, y + 0.27).enlarged(0.5 * pixel, 0.5 * pixel))
                    found += 1
                if line.startswith("END COMPONENTS"):
                    break
        if found != len(spares):
            fail(f"{final_def} places {found} of the {len(spares)} spares in {change_list}")
        change_entries = [("new wiring", CHANGE_LAYER), ("spares in use", SPARE_LAYER)]
        print(f"picture: {len(changed)} changed nets and {found} spares in use drawn")

    # MACROS
    # Fills lie under the wiring and frames over it.
    for name, (master, box) in sorted(macros.items()):
        is_lane = master == "lane"
        picture.add(LANE_LAYER if is_lane else MACRO_LAYER, box)
        picture.add(LANE_FRAME_LAYER if is_lane else MACRO_FRAME_LAYER, ring(box, 1.6 * pixel, source.dbu))
        print(f"picture: {name} ({master}) at {box.left:.3f}, {box.bottom:.3f}, {box.width():.2f} x {box.height():.2f} um")

    for name, (master, box) in sorted(macros.items()):
        if not is_top:
            # Bank names stand in the margin beyond their row.
            title = name.split(".")[0]
            if box.center().y < die_box.center().y:
                picture.label(title, (box.center().x, die_box.bottom - 0.4 * size), rotate=True, align="north")
            else:
                picture.label(title, (box.center().x, die_box.top + 0.4 * size), rotate=True, align="south")
            continue
        title = re.sub(r"^u_", "", name.split(".")[0])
        height = 2 * size if master == "lane" else size
        if CHAR_WIDTH * height * len(title) < 0.95 * box.width() and 1.2 * height < box.height():
            picture.label(title, (box.center().x, box.center().y), height)
        else:
            picture.label(title, (box.center().x, box.bottom - 0.3 * size), height, align="north")

    # PINS
    # Markers stand outside the die, at least a pixel wide, so that every pin
    # shows, and a bar beyond them spans each group along its edge.
    groups = TOP_PINS if is_top else LANE_PINS
    pins = pin_labels(source, top, groups)
    depth = 0.6 * size
    breadth = 1.2 * pixel
    sides_named = {(-1, 0): "west", (1, 0): "east", (0, -1): "south", (0, 1): "north"}
    pin_styles = []
    titles = [title for title, _ in groups] + (["other"] if pins.get("other") else [])
    for index, title in enumerate(titles):
        spec = (PIN_LAYER + index, 0)
        pin_styles.append((spec, PIN_COLOURS[index] if title != "other" else OTHER_PIN_COLOUR))
        sides = collections.defaultdict(list)
        for name, position in pins[title]:
            foot, normal = nearest_edge(outline, position)
            across = db.DVector(normal.y, -normal.x) * (breadth / 2)
            picture.add(spec, db.DBox(foot - across, foot + normal * depth + across))
            sides[(round(normal.x), round(normal.y))].append((name, foot))

        for side, members in sorted(sides.items()):
            xs = [foot.x for _, foot in members]
            ys = [foot.y for _, foot in members]
            text = members[0][0] if len(members) == 1 else f"{title}, {len(members)} pins"
            centre = db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            outward = db.DVector(*side)
            span = db.DBox(min(xs), min(ys), max(xs), max(ys))
            bar = span.moved(outward * (depth + (1.5 + 2.5 * index) * pixel))
            picture.add(spec, bar.enlarged(abs(outward.x) * 0.8 * pixel, abs(outward.y) * 0.8 * pixel))
            anchor = centre + outward * (depth + (3 + 2.5 * index) * pixel + 0.4 * size)
            align = {"west": "east", "east": "west", "south": "north", "north": "south"}[sides_named[side]]
            picture.label(text, (anchor.x, anchor.y), rotate=side[0] != 0, align=align)
            print(f"picture: pins {text}, {sides_named[side]} edge,"
                  f" x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f} um")

    notch = db.Region(die.bbox()) - die
    for polygon in notch.each():
        box = polygon.bbox().to_dtype(source.dbu)
        picture.label("notch", (box.center().x, box.center().y))

    # LEGEND
    extent = die_box
    for box in picture.labels:
        extent = extent + box
    if arguments.change:
        entries = [("wiring before, M2 to " + drawn_metals[-1], (METALS[drawn_metals[0]], 0))]
    else:
        entries = [(metal, (METALS[metal], 0)) for metal in drawn_metals]
    entries += [("lane", LANE_LAYER), ("memory", MACRO_LAYER)] if is_top else [("bank", MACRO_LAYER)]
    frames = {LANE_LAYER: LANE_FRAME_LAYER, MACRO_LAYER: MACRO_FRAME_LAYER}
    entries += change_entries
    entries += [("supply grid not drawn", None)]
    x, row = extent.left, extent.bottom - 1.5 * size
    for text, spec in entries:
        needed = (1.5 * size if spec else 0) + CHAR_WIDTH * size * len(text)
        if x + needed > extent.right:
            x, row = extent.left, row - 1.6 * size
        if spec:
            swatch = db.DBox(x, row, x + size, row + size)
            picture.add(spec, swatch)
            if spec in frames:
                picture.add(frames[spec], ring(swatch, 1.6 * pixel, source.dbu))
            x += 1.6 * size
        box = picture.label(text, (x, row + size / 2), align="west", avoid=False)
        x = box.right + 2.3 * size
        extent = extent + box

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "2")
    view.show_layout(picture.layout, False)
    view.max_hier()
    view.clear_layers()

    # listed from the bottom of the drawing up
    styles = [(DIE_LAYER, 0xffffff, 0x000000, 2), (LANE_LAYER, LANE_FILL, LANE_FILL, 0),
              (MACRO_LAYER, MACRO_FILL, MACRO_FILL, 0)]
    # Under a change, the rest of the wiring stands back in grey.
    wire_colour = (lambda metal: 0xd0d0d0) if arguments.change else (lambda metal: WIRE_COLOURS[metal])
    styles += [((METALS[metal], 0), wire_colour(metal), wire_colour(metal), 0) for metal in drawn_metals]
    styles += [(LANE_FRAME_LAYER, LANE_FRAME, LANE_FRAME, 0), (MACRO_FRAME_LAYER, MACRO_FRAME, MACRO_FRAME, 0)]
    styles += [(CHANGE_LAYER, CHANGE_COLOUR, CHANGE_COLOUR, 0), (SPARE_LAYER, SPARE_COLOUR, SPARE_COLOUR, 0)]
    styles += [(spec, colour, colour, 0) for spec, colour in pin_styles]
    styles += [(HALO_LAYER, 0xffffff, 0xffffff, 0), (TEXT_LAYER, 0x000000, 0x000000, 0)]
    for spec, fill, frame, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{spec[0]}/{spec[1]}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)

    world = extent.enlarged(0.6 * size, 0.6 * size)
    height = round(arguments.width * world.height() / world.width())
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    view.save_image_with_options(arguments.png, arguments.width, height, 3, 2, 0, world, False)
    print(f"picture: {arguments.png}, {arguments.width} x {height} px")


if __name__ == "__main__":
    main()
