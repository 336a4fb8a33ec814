"""Draw a placed or routed database as a PNG, cells coloured by the module
that holds them and macros in grey, for the run records and the README.

Usage: openroad -python -no_init -no_splash scripts/layout_png.py DB PNG [WIDTH]
"""
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

PALETTE = [
    (66, 133, 244), (219, 68, 55), (244, 180, 0), (15, 157, 88), (171, 71, 188),
    (0, 172, 193), (255, 112, 67), (158, 157, 36), (92, 107, 192), (240, 98, 146),
    (121, 85, 72), (38, 166, 154),
]
MACRO = (120, 120, 120)
OTHER = (200, 200, 200)
BACKGROUND = (255, 255, 255)


def module_of(name):
    """First level of the hierarchical instance name, or '' for glue logic."""
    head = name.replace("\\", "").split(".")[0].split("/")[0]
    return head if "." in name.replace("\\", "") or "/" in name else ""


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, image = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, round(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    # modules ranked by cell count, so the largest get the first colours
    counts = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            counts[module_of(inst.getName())] = counts.get(module_of(inst.getName()), 0) + 1
    ranked = [name for name in sorted(counts, key=counts.get, reverse=True) if name]
    colours = {name: PALETTE[index % len(PALETTE)] for index, name in enumerate(ranked)}

    def fill(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
        for y in range(y0, y1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
        elif not master.isFiller() and not master.isEndCap():
            fill(inst.getBBox(), colours.get(module_of(inst.getName()), OTHER))

    write_png(image, width, height, pixels)
    legend = ", ".join(f"{name} {counts[name]}" for name in ranked[:len(PALETTE)])
    print(f"wrote {image} ({width} x {height}); modules by colour order: {legend}")


main()
