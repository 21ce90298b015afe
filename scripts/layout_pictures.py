#!/usr/bin/env python3
# ============================================================================
# layout_pictures.py    Routed, clock tree and congestion pictures
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

FILL_PREFIXES = ("FILLER", "DECAP")
MACRO_NAMES = ("fakeram_256x128", "dvse_lane")

ROUTING = {"M1": 12, "M2": 14, "M3": 16, "M4": 18, "M5": 20, "M6": 22, "M7": 24}
OUTLINE = (31, 0)
SUPPLY_DATATYPE = 5
MACRO_LAYER = (100, 0)
DIE_LAYER = (99, 0)
BLOCKED_LAYER = (109, 0)
CLOCK_WIRE_LAYER = (101, 0)
CLOCK_CELL_LAYER = (102, 0)
CONGESTION_BASE = 110

# Routed picture colours by layer
WIRE_COLOURS = {"M2": (0x2b, 0x6c, 0xd6), "M3": (0x2e, 0x9e, 0x44), "M4": (0xe0, 0x8a, 0x1e),
                "M5": (0xc8, 0x31, 0x2c), "M6": (0x8a, 0x3f, 0xb5), "M7": (0x1f, 0xa6, 0xb8)}

# Congestion bins: upper bound of usage over capacity, colour, label
CONGESTION_BINS = [(0.50, (0xc6, 0xdb, 0xef), "under 50%"), (0.70, (0x4a, 0x98, 0xc9), "50 to 70%"),
                   (0.85, (0xff, 0xd9, 0x2f), "70 to 85%"), (1.00, (0xfd, 0x8d, 0x3c), "85 to 100%"),
                   (None, (0xd7, 0x19, 0x1c), "over 100%")]


class PictureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_layout(def_file, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_inst_names = True
    config.instance_property_name = "inst"
    config.produce_via_geometry = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_fills = False
    config.special_routing_datatype = SUPPLY_DATATYPE
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def remove_fill(layout):
    """Deletes the filler and decap cells with all their instances."""
    fill = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(FILL_PREFIXES)}
    top = layout.top_cell()
    count = sum(1 for inst in top.each_inst() if inst.cell_index in fill)
    layout.delete_cells(list(fill))
    return count


def mark_macros(layout):
    """Boxes the macros, and moves the die outline off the cell outline layer."""
    top = layout.top_cell()
    outline = layout.find_layer(*OUTLINE)
    if outline is not None:
        top.shapes(layout.layer(*DIE_LAYER)).insert(top.shapes(outline))
        top.shapes(outline).clear()
    layer = layout.layer(*MACRO_LAYER)
    count = 0
    for inst in top.each_inst():
        if inst.cell.name in MACRO_NAMES:
            top.shapes(layer).insert(inst.bbox())
            count += 1
    for name in MACRO_NAMES:
        if layout.has_cell(name) and outline is not None:
            layout.cell(name).shapes(outline).clear()
    return count


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def read_clock_data(path):
    nets, cells = set(), set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "net" and len(fields) == 2:
                nets.add(fields[1])
            elif fields[0] == "unloaded" and len(fields) == 2:
                # a net with a driver and no load has no wire to draw
                continue
            elif fields[0] == "cell" and len(fields) == 3:
                cells.add(fields[1])
            else:
                raise PictureError(f"{path}: unreadable line: {line.strip()}")
    if not nets or not cells:
        raise PictureError(f"{path}: no clock nets or cells")
    return nets, cells


def plain(name):
    return name.replace("\\", "")


