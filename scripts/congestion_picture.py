import os
import re
import struct
import sys
import zlib

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")

FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101", " ": "000000000000000",
    "A": "010101111101101", "C": "111100100100111", "E": "111100110100111", "H": "101101111101101",
    "I": "111010010010111", "L": "100100100100111", "M": "101111111101101", "N": "110101101101101",
    "O": "111101101101111", "R": "110101110101101", "T": "111010010010010", "V": "101101101101010",
    "Z": "111001010100111", "U": "101101101101111",
}


def fail(message):
    sys.exit(f"congestion_picture: {message}")


if len(sys.argv) not in (3, 4):
    fail("usage: congestion_picture.py DEF PNG [BIN_UM]")
definition, picture = sys.argv[1], sys.argv[2]
try:
    bin_um = float(sys.argv[3]) if len(sys.argv) == 4 else 5.0
except ValueError:
    fail(f"bin size {sys.argv[3]} is not a number")
if bin_um <= 0:
    fail("bin size must be positive")

# TECHNOLOGY AND MACRO LEF
directions = {}
via_names = set()
technology_lef = os.environ.get("TECH_LEF") or os.path.join(PLATFORM_LEF, "asap7_tech_1x_201209.lef")
try:
    with open(technology_lef) as handle:
        for line in handle:
            tokens = line.split()
            if tokens[:1] == ["LAYER"]:
                layer = tokens[1]
            elif tokens[:1] == ["DIRECTION"]:
                directions[layer] = tokens[1]
            elif tokens[:1] == ["VIA"]:
                via_names.add(tokens[1])
except OSError as error:
    fail(f"cannot read the technology LEF: {error}")
missing = [layer for layer in ROUTING_LAYERS if layer not in directions]
if missing:
    fail(f"no direction for {' '.join(missing)} in {technology_lef}")
panels = {
    "horizontal": [layer for layer in ROUTING_LAYERS if directions[layer] == "HORIZONTAL"],
    "vertical": [layer for layer in ROUTING_LAYERS if directions[layer] == "VERTICAL"],
}

block_sizes = {}
macro_lef = os.environ.get("MACRO_LEF") or os.path.join(PLATFORM_LEF, "fakeram_256x128.lef")
try:
    with open(macro_lef) as handle:
        for line in handle:
            tokens = line.split()
            if tokens[:1] == ["MACRO"]:
                macro = tokens[1]
            elif tokens[:1] == ["SIZE"]:
                dimensions = (float(tokens[1]), float(tokens[3]))
            elif tokens[:2] == ["CLASS", "BLOCK"]:
                block_sizes[macro] = dimensions
except OSError as error:
    fail(f"cannot read the macro LEF: {error}")


# NETS
# Every wire of a routing layer is counted in the panel of the layer's
# preferred direction, jogs included, because a jog takes the tracks it
# crosses.
def tokens_of(numbered):
    for number, line in numbered:
        for token in line.split():
            yield token, number, line


