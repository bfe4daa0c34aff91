# Congestion picture

import struct
import sys
import zlib

import numpy

overflow_file, outlines_file, image_file = sys.argv[1:4]
scale = 0.5

# Sum the overflow of each GCell over both directions
overflow = {}
with open(overflow_file) as overflow_lines:
    for line in overflow_lines:
        x0, y0, x1, y1, value = (float(field) for field in line.split(","))
        overflow[(x0, y0, x1, y1)] = overflow.get((x0, y0, x1, y1), 0) + value
with open(outlines_file) as outlines:
    boxes = [[float(value) for value in line.split()[2:]] for line in outlines]
width = int(max(box[2] for box in boxes) * scale) + 1
height = int(max(box[3] for box in boxes) * scale) + 1


# Map one track of overflow to yellow, four to red and eight or more to magenta
def colour(value):
    stops = [(1, (230, 220, 40)), (4, (220, 30, 30)), (8, (230, 40, 230))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            weight = (value - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Fill each overflowing GCell on a dark ground, with north at the top of the picture
pixels = numpy.full((height, width, 3), (20, 20, 70), dtype=numpy.uint8)
for (x0, y0, x1, y1), value in overflow.items():
    left, right = int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + 1)
    top, bottom = height - int(y1 * scale), height - int(y0 * scale)
    pixels[max(top, 0):bottom, left:right] = colour(value)


# Outline the macros in white and the measured regions in grey
def outline(x0, y0, x1, y1, shade):
    left, right = int(x0 * scale), min(int(x1 * scale), width - 1)
    top, bottom = max(height - int(y1 * scale), 0), min(height - int(y0 * scale), height - 1)
    pixels[top, left:right + 1] = shade
    pixels[bottom, left:right + 1] = shade
    pixels[top:bottom + 1, left] = shade
    pixels[top:bottom + 1, right] = shade


with open(outlines_file) as outlines:
    for line in outlines:
        kind, _, *box = line.split()
        shade = (255, 255, 255) if kind == "macro" else (150, 150, 150)
        outline(*[float(value) for value in box], shade)

# Write an 8-bit RGB PNG
rows = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    image.write(chunk(b"IEND", b""))
print("Saved", image_file, f"{width} x {height} pixels")