def mark_clock(layout, nets, cells, pixel):
    """Copies the wires of the clock nets and boxes the clock cells."""
    top = layout.top_cell()
    wire_layer = layout.layer(*CLOCK_WIRE_LAYER)
    cell_layer = layout.layer(*CLOCK_CELL_LAYER)
    wanted = {plain(name) for name in nets}
    names = {}
    shapes_found = 0
    nets_found = set()
    for name, number in ROUTING.items():
        layer = layout.find_layer(number, 0)
        if layer is None:
            continue
        for shape in top.shapes(layer).each():
            if not shape.prop_id:
                continue
            if shape.prop_id not in names:
                names[shape.prop_id] = plain(str(dict(layout.properties(shape.prop_id)).get("net", "")))
            net = names[shape.prop_id]
            if net in wanted:
                top.shapes(wire_layer).insert(shape.polygon)
                shapes_found += 1
                nets_found.add(net)

    # Each clock cell is drawn at least three pixels wide, to stay visible.
    wanted_cells = {plain(name) for name in cells}
    cells_found = 0
    grow = int(round(1.5 * pixel))
    for inst in top.each_inst():
        name = inst.property("inst")
        if name is not None and plain(str(name)) in wanted_cells:
            box = inst.bbox()
            centre = box.center()
            half_w = max(box.width() // 2, grow)
            half_h = max(box.height() // 2, grow)
            top.shapes(cell_layer).insert(db.Box(centre.x - half_w, centre.y - half_h,
                                                 centre.x + half_w, centre.y + half_h))
            cells_found += 1
    return len(nets_found), shapes_found, cells_found


# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
def read_congestion(path, layout):
    """Usage over capacity of each global-routing cell, the worse direction.

    The router counts blocked tracks as used, so over a macro a layer whose
    tracks are all used is taken as blocked and left out. A cell with every
    layer blocked gets None."""
    top = layout.top_cell()
    macros = [shape.box for shape in top.shapes(layout.layer(*MACRO_LAYER)).each()]
    cells = []
    with open(path) as handle:
        rows = csv.reader(line for line in handle if not line.startswith("#"))
        header = next(rows)
        if header[:4] != ["x0", "y0", "x1", "y1"] or len(header) % 2:
            raise PictureError(f"{path}: unexpected header {header[:6]}")
        directions = [name.split("_")[1] for name in header[4::2]]
        for row in rows:
            if len(row) != len(header):
                raise PictureError(f"{path}: short line {row[:4]}")
            box = db.Box(*(int(value) for value in row[:4]))
            centre = box.center()
            covered = any(macro.contains(centre) for macro in macros)
            sums = {}
            for direction, usage, capacity in zip(directions, row[4::2], row[5::2]):
                usage, capacity = float(usage), float(capacity)
                if capacity <= 0 or (covered and usage >= capacity):
                    continue
                total = sums.setdefault(direction, [0.0, 0.0])
                total[0] += usage
                total[1] += capacity
            ratios = [usage / capacity for usage, capacity in sums.values()]
            cells.append((box, max(ratios) if ratios else None))
    if not any(ratio is not None for _, ratio in cells):
        raise PictureError(f"{path}: no routing cells with free capacity")
    return cells


def mark_congestion(layout, cells):
    top = layout.top_cell()
    regions = [db.Region() for _ in CONGESTION_BINS]
    blocked = db.Region()
    worst = 0.0
    for box, ratio in cells:
        if ratio is None:
            blocked.insert(box)
            continue
        worst = max(worst, ratio)
        for index, (bound, _, _) in enumerate(CONGESTION_BINS):
            if bound is None or ratio <= bound:
                regions[index].insert(box)
                break
    counts = []
    for index, region in enumerate(regions):
        counts.append(region.count())
        top.shapes(layout.layer(CONGESTION_BASE + index, 0)).insert(region.merged())
    top.shapes(layout.layer(*BLOCKED_LAYER)).insert(blocked.merged())
    return counts + [blocked.count()], worst


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
# Each plane is drawn alone in black by KLayout, with oversampling, so that
# its grey level gives the coverage of each pixel. The planes are then laid
# over white in order, each in its own colour and opacity. The cells go over
# M2 and M3, which would hide them.
GREY = (0x9a, 0x9a, 0x9a)
PLANES = {
    "routed": [("supply", [(number, SUPPLY_DATATYPE) for name, number in ROUTING.items()
                           if name not in ("M1", "M2")], (0x30, 0x30, 0x30), 0.12, False)]
              + [(name, [(ROUTING[name], 0)], WIRE_COLOURS[name], 0.45, False) for name in ("M2", "M3")]
              + [("cells", [OUTLINE], (0x40, 0x40, 0x40), 0.55, False)]
              + [(name, [(ROUTING[name], 0)], WIRE_COLOURS[name], 0.45, False) for name in ("M4", "M5", "M6", "M7")]
              + [("macros", [MACRO_LAYER], (0xf0, 0xd8, 0x80), 0.35, False),
                 ("macro_edges", [MACRO_LAYER], (0x20, 0x20, 0x20), 1.0, True),
                 ("die", [DIE_LAYER], (0x20, 0x20, 0x20), 1.0, True)],
    "clock": [("cells", [OUTLINE], GREY, 0.30, False),
              ("macros", [MACRO_LAYER], GREY, 0.15, False),
              ("macro_edges", [MACRO_LAYER], (0x60, 0x60, 0x60), 1.0, True),
              ("clock_wires", [CLOCK_WIRE_LAYER], (0xd7, 0x19, 0x1c), 1.0, False),
              ("clock_cells", [CLOCK_CELL_LAYER], (0x1f, 0x3f, 0xbf), 1.0, False),
              ("die", [DIE_LAYER], (0x20, 0x20, 0x20), 1.0, True)],
    "congestion": [("cells", [OUTLINE], GREY, 0.30, False),
                   ("blocked", [BLOCKED_LAYER], (0xb0, 0xb0, 0xb0), 0.6, False)]
                  + [(f"bin{number}", [(CONGESTION_BASE + number, 0)], colour, 0.75, False)
                     for number, (_, colour, _) in enumerate(CONGESTION_BINS)]
                  + [("macro_edges", [MACRO_LAYER], (0x20, 0x20, 0x20), 1.0, True),
                     ("die", [DIE_LAYER], (0x20, 0x20, 0x20), 1.0, True)],
}


def coverage(view, index, layers, edges, width, height, box):
    view.clear_layers()
    for layer, datatype in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@{index + 1}"
        node.fill_color = 0x000000
        node.frame_color = 0x000000
        node.dither_pattern = 1 if edges else 0
        node.width = 2 if edges else 0
        view.insert_layer(view.end_layers(), node)
    pixels = view.get_pixels_with_options(width, height, 0, 3, 0, box)
    raw = pixels.to_bytes()
    # The buffer starts with its width and height, then holds 32-bit pixels.
    if struct.unpack("<II", raw[:8]) != (width, height) or len(raw) != 8 + 4 * width * height:
        raise PictureError("unexpected pixel buffer layout")
    data = numpy.frombuffer(raw[8:], dtype=numpy.uint8).reshape(height, width, 4)
    return 1.0 - data[:, :, 0].astype(numpy.float64) / 255.0


def draw(layout, kind, image, width, height, comment):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    box = layout.top_cell().dbbox()

    picture = numpy.ones((height, width, 3))
    for name, layers, colour, opacity, edges in PLANES[kind]:
        alpha = (opacity * coverage(view, index, layers, edges, width, height, box))[:, :, None]
        picture = picture * (1.0 - alpha) + numpy.array(colour) / 255.0 * alpha
    # Twelve levels a channel keep the file small.
    levels = numpy.round(picture * 11.0) * (255.0 / 11.0) + 0.5
    write_png(image, levels.astype(numpy.uint8), comment)


def write_png(path, rgb, comment):
    """An 8-bit RGB PNG with a tEXt chunk naming its generator."""
    def chunk(kind, body):
        return (struct.pack(">I", len(body)) + kind + body
                + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))

    height, width, _ = rgb.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = rgb.reshape(height, width * 3)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Routed, clock tree and congestion pictures")
    parser.add_argument("kind", choices=["routed", "clock", "congestion"])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lefs", required=True, help="file listing the LEF files")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--height", type=int, default=800)
    parser.add_argument("--data", help="clock network list or congestion grid")
    parser.add_argument("--caption", default="", help="text for the PNG comment")
    args = parser.parse_args()

    try:
        with open(args.lefs) as handle:
            lefs = handle.read().split()
        layout = read_layout(args.def_file, lefs)
        removed = remove_fill(layout)
        macros = mark_macros(layout)
        print(f"{args.def_file}: {removed} fill cells left out, {macros} macros")
        if args.kind == "clock":
            nets, cells = read_clock_data(args.data)
            box = layout.top_cell().bbox()
            pixel = max(box.width() / args.width, box.height() / args.height)
            nets_found, shapes, cells_found = mark_clock(layout, nets, cells, pixel)
            print(f"clock: {nets_found} of {len(nets)} nets with {shapes} wires, "
                  f"{cells_found} of {len(cells)} cells")
            if nets_found < len(nets) or cells_found < len(cells):
                raise PictureError("clock nets or cells missing from the DEF")
        elif args.kind == "congestion":
            counts, worst = mark_congestion(layout, read_congestion(args.data, layout))
            labels = [label for _, _, label in CONGESTION_BINS] + ["blocked"]
            bins = ", ".join(f"{label} {count}" for label, count in zip(labels, counts))
            print(f"congestion: {bins}; worst {100 * worst:.1f}%")
        comment = f"made by scripts/layout_pictures.py from {args.def_file}. {args.caption}"
        draw(layout, args.kind, args.image, args.width, args.height, comment.strip())
    except (PictureError, OSError, RuntimeError) as error:
        print(f"PICTURE FAIL: {error}")
        return 1
    print(f"PICTURE PASS: {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