def parse_nets(tokens, add_wire):
    def unparsed(number, line):
        fail(f"unparsed line {number} in NETS: {line.strip()}")

    def take():
        return next(tokens)

    def group(count, number, line):
        values = [take()[0] for _ in range(count + 2)]
        if values[0] != "(" or values[-1] != ")":
            unparsed(number, line)
        return values[1:-1]

    def point(previous, values, number, line):
        if previous is None and "*" in values[:2]:
            unparsed(number, line)
        try:
            return tuple(previous[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
        except ValueError:
            unparsed(number, line)

    def route():
        while True:
            layer, number, line = take()
            if layer not in directions:
                unparsed(number, line)
            previous = None
            token, number, line = take()
            while token not in ("NEW", "+", ";"):
                if token == "(":
                    values = [take()[0] for _ in range(3)]
                    if values[2] != ")":
                        values.append(take()[0])
                    if values[-1] != ")":
                        unparsed(number, line)
                    start, previous = previous, point(previous, values, number, line)
                    if start is not None:
                        add_wire(layer, start, previous, number, line)
                elif token == "VIRTUAL":
                    previous = point(previous, group(2, number, line), number, line)
                elif token == "RECT":
                    group(4, number, line)
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    take()
                elif token != "TAPER" and token not in via_names:
                    unparsed(number, line)
                token, number, line = take()
            if token != "NEW":
                return token, number, line

    for token, number, line in tokens:
        if token == "END":
            return
        if token != "-":
            unparsed(number, line)
        take()
        token, number, line = take()
        while token != ";":
            if token == "(":
                while token != ")":
                    token, number, line = take()
                token, number, line = take()
            elif token == "+":
                keyword, number, line = take()
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    token, number, line = route()
                    continue
                if keyword in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "SHIELDNET"):
                    take()
                elif keyword == "PROPERTY":
                    take()
                    take()
                elif keyword != "FIXEDBUMP":
                    unparsed(number, line)
                token, number, line = take()
            else:
                unparsed(number, line)


# DEF
units = die = None
tracks = {}
macros = []
wire_length = None
routed = 0
panel_of = {layer: name for name, layers in panels.items() for layer in layers}


def add_wire(layer, start, end, number, line):
    global routed
    if layer not in panel_of or start == end:
        return
    if start[0] != end[0] and start[1] != end[1]:
        fail(f"diagonal wire on line {number}: {line.strip()}")
    routed += abs(end[0] - start[0]) + abs(end[1] - start[1])
    spread(wire_length[panel_of[layer]], start, end)


def spread(grid, start, end):
    axis = 0 if start[1] == end[1] else 1
    low, high = sorted((start[axis] - die[axis], end[axis] - die[axis]))
    across = int((start[1 - axis] - die[1 - axis]) // size)
    count = (columns, rows)[axis]
    for index in range(clamp(int(low // size), count), clamp(int(high // size), count) + 1):
        overlap = min(high, (index + 1) * size) - max(low, index * size)
        if overlap <= 0:
            continue
        if axis == 0:
            grid[clamp(across, rows)][index] += overlap
        else:
            grid[index][clamp(across, columns)] += overlap


def clamp(index, count):
    return max(0, min(index, count - 1))


# SECTIONS
try:
    handle = open(definition)
except OSError as error:
    fail(f"cannot read {definition}: {error}")
numbered = enumerate(handle, 1)
for number, line in numbered:
    tokens = line.split()
    if not tokens:
        continue
    if tokens[0] == "UNITS":
        units = int(tokens[3])
    elif tokens[0] == "DIEAREA":
        values = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
        die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
    elif tokens[0] == "TRACKS":
        axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
        for layer in tokens[tokens.index("LAYER") + 1:]:
            if layer in (";", "MASK"):
                break
            tracks.setdefault((layer, axis), set()).update(start + step * index for index in range(count))
    elif tokens[0] == "VIAS":
        for number, line in numbered:
            if line.split()[:2] == ["END", "VIAS"]:
                break
            if line.split()[:1] == ["-"]:
                via_names.add(line.split()[1])
    elif tokens[0] == "COMPONENTS":
        for number, line in numbered:
            if line.split()[:2] == ["END", "COMPONENTS"]:
                break
            match = re.search(r"^\s*-\s+\S+\s+(\S+).*\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and match.group(1) in block_sizes:
                width, height = block_sizes[match.group(1)]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(2)), int(match.group(3))
                macros.append((x, y, x + round(width * units), y + round(height * units)))
    elif tokens[0] == "SPECIALNETS":
        for number, line in numbered:
            if line.split()[:2] == ["END", "SPECIALNETS"]:
                break
    elif tokens[0] == "NETS":
        if units is None or die is None:
            fail("NETS comes before UNITS or DIEAREA")
        size = bin_um * units
        columns = int(-(-(die[2] - die[0]) // size))
        rows = int(-(-(die[3] - die[1]) // size))
        wire_length = {name: [[0.0] * columns for _ in range(rows)] for name in panels}
        try:
            parse_nets(tokens_of(numbered), add_wire)
        except StopIteration:
            fail("NETS section ends without END NETS")
handle.close()
if units is None or die is None:
    fail(f"no UNITS or DIEAREA in {definition}")
if wire_length is None:
    fail(f"no NETS section in {definition}")
if routed == 0:
    fail(f"no routed wires on {' '.join(ROUTING_LAYERS)} in the NETS of {definition} (placed-only DEF?)")

# TRACK CAPACITY
capacity = {}
for name, layers in panels.items():
    grid = [[0.0] * columns for _ in range(rows)]
    for layer in layers:
        axis = "Y" if name == "horizontal" else "X"
        if (layer, axis) not in tracks:
            fail(f"no TRACKS {axis} for {layer}")
        for coordinate in tracks[(layer, axis)]:
            if name == "horizontal" and die[1] <= coordinate < die[3]:
                row = int((coordinate - die[1]) // size)
                for column in range(columns):
                    grid[row][column] += min(size, die[2] - die[0] - column * size)
            elif name == "vertical" and die[0] <= coordinate < die[2]:
                column = int((coordinate - die[0]) // size)
                for row in range(rows):
                    grid[row][column] += min(size, die[3] - die[1] - row * size)
    capacity[name] = grid

usage = {
    name: [[wire_length[name][row][column] / capacity[name][row][column] if capacity[name][row][column] else None
            for column in range(columns)] for row in range(rows)]
    for name in panels
}

# SUMMARY
print(f"congestion: {definition}, {bin_um:g} um bins, {columns} x {rows}, "
      f"{routed / units / 1e3:.1f} mm routed on {' '.join(ROUTING_LAYERS)}")
for name, layers in panels.items():
    values = [(value, row, column) for row, cells in enumerate(usage[name])
              for column, value in enumerate(cells) if value is not None]
    peak, row, column = max(values)
    x = (die[0] + column * size) / units
    y = (die[1] + row * size) / units
    above_80 = 100 * sum(value > 0.8 for value, _, _ in values) / len(values)
    above_100 = 100 * sum(value > 1.0 for value, _, _ in values) / len(values)
    mean = 100 * sum(value for value, _, _ in values) / len(values)
    print(f"{name} ({' '.join(layers)}): peak {100 * peak:.1f}% at x {x:g}-{x + bin_um:g} um, "
          f"y {y:g}-{y + bin_um:g} um, mean {mean:.1f}%, "
          f"bins above 80% {above_80:.1f}%, above 100% {above_100:.1f}%")


# PICTURE
def color(value):
    if value is None:
        return (220, 220, 220)
    if value <= 0.5:
        return (255, 255, round(255 * (1 - value / 0.5)))
    if value <= 1.0:
        return (255, round(255 * (1 - (value - 0.5) / 0.5)), 0)
    return (round(255 - 127 * min(1.0, (value - 1.0) / 0.5)), 0, 0)


scale = max(1, min(1200 // columns, 400 // rows))
margin, letter = 10, 2
label_height = 5 * letter + 6
width = columns * scale + 2 * margin
height = margin + 2 * (label_height + rows * scale + margin) + label_height + 16 + margin
pixels = bytearray(b"\xff" * width * height * 3)


def fill(left, top, right, bottom, rgb):
    left, right = max(0, left), min(width, right)
    for y in range(max(0, top), min(height, bottom)):
        if right > left:
            pixels[3 * (y * width + left):3 * (y * width + right)] = bytes(rgb) * (right - left)


def write_text(left, top, text):
    for character in text.upper():
        glyph = FONT.get(character, FONT[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                x, y = left + (index % 3) * letter, top + (index // 3) * letter
                fill(x, y, x + letter, y + letter, (0, 0, 0))
        left += 4 * letter


def outline(top, box, rgb):
    left = margin + round((box[0] - die[0]) / size * scale)
    right = margin + round((box[2] - die[0]) / size * scale)
    upper = top + round((rows * size - box[3] + die[1]) / size * scale)
    lower = top + round((rows * size - box[1] + die[1]) / size * scale)
    for edge in ((left, upper, right, upper + 1), (left, lower - 1, right, lower),
                 (left, upper, left + 1, lower), (right - 1, upper, right, lower)):
        fill(*edge, rgb)


top = margin
for name, layers in panels.items():
    write_text(margin, top, f"{name} {' '.join(layers)}")
    top += label_height
    die_top = top + round((rows * size - die[3] + die[1]) / size * scale)
    die_right = margin + round((die[2] - die[0]) / size * scale)
    for row in range(rows):
        for column in range(columns):
            y = top + (rows - 1 - row) * scale
            fill(margin + column * scale, max(y, die_top), min(margin + (column + 1) * scale, die_right), y + scale,
                 color(usage[name][row][column]))
    for box, rgb in [(die, (150, 150, 150))] + [(macro, (0, 0, 0)) for macro in macros]:
        outline(top, box, rgb)
    top += rows * scale + margin

# COLOR SCALE
bar_width = min(300, width - 2 * margin - 12 * letter)
for x in range(bar_width):
    fill(margin + x, top, margin + x + 1, top + 12, color(1.5 * x / (bar_width - 1)))
for percent in (0, 50, 100, 150):
    write_text(margin + round(bar_width * percent / 150) - (6 * letter if percent else 0), top + 16, f"{percent}%")


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


rows_data = b"".join(b"\x00" + bytes(pixels[3 * y * width:3 * (y + 1) * width]) for y in range(height))
try:
    with open(picture, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows_data, 9)) + chunk(b"IEND", b""))
except OSError as error:
    fail(f"cannot write {picture}: {error}")
