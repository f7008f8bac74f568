import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

REGIONS = [
    ("gate_lane0", "gate_lane0", "#4e79a7"),
    ("gate_lane1", "gate_lane1", "#76b7b2"),
    ("gate_lane2", "gate_lane2", "#59a14f"),
    ("gate_lane3", "gate_lane3", "#b6992d"),
    ("gate_xbar", "gate_xbar", "#e15759"),
    ("gate_xbar_banks", "gate_xbar copy", "#ff9d9a"),
    ("gate_fetch", "gate_fetch", "#f28e2b"),
    ("gate_fetch_readout", "gate_fetch copy", "#f1ce63"),
    ("free", "free tree", "#b07aa1"),
    ("clk_fab", "clk_fab", "#9c755f"),
    ("clk_reg", "clk_reg", "#d37295"),
    ("none", "other", "#bab0ac"),
]
SRAM_FILL = "#dcdcdc"
OUTLINE = "#404040"
TRUNK = "#000000"
WIDTH = 900
LEGEND_WIDTH = 210
MARGIN = 10
FONT_HEIGHT = 9
SCALE_UM = 50


def colour(text):
    return numpy.array([int(text[index:index + 2], 16) / 255.0 for index in (1, 3, 5)])


def coordinates(fields, count):
    if len(fields) != count:
        raise ValueError("expected %d coordinates" % count)
    return [int(round(float(value) * 1000.0)) for value in fields]


def fail(message):
    print("layout picture: " + message)
    sys.exit(1)


# DUMP
dump_path, image_path = sys.argv[1:3]
die = None
notch = None
srams = []
cells = {}
wires = {"trunk": [], "region": []}
unrouted = 0
marks = []
complete = False
try:
    dump = open(dump_path)
except OSError as error:
    fail(str(error))
