import argparse
import struct
import zlib

import odb

COLOURS = [
    ("u_datapath.u_decompose", (214, 96, 77)),
    ("u_datapath", (244, 165, 130)),
    ("u_stream", (67, 147, 195)),
    ("u_ring", (146, 197, 222)),
    ("u_ingress", (90, 174, 97)),
    ("u_control", (153, 112, 171)),
    ("", (120, 120, 120)),
]
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)
CLOCK_LEAF = (67, 147, 195)
CLOCK_TREE = (178, 24, 43)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a placed database as a small PNG.")
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--clocks", action="store_true",
                        help="draw the clock nets over the macros and core instead of the cells")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = arguments.width / die.dx()
    width = arguments.width
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        left = int((box.xMin() - die.xMin()) * scale)
        right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
        top = int((die.yMax() - box.yMax()) * scale)
        bottom = max(top + 1, int((die.yMax() - box.yMin()) * scale))
        for row in range(max(0, top), min(height, bottom)):
            start = (row * width + max(0, left)) * 3
            stop = (row * width + min(width, right)) * 3
            pixels[start:stop] = bytes(colour) * ((stop - start) // 3)

    def point(iterm):
        found, x, y = iterm.getAvgXY()
        return int((x - die.xMin()) * scale), int((die.yMax() - y) * scale)

    def line(start, end, colour):
        (x0, y0), (x1, y1) = start, end
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step // steps
            y = y0 + (y1 - y0) * step // steps
            if 0 <= x < width and 0 <= y < height:
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    fill(block.getCoreArea(), CORE)
    if arguments.clocks:
        # Leaf nets (loads all registers or macros) light, the rest of the tree dark, each drawn
        # from its driver to every load.
        for instance in block.getInsts():
            if instance.getMaster().isBlock():
                fill(instance.getBBox(), (190, 190, 190))
        for net in block.getNets():
            if net.getSigType() != "CLOCK":
                continue
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if not drivers or not loads:
                continue
            leaf = all(load.getInst().getMaster().isSequential() or load.getInst().getMaster().isBlock()
                       for load in loads)
            colour = CLOCK_LEAF if leaf else CLOCK_TREE
            for load in loads:
                line(point(drivers[0]), point(load), colour)
        write_png(arguments.picture, pixels, width, height)
        print(f"{arguments.picture}: {width} x {height} pixels, clock nets")
        return
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isFiller() or master.getType() == "CORE_WELLTAP":
            continue
        if master.isBlock():
            fill(instance.getBBox(), MACRO)
            continue
        name = instance.getName()
        colour = next(colour for prefix, colour in COLOURS if name.startswith(prefix))
        fill(instance.getBBox(), colour)

    write_png(arguments.picture, pixels, width, height)
    print(f"{arguments.picture}: {width} x {height} pixels")


if __name__ == "__main__":
    main()
