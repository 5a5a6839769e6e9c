"""Floorplan picture of a routed block, drawn from its DEF and LEFs."""
# The README picture is generated from this script by make picture.

import argparse
import collections
import math
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Cell groups by instance name, first match wins
# Most combinational cells carry only a synthesis number (_123_) or a repair
# name, so they go to the grey group rather than to a guessed unit.
CELL_GROUPS = [
    ("sequencer", r"^u_sequencer\.", 0x4e79a7),
    ("datapath", r"^u_datapath\.(?!u_passthrough\.)", 0xf28e2b),
    ("pass-through", r"^u_datapath\.u_passthrough\.", 0xb07aa1),
    ("control, AHB, BIST", r"^(u_control|u_core_reset)\.", 0x59a14f),
    ("antenna 0 buffer logic", r"^u_buffer\.g_antenna\[0\]\.", 0xe15759),
    ("antenna 1 buffer logic", r"^u_buffer\.g_antenna\[1\]\.", 0x76b7b2),
    ("antenna 2 buffer logic", r"^u_buffer\.g_antenna\[2\]\.", 0xedc948),
    ("antenna 3 buffer logic", r"^u_buffer\.g_antenna\[3\]\.", 0xff9da7),
    ("drain and buffer clear", r"^u_buffer\.", 0x9c755f),
    ("clock tree and clock gates", r"^(clkbuf|clockgate)", 0x505050),
    ("unnamed logic, repair buffers", r"", 0xdcdcdc),
]

# Pin groups by port name prefix, one per interface
PIN_GROUPS = [
    ("FFT input", r"^fft_", 0x1f77b4),
    ("pass-through", r"^pt_", 0x9467bd),
    ("estimate drain", r"^est_", 0xd62728),
    ("AHB and interrupt", r"^(ahb_|irq$)", 0x2ca02c),
    ("test", r"^test_", 0xff7f0e),
    ("clocks and resets", r"^(core_|fab_)", 0x000000),
]

# Cells without logic are left out
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

MACRO_FILL = 0xfaf6ec
MACRO_EDGE = 0x303030
STRAP_COLOUR = 0x8a8a8a
TEXT_COLOUR = 0x202020
PAPER = 0xffffff

# Sizes in pixels of the output picture
PIN_LENGTH = 9
MARGIN = 14
MACRO_FONTS = (11, 10, 9, 8)
LEGEND_FONT = 10
LEGEND_ROW = 21


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, blocks


