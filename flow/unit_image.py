import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_fetch", "fetch, line history, plane out", 0x4E79A7),
    ("u_compressor", "compressor", 0xF28E2B),
    ("u_decompressor", "decompressor", 0xE15759),
    ("u_fabric_if", "fabric interface, write path", 0x76B7B2),
    ("u_snoop", "snoop", 0x59A14F),
    ("u_segment_table", "segment table", 0xEDC948),
    ("u_passthrough", "pass-through", 0xB07AA1),
    ("u_regs", "registers", 0xFF9DA7),
    ("clock", "clock mux and tree", 0x000000),
    ("other", "other", 0x9C755F),
]
MACRO_COLOR = 0xB4B4B4
MACRO_TEXT_COLOR = 0x000000
TEXT_COLOR = 0x202020
BACKGROUND = 0xFFFFFF
CORE_COLOR = 0xEEEEEE
MACRO_COUNT = 13

# units are merged into square tiles, each owned by the unit with the most cell area in it; the clock tree and
# the few other cells are scattered, so they are drawn cell by cell on top
TILE = 1.5
TILE_FILL = 0.15
SCATTERED = ("clock", "other")
LONG_SIDE = 900

# labels are polygons of the built-in font rather than texts, because the view marks every text origin with a dot
FONT = db.TextGenerator.default_generator()


def fail(message):
    sys.exit("unit_image: " + message)


def read_dump(path):
    die = core = None
    macros = []
    cells = []
    unit_names = {unit for unit, _, _ in UNITS}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] in ("die", "core") and len(fields) == 5:
                box = db.DBox(*map(float, fields[1:5]))
                if fields[0] == "die":
                    die = box
                else:
                    core = box
            elif fields[0] == "cell" and len(fields) == 6 and fields[1] in unit_names:
                cells.append((fields[1], db.DBox(*map(float, fields[2:6]))))
            elif fields[0] == "macro" and line.count("{") == 1:
                label = line[line.index("{") + 1:line.index("}")]
                rest = line[line.index("}") + 1:].split()
                if len(rest) != 5:
                    raise ValueError
                macros.append((label, db.DBox(*map(float, rest[0:4]))))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail("%s:%d: cannot parse: %s" % (path, number, line))
    if die is None or core is None:
        fail("%s has no die or core box" % path)
    if len(macros) != MACRO_COUNT:
        fail("%s has %d macros, expected %d" % (path, len(macros), MACRO_COUNT))
    if not cells:
        fail("%s has no cells" % path)
    return die, core, macros, cells


def tile_regions(core, cells, dbu):
    area = {}
    for unit, box in cells:
        if unit in SCATTERED:
            continue
        center = box.center()
        key = (int((center.x - core.left) // TILE), int((center.y - core.bottom) // TILE))
        tile = area.setdefault(key, {})
        tile[unit] = tile.get(unit, 0.0) + box.area()

    regions = {unit: db.Region() for unit, _, _ in UNITS}
    core_region = db.Region(core.to_itype(dbu))
    for (column, row), tile in area.items():
        if sum(tile.values()) < TILE_FILL * TILE * TILE:
            continue
        owner = max(tile, key=tile.get)
        left = core.left + column * TILE
        bottom = core.bottom + row * TILE
        regions[owner].insert(db.DBox(left, bottom, left + TILE, bottom + TILE).to_itype(dbu))
    for unit, _, _ in UNITS:
        regions[unit] = (regions[unit] & core_region).merged()
    for unit, box in cells:
        if unit in SCATTERED:
            regions[unit].insert(box.to_itype(dbu))
    return regions


def text_region(string, length, height, center, rotation, dbu):
    sample = FONT.text(string, dbu, 1.0).bbox()
    magnification = min(length / (sample.width() * dbu), height / (sample.height() * dbu))
    region = FONT.text(string, dbu, magnification)
    middle = region.bbox().center()
    region.transform(db.Trans(-middle.x, -middle.y))
    region.transform(db.Trans(round(center.x / dbu), round(center.y / dbu)) * rotation)
    return region


def main():
    if len(sys.argv) != 3:
        fail("usage: unit_image.py DUMP PNG")
    dump, image = sys.argv[1:3]
    die, core, macros, cells = read_dump(dump)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mynah_fbc")
    styles = []

    def layer(number, fill, frame):
        index = layout.layer(number, 0)
        styles.append((number, fill, frame))
        return index

    # die, core and units
    core_layer = layer(1, CORE_COLOR, CORE_COLOR)
    top.shapes(core_layer).insert(core)
    regions = tile_regions(core, cells, layout.dbu)
    unit_layers = {}
    for number, (unit, _, color) in enumerate(UNITS, 10):
        unit_layers[unit] = layer(number, color, color)
        top.shapes(unit_layers[unit]).insert(regions[unit])

    # macros with their function
    macro_layer = layer(30, MACRO_COLOR, 0x000000)
    macro_text_layer = layer(31, MACRO_TEXT_COLOR, MACRO_TEXT_COLOR)
    for label, box in macros:
        top.shapes(macro_layer).insert(box)
        length = 0.85 * max(box.width(), box.height())
        height = min(0.35 * min(box.width(), box.height()), 4.0)
        rotation = db.Trans.R90 if box.height() > box.width() else db.Trans.R0
        top.shapes(macro_text_layer).insert(text_region(label, length, height, box.center(), rotation, layout.dbu))

    outline_layer = layer(2, None, 0x000000)
    top.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                               db.DPoint(die.right, die.bottom), die.p1], 0.6))

    # legend
    text_layer = layer(40, TEXT_COLOR, TEXT_COLOR)
    swatch = 7.0
    pitch = 11.0
    height = 3.6
    left = die.right + 10.0
    top_y = die.top - 4.0
    legend_right = left
    entries = [(unit_layers[unit], name) for unit, name, _ in UNITS] + [(macro_layer, "SRAM macro")]
    for row, (index, name) in enumerate(entries):
        bottom = top_y - row * pitch - swatch
        top.shapes(index).insert(db.DBox(left, bottom, left + swatch, bottom + swatch))
        text = text_region(name, 1000.0, height, db.DPoint(0, bottom + swatch / 2), db.Trans.R0, layout.dbu)
        text.move(round((left + swatch + 3.0) / layout.dbu) - text.bbox().left, 0)
        top.shapes(text_layer).insert(text)
        legend_right = max(legend_right, text.bbox().right * layout.dbu + 4.0)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for number, fill, frame in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0" % number
        properties.frame_color = frame
        properties.fill_color = fill if fill is not None else frame
        properties.dither_pattern = 0 if fill is not None else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#%06x" % BACKGROUND)
    view.set_config("grid-visible", "false")
    view.max_hier()

    margin = 4.0
    frame = db.DBox(die.left - margin, die.bottom - margin, legend_right, die.top + margin)
    scale = LONG_SIDE / max(frame.width(), frame.height())
    width = round(frame.width() * scale)
    height = round(frame.height() * scale)
    view.save_image_with_options(image, width, height, 0, 2, 0, frame, False)
    print("unit_image: %s, %d x %d pixels, %d cells, %d macros" % (image, width, height, len(cells), len(macros)))


if __name__ == "__main__":
    main()
