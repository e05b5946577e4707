# Draws the placed or routed tsc as a small PNG, cells coloured by unit.
# Run: openroad -python -exit scripts/layout_picture.py DATABASE PNG
import struct
import sys
import zlib

import odb

WIDTH = 960

# unit colours by the first level of the instance path
COLOURS = {
    "u_correction": (70, 110, 190),
    "u_fft": (200, 120, 40),
    "u_capture": (220, 170, 60),
    "u_averager": (60, 160, 90),
    "u_spur_search": (150, 200, 80),
    "u_skew_estimator": (110, 170, 160),
    "u_loop_filter": (170, 90, 170),
    "u_regs": (190, 70, 70),
    "u_ahb_slave": (190, 70, 70),
    "u_cdc": (190, 70, 70),
}
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
KEEPOUT = (235, 215, 215)
BACKGROUND = (255, 255, 255)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (WIDTH * height))


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        start = (y * WIDTH + max(0, x0)) * 3
        count = min(WIDTH, x1) - max(0, x0)
        pixels[start:start + count * 3] = bytes(colour) * count


# placement blockages mark the keep-out
for blockage in block.getBlockages():
    fill(blockage.getBBox(), KEEPOUT)

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), MACRO)
        continue
    if master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST") or master.isFiller():
        continue
    unit = inst.getName().split("/")[0].split(".")[0]
    fill(inst.getBBox(), COLOURS.get(unit, OTHER))

write_png(sys.argv[2], pixels, WIDTH, height)
print(f"layout_picture: wrote {sys.argv[2]}, {WIDTH} x {height} pixels")
