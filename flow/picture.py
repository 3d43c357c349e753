# Placement picture

import os
import struct
import zlib

import numpy as np
import odb

COLOURS = {
    "macro": (150, 150, 150),
    "blockage": (255, 235, 200),
    "tap": (215, 215, 215),
    "flop": (40, 90, 200),
    "search": (240, 140, 0),
    "buffer": (210, 40, 40),
    "logic": (60, 160, 60),
    "pin": (0, 0, 0),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\0" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    if "__sdf" in name or "__df" in name:
        return "search" if inst.getName().startswith("u_mcd") else "flop"
    if "__buf" in name or "__clkbuf" in name:
        return "buffer"
    return "logic"


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["PICTURE_ODB"])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = float(os.environ.get("PICTURE_WIDTH", "1600")) / die.dx()
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def fill(box, colour, outline=False):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = height - max(1, int((box.yMax() - die.yMin()) * scale))
        y1 = height - int((box.yMin() - die.yMin()) * scale)
        if outline:
            image[y0:y1, x0] = colour
            image[y0:y1, x1 - 1] = colour
            image[y0, x0:x1] = colour
            image[y1 - 1, x0:x1] = colour
        else:
            image[y0:y1, x0:x1] = colour

    # Draw blockages, then cells by kind, then macros and pins on top
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), COLOURS["blockage"])
    order = ["tap", "logic", "buffer", "flop", "search"]
    insts = {name: [] for name in order + ["macro"]}
    for inst in block.getInsts():
        insts[kind(inst)].append(inst)
    for name in order:
        for inst in insts[name]:
            fill(inst.getBBox(), COLOURS[name])
    for inst in insts["macro"]:
        fill(inst.getBBox(), COLOURS["macro"])
        fill(inst.getBBox(), (0, 0, 0), outline=True)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            grown = odb.Rect(box.xMin() - 4000, box.yMin() - 4000, box.xMax() + 4000, box.yMax() + 4000)
            fill(grown, COLOURS["pin"])

    write_png(os.environ["PICTURE_OUT"], image)
    counts = ", ".join(f"{len(insts[name])} {name}" for name in order + ["macro"])
    print(f"Picture: {os.environ['PICTURE_OUT']} ({width} x {height}): {counts}")


main()
