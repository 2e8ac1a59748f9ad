# Placement picture of a DEF: standard cells, macros and hardened blocks as filled boxes on the die
import re
import struct
import sys
import zlib

import numpy

lef_paths, def_path, png_path = sys.argv[1:-2], sys.argv[-2], sys.argv[-1]

# master sizes and classes
sizes = {}
for path in lef_paths:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
            sizes[master] = [0.0, 0.0, "CORE"]
        elif master and words[:1] == ["CLASS"]:
            sizes[master][2] = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master][0] = float(words[1])
            sizes[master][1] = float(words[3])

text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

scale = 640.0 / max(die[2] - die[0], die[3] - die[1])
width = int((die[2] - die[0]) * scale) + 1
height = int((die[3] - die[1]) * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

colours = {"CORE": (150, 180, 225), "BLOCK": (200, 60, 50), "PAD": (90, 90, 90)}
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)")
for name, master, x, y, orient in pattern.findall(components):
    if master not in sizes:
        continue
    size_x, size_y, kind = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        size_x, size_y = size_y, size_x
    x0 = (float(x) / units - die[0]) * scale
    y0 = (float(y) / units - die[1]) * scale
    x1 = x0 + size_x * scale
    y1 = y0 + size_y * scale
    colour = colours.get(kind, colours["CORE"])
    if kind == "CORE" and master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    rows = slice(max(0, height - int(y1 + 0.5)), max(1, height - int(y0)))
    columns = slice(int(x0), max(int(x0) + 1, int(x1 + 0.5)))
    if kind == "BLOCK":
        image[rows, columns] = colour
        image[rows, columns.start:columns.start + 1] = (0, 0, 0)
        image[rows, columns.stop - 1:columns.stop] = (0, 0, 0)
        image[rows.start:rows.start + 1, columns] = (0, 0, 0)
        image[rows.stop - 1:rows.stop, columns] = (0, 0, 0)
    else:
        image[rows, columns] = numpy.minimum(image[rows, columns], colour)
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

# PNG writer
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
