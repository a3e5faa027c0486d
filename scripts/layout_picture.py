import struct
import sys
import zlib

dump, picture = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# read the placement dump
shapes = []
for line in open(dump):
    fields = line.split()
    shapes.append((fields[0], [float(value) for value in fields[1:5]]))
die = next(box for kind, box in shapes if kind == "die")
span = max(die[2] - die[0], die[3] - die[1])

def pixel(x, y):
    return int((x - die[0]) / span * (size - 1)), int((die[3] - y) / span * (size - 1))

# standard-cell area per bin of 5 by 5 pixels, shown as grey density
step = 5
bins = size // step + 1
density = [[0.0] * bins for _ in range(bins)]
bin_area = (span * step / size) ** 2
for kind, box in shapes:
    if kind != "cell":
        continue
    column, row = pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if 0 <= column < size and 0 <= row < size:
        density[row // step][column // step] += (box[2] - box[0]) * (box[3] - box[1]) / bin_area

image = [[(255, 255, 255)] * size for _ in range(size)]
for row in range(size):
    for column in range(size):
        level = min(1.0, density[row // step][column // step])
        if level > 0:
            shade = int(235 - 175 * level)
            image[row][column] = (shade, shade, shade)

# macros and pads filled, pins marked
colours = {"macro": (70, 110, 190), "pad": (150, 120, 60), "pin": (210, 40, 40)}
for kind, box in shapes:
    if kind not in colours:
        continue
    left, top = pixel(box[0], box[3])
    right, bottom = pixel(box[2], box[1])
    if kind == "pin":
        left, top, right, bottom = left - 2, top - 2, right + 2, bottom + 2
    for row in range(max(0, top), min(size, bottom + 1)):
        for column in range(max(0, left), min(size, right + 1)):
            edge = row in (top, bottom) or column in (left, right)
            image[row][column] = (20, 40, 90) if (edge and kind == "macro") else colours[kind]

# clock wires: the tree below the taps thin in green, the trunk in orange, three pixels wide
def draw_line(box, colour, width):
    x0, y0 = pixel(box[0], box[1])
    x1, y1 = pixel(box[2], box[3])
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for index in range(steps + 1):
        x = x0 + (x1 - x0) * index // steps
        y = y0 + (y1 - y0) * index // steps
        for dy in range(-(width // 2), width // 2 + 1):
            for dx in range(-(width // 2), width // 2 + 1):
                if 0 <= y + dy < size and 0 <= x + dx < size:
                    image[y + dy][x + dx] = colour

for kind, colour, width in (("clock", (40, 150, 60), 1), ("trunk", (235, 130, 20), 3)):
    for shape_kind, box in shapes:
        if shape_kind == kind:
            draw_line(box, colour, width)

# die outline
for index in range(size):
    for row, column in ((0, index), (size - 1, index), (index, 0), (index, size - 1)):
        image[row][column] = (0, 0, 0)

def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)

raw = b"".join(b"\x00" + bytes(value for colour in line for value in colour) for line in image)
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", size, size, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