def def_statements(lines, end):
    statement = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", end]:
            return
        statement.extend(words)
        if statement and statement[-1] == ";":
            yield statement
            statement = []
        elif statement and statement[-1].endswith(";"):
            statement[-1] = statement[-1][:-1]
            yield statement
            statement = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Reads the header, COMPONENTS, PINS and SPECIALNETS, and stops at NETS."""
    design = {"units": None, "die": None, "components": [], "pins": [], "straps": []}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                for statement in def_statements(lines, "COMPONENTS"):
                    design["components"].append(parse_component(statement))
            elif words[0] == "PINS":
                for statement in def_statements(lines, "PINS"):
                    pin = parse_pin(statement)
                    if pin:
                        design["pins"].append(pin)
            elif words[0] == "SPECIALNETS":
                for statement in def_statements(lines, "SPECIALNETS"):
                    design["straps"].extend(parse_straps(statement, "M9"))
            elif words[0] == "NETS":
                break
    if design["units"] is None or design["die"] is None:
        sys.exit(f"floorplan_picture: no UNITS or DIEAREA in {path}")
    return design


def parse_component(words):
    name, master = unescape(words[1]), words[2]
    location = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return name, master, location


def parse_pin(words):
    name = unescape(words[1])
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        return None
    if "LAYER" not in words:
        return None
    layer = words.index("LAYER")
    shape = [int(words[layer + i]) for i in (3, 4, 7, 8)]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            box = db.Box(shape[0], shape[1], shape[2], shape[3])
            return name, box.transformed(def_trans(orient)).moved(x, y)
    return None


def parse_straps(words, layer):
    straps = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "RECT" and words[index + 1] == layer:
            corners = [int(words[index + i]) for i in (3, 4, 7, 8)]
            straps.append(db.Box(*corners))
            index += 10
        elif word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words) \
                and words[index + 1] == layer and words[index + 2].isdigit():
            half = int(words[index + 2]) // 2
            points = []
            index += 3
            while index < len(words) and words[index] not in ("NEW", ";") and len(points) < 2:
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                    points.append((x, y))
                    index += 4
                else:
                    index += 1
            # Special wires end flush with their points, so only the sides are widened.
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                box = db.Box(x1, y1, x2, y2)
                straps.append(box.enlarged(half, 0) if x1 == x2 else box.enlarged(0, half))
        else:
            index += 1
    return straps


def def_trans(orient):
    codes = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
             "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
    return db.Trans(codes[orient])


def footprint(master_size, location, units):
    width, height = (round(size * units) for size in master_size)
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def macro_label(name):
    match = re.search(r"g_antenna\[(\d+)\].*g_bank\[(\d+)\]", name)
    if match:
        return ["buffer", f"A{match.group(1)} B{match.group(2)}"]
    if "desc_table" in name:
        return ["table", "descriptor"]
    match = re.search(r"g_map_bank\[(\d+)\]", name)
    if match:
        return ["table", f"map bank {match.group(1)}"]
    return name.split(".")[:1]


def write_indexed_png(path, pixels):
    """Writes a PixelBuffer as a PNG with a palette of its 256 most common colours."""
    # KLayout writes 32-bit PNGs, which are twice the size. The colours that
    # fall out of the palette are few and all come from smoothed edges.
    width, height = pixels.width(), pixels.height()
    rows = [[pixels.pixel(x, y) & 0xFFFFFF for x in range(width)] for y in range(height)]
    counts = collections.Counter(colour for row in rows for colour in row)
    palette = [colour for colour, _ in counts.most_common(256)]
    index = {colour: number for number, colour in enumerate(palette)}

    def distance(first, second):
        return sum((((first >> shift) & 0xFF) - ((second >> shift) & 0xFF)) ** 2 for shift in (0, 8, 16))

    for colour in counts:
        if colour not in index:
            index[colour] = min(range(len(palette)), key=lambda number: distance(colour, palette[number]))
    data = b"".join(b"\0" + bytes(index[colour] for colour in row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", b"".join(colour.to_bytes(3, "big") for colour in palette)))
        png.write(chunk(b"IDAT", zlib.compress(data, 9)))
        png.write(chunk(b"IEND", b""))


class Picture:
    def __init__(self, units, scale):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("floorplan")
        self.scale = scale
        self.styles = []
        self.font = db.TextGenerator.default_generator()
        self.cap_height = self.font.text("H", self.font.dbu(), 1).bbox().height()

    def layer(self, colour, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, colour if frame is None else frame, pattern, width))
        return index

    def pixels(self, count):
        return round(count / self.scale)

    def text(self, string, size, rotate=False):
        """Glyphs of a string with the given cap height in pixels, lower left at the origin."""
        magnification = self.pixels(size) * self.layout.dbu / (self.cap_height * self.font.dbu())
        glyphs = self.font.text(string, self.layout.dbu, magnification)
        if rotate:
            glyphs.transform(db.Trans(db.Trans.R90, 0, 0))
        box = glyphs.bbox()
        return glyphs.moved(-box.left, -box.bottom)

    def place(self, layer, glyphs, x, y, align="left", backing=None):
        box = glyphs.bbox()
        dx = x - box.width() // 2 if align == "centre" else x
        glyphs = glyphs.moved(dx, y - box.height() // 2)
        self.top.shapes(layer).insert(glyphs)
        if backing is not None:
            self.top.shapes(backing).insert(glyphs.bbox().enlarged(self.pixels(2), self.pixels(2)))

    def label(self, layer, backing, lines, box, sizes):
        """Centres the lines in a box, in the largest size that fits, across the box if it can."""
        for rotate in (False, True):
            for size in sizes:
                gap = self.pixels(size * 0.6)
                glyphs = [self.text(line, size, rotate) for line in lines]
                boxes = [g.bbox() for g in glyphs]
                extents = [(b.height(), b.width()) if rotate else (b.width(), b.height()) for b in boxes]
                length = max(along for along, _ in extents)
                depth = sum(across for _, across in extents) + gap * (len(lines) - 1)
                room = (box.height(), box.width()) if rotate else (box.width(), box.height())
                if length < room[0] - 2 * gap and depth < room[1] - 2 * gap:
                    break
            else:
                continue
            break
        offset = -depth // 2
        for g, (_, across) in zip(glyphs, extents):
            middle = offset + across // 2
            if rotate:
                self.place(layer, g, box.center().x + middle, box.center().y, "centre", backing)
            else:
                self.place(layer, g, box.center().x, box.center().y - middle, "centre", backing)
            offset += across + gap

    def render(self, out, width, height, box):
        view = lay.LayoutView()
        view.set_config("grid-visible", "false")
        view.set_config("background-color", "#ffffff")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame, pattern, line in self.styles:
            info = self.layout.get_info(layer)
            props = lay.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@{index + 1}"
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = pattern
            props.width = line
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        pixels = view.get_pixels_with_options(width, height, 0, 2, 0, box)
        write_indexed_png(out, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    die = db.Box(*design["die"])

    # Scale and frame
    scale = (args.width - 2 * (MARGIN + PIN_LENGTH)) / die.width()
    legend_rows = max(math.ceil(len(CELL_GROUPS) / 2), len(PIN_GROUPS))
    picture = Picture(units, scale)
    border = picture.pixels(MARGIN + PIN_LENGTH)
    legend_height = picture.pixels(2 * MARGIN + (legend_rows + 1) * LEGEND_ROW)
    frame = db.Box(die.left - border, die.bottom - border - legend_height,
                   die.right + border, die.top + border)
    height = round(frame.height() * scale)

    # Layers, bottom first
    paper = picture.layer(PAPER)
    cell_layers = [picture.layer(colour) for _, _, colour in CELL_GROUPS]
    die_layer = picture.layer(0, frame=0x000000, pattern=1)
    macro_layer = picture.layer(MACRO_FILL, frame=MACRO_EDGE, width=2)
    strap_layer = picture.layer(STRAP_COLOUR, pattern=9)
    pin_layers = [picture.layer(colour) for _, _, colour in PIN_GROUPS]
    backing_layer = picture.layer(MACRO_FILL)
    text_layer = picture.layer(TEXT_COLOUR)

    picture.top.shapes(paper).insert(frame)
    picture.top.shapes(die_layer).insert(die)

    # Cells and macros
    patterns = [re.compile(pattern) for _, pattern, _ in CELL_GROUPS]
    macros = []
    missing = set()
    for name, master, location in design["components"]:
        if location is None or PHYSICAL_MASTERS.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        box = footprint(sizes[master], location, units)
        if master in blocks:
            macros.append((name, box))
            continue
        group = next(i for i, pattern in enumerate(patterns) if pattern.search(name))
        picture.top.shapes(cell_layers[group]).insert(box)
    if missing:
        sys.exit(f"floorplan_picture: no LEF size for {' '.join(sorted(missing))}")

    for name, box in macros:
        picture.top.shapes(macro_layer).insert(box)
        picture.label(text_layer, backing_layer, macro_label(name), box, MACRO_FONTS)

    # Power straps
    for strap in design["straps"]:
        picture.top.shapes(strap_layer).insert(strap)

    # Pins, drawn out from the die edge they sit on
    pin_patterns = [re.compile(pattern) for _, pattern, _ in PIN_GROUPS]
    length = picture.pixels(PIN_LENGTH)
    thickness = picture.pixels(1)
    for name, box in design["pins"]:
        group = next((i for i, pattern in enumerate(pin_patterns) if pattern.search(name)), None)
        if group is None:
            continue
        centre = box.center()
        distances = [centre.x - die.left, die.right - centre.x, centre.y - die.bottom, die.top - centre.y]
        edge = distances.index(min(distances))
        if edge == 0:
            marker = db.Box(die.left - length, centre.y - thickness, die.left, centre.y + thickness)
        elif edge == 1:
            marker = db.Box(die.right, centre.y - thickness, die.right + length, centre.y + thickness)
        elif edge == 2:
            marker = db.Box(centre.x - thickness, die.bottom - length, centre.x + thickness, die.bottom)
        else:
            marker = db.Box(centre.x - thickness, die.top, centre.x + thickness, die.top + length)
        picture.top.shapes(pin_layers[group]).insert(marker)

    # Legend
    cells = [(label, layer) for (label, _, _), layer in zip(CELL_GROUPS, cell_layers)]
    pins = [(label, layer) for (label, _, _), layer in zip(PIN_GROUPS, pin_layers)]
    columns = [
        ("Standard cells by unit", cells[:legend_rows]),
        ("", cells[legend_rows:]),
        ("Macros and power", [("SRAM macro", macro_layer), ("M9 power strap", strap_layer)]),
        ("Pins by interface", pins),
    ]
    column_width = frame.width() // len(columns)
    swatch = picture.pixels(LEGEND_FONT + 4)
    row_height = picture.pixels(LEGEND_ROW)
    top = die.bottom - border - picture.pixels(MARGIN)
    for number, (heading, entries) in enumerate(columns):
        x = frame.left + picture.pixels(MARGIN) + number * column_width
        if heading:
            picture.place(text_layer, picture.text(heading, LEGEND_FONT + 1), x, top)
        for row, (label, layer) in enumerate(entries, start=1):
            y = top - row * row_height
            picture.top.shapes(layer).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
            picture.place(text_layer, picture.text(label, LEGEND_FONT), x + swatch + picture.pixels(7), y)

    picture.render(args.out, args.width, height, frame.to_dtype(picture.layout.dbu))
    print(f"floorplan_picture: {args.out}, {args.width} x {height}, {len(macros)} macros, "
          f"{len(design['pins'])} pins, {len(design['straps'])} straps")


if __name__ == "__main__":
    main()