with dump:
    for number, line in enumerate(dump, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "die":
                die = coordinates(fields[1:], 4)
            elif kind == "notch":
                notch = coordinates(fields[1:], 4)
            elif kind == "sram":
                srams.append(coordinates(fields[1:], 4))
            elif kind == "cell":
                cells.setdefault(fields[-1], []).append(coordinates(fields[1:-1], 4))
            elif kind in ("wire", "line"):
                wires[fields[1]].append(coordinates(fields[2:], 4))
                unrouted += kind == "line"
            elif kind == "mark":
                if fields[1] not in ("trunk", "gate", "tree", "spare"):
                    raise ValueError("unknown marker " + fields[1])
                marks.append((fields[1], *coordinates(fields[3:], 2)))
            elif kind == "end":
                complete = True
            else:
                raise ValueError("unknown record " + kind)
        except (IndexError, KeyError, ValueError) as error:
            fail("%s line %d not understood: %s" % (dump_path, number, error))
known = set(name for name, _, _ in REGIONS)
missing = [
    what for what, found in (
        ("end", complete), ("die", die), ("notch", notch), ("SRAMs", srams), ("cells", cells),
        ("trunk", wires["trunk"]), ("clock gates", [kind for kind, _, _ in marks if kind == "gate"]))
    if not found]
if missing:
    fail("%s has no %s" % (dump_path, ", ".join(missing)))
if not set(cells) <= known:
    fail("unknown regions " + ", ".join(sorted(set(cells) - known)))

# CANVAS
# One pixel is a whole number of nanometres, with the die at the left and the
# legend at the right.
pitch = -(-(die[2] - die[0]) // (WIDTH - LEGEND_WIDTH - 2 * MARGIN))
height = -(-(die[3] - die[1]) // pitch) + 2 * MARGIN
origin = db.Point(die[0] - MARGIN * pitch, die[1] - MARGIN * pitch)
image = numpy.ones((height, WIDTH, 3))


def coverage(region):
    area = region.rasterize(origin, db.Vector(pitch, pitch), WIDTH, height)
    return numpy.flipud(numpy.array(area)) / float(pitch * pitch)


def paint(region, fill):
    amount = numpy.clip(coverage(region), 0.0, 1.0)[:, :, None]
    image[:] = image * (1.0 - amount) + colour(fill) * amount


def boxes(items):
    region = db.Region()
    for left, bottom, right, top in items:
        region.insert(db.Box(left, bottom, right, top))
    return region


def frame(items, width):
    region = boxes(items)
    return region - region.sized(-int(width * pitch))


def segments(items, width):
    region = db.Region()
    for x0, y0, x1, y1 in items:
        path = db.Path([db.Point(x0, y0), db.Point(x1, y1)], int(width * pitch), int(width * pitch / 2), int(width * pitch / 2))
        region.insert(path.polygon())
    return region


def marker(kind, x, y):
    half = int(pitch * {"trunk": 4, "gate": 5, "tree": 3, "spare": 4}[kind])
    if kind == "spare":
        bar = int(0.75 * pitch)
        outer = db.Region(db.Box(x - half, y - bar, x + half, y + bar)) + db.Region(db.Box(x - bar, y - half, x + bar, y + half))
        return outer, db.Region()
    if kind == "gate":
        outer = db.Polygon([db.Point(x - half, y), db.Point(x, y + half), db.Point(x + half, y), db.Point(x, y - half)])
        return db.Region(outer), db.Region(outer).sized(-int(1.5 * pitch))
    outer = db.Region(db.Box(x - half, y - half, x + half, y + half))
    if kind == "tree":
        return outer, outer.sized(-pitch)
    return outer, db.Region()


# Labels are drawn by a layout view in its own fixed-size font, since the
# text generator's font has capitals only.
def write_labels(labels):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(1, 0)
    shapes = layout.cell(layout.add_cell("labels")).shapes(layer)
    for words, x, y in labels:
        label = db.Text(words, db.Trans(db.Point(x, y)))
        label.valign = db.VAlign.VAlignCenter
        shapes.insert(label)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.add_missing_layers()
    view.max_hier()
    box = db.Box(origin, origin + db.Vector(WIDTH * pitch, height * pitch)).to_dtype(0.001)
    buffer = view.get_pixels_with_options(WIDTH, height, 1, 1, 0.0, box)
    start = min(x for _, x, _ in labels) // pitch - origin.x // pitch - 1
    for row in range(height):
        for column in range(start, WIDTH):
            amount = 1.0 - (buffer.pixel(column, row) & 0xFF) / 255.0
            if amount > 0.0:
                image[row, column] *= 1.0 - amount


# LAYOUT
l_shape = boxes([die]) - boxes([notch])
paint(l_shape, "#f6f6f6")
paint(boxes(srams), SRAM_FILL)
paint(frame(srams, 1), OUTLINE)

# Cells are drawn in the colour of the region with most cell area in the
# 3 x 3 pixels around each pixel, in four shades up to full colour at half
# density, so that a region reads as one colour and the gaps stay light.
def smooth(amount):
    padded = numpy.pad(amount, 1)
    total = numpy.zeros_like(amount)
    for dy in range(3):
        for dx in range(3):
            total += padded[dy:dy + amount.shape[0], dx:dx + amount.shape[1]]
    return total / 9.0


amounts = []
fills = []
for name, _, fill in REGIONS:
    if name in cells:
        amounts.append(smooth(coverage(boxes(cells[name]))))
        fills.append(colour(fill))
amounts = numpy.array(amounts)
strength = numpy.round(numpy.clip(amounts.sum(axis=0) / 0.5, 0.0, 1.0) * 4.0)[:, :, None] / 4.0
dominant = numpy.array(fills)[amounts.argmax(axis=0)]
image[:] = image * (1.0 - strength) + dominant * strength

paint(l_shape - l_shape.sized(-pitch), OUTLINE)
paint(frame([notch], 1.5), OUTLINE)
paint(segments(wires["region"], 1) + segments(wires["trunk"], 2), TRUNK)
for kind, x, y in marks:
    outer, inner = marker(kind, x, y)
    paint(outer, TRUNK)
    paint(inner, "#ffffff")

# LEGEND
left = die[2] + 2 * MARGIN * pitch
step = int(FONT_HEIGHT * 1.8 * pitch)
size = FONT_HEIGHT * pitch
y = die[3] - step
labels = [("cells by clock region", left, y)]


def row(label, gap=1):
    global y
    y -= gap * step
    labels.append((label, left + 20 * pitch, y))
    return [left, y - size // 2, left + 14 * pitch, y + size // 2]


def sample(width):
    return segments([[left, y, left + 14 * pitch, y]], width)


for name, label, fill in REGIONS:
    if name in cells:
        paint(boxes([row(label)]), fill)
swatch = row("SRAM", 2)
paint(boxes([swatch]), SRAM_FILL)
paint(frame([swatch], 1), OUTLINE)
paint(frame([row("notch, kept free")], 1.5), OUTLINE)
row("clk_core trunk")
paint(sample(2), TRUNK)
if wires["region"]:
    row("region distribution")
    paint(sample(1), TRUNK)
for kind, label in (("trunk", "trunk buffer"), ("gate", "clock gate"), ("tree", "region buffer"), ("spare", "spare cell group")):
    if kind in [mark[0] for mark in marks]:
        row(label)
        outer, inner = marker(kind, left + 7 * pitch, y)
        paint(outer, TRUNK)
        paint(inner, "#ffffff")
if unrouted:
    y -= step
    labels.append(("unrouted, drawn straight", left, y))
y -= 2 * step
bar = left + SCALE_UM * 1000
paint(segments([[left, y, bar, y]], 2) + segments([[left, y - 3 * pitch, left, y + 3 * pitch], [bar, y - 3 * pitch, bar, y + 3 * pitch]], 1), TRUNK)
labels.append(("%d um" % SCALE_UM, left, y - step))
write_labels(labels)

# PNG
# Eight-bit RGB rows, each with the "up" filter, which suits the flat areas.
pixels = numpy.round(image * 255.0).astype(numpy.uint8)
rows = pixels.reshape(height, WIDTH * 3)
filtered = rows.copy()
filtered[1:] = rows[1:] - rows[:-1]
raw = numpy.hstack([numpy.full((height, 1), 2, numpy.uint8), filtered]).tobytes()


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print("layout picture: %s, %d x %d, %d cells" % (image_path, WIDTH, height, sum(len(items) for items in cells.values())))
