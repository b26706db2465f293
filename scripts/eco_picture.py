#!/usr/bin/env python3
import argparse
import re
import struct
import zlib


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, die, cells = 1000, None, []
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in box.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(
        description="Picture of a placed DEF with the cells of an ECO marked: other cells grey, SRAMs "
                    "dark, the ECO's cells red with a ring round each.")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes")
    parser.add_argument("--pattern", required=True, help="regular expression of the ECO's cell names")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels a micron")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_path)
    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0)), min(width, int(x1) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    pattern = re.compile(args.pattern)
    marked = []
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        box = ((x - die[0]) * scale, (y - die[1]) * scale, (x - die[0] + w) * scale, (y - die[1] + h) * scale)
        if pattern.search(name):
            marked.append(box)
        elif master.startswith("fakeram"):
            fill(*box, (90, 90, 110))
        else:
            fill(box[0], box[1], box[2] - 1, box[3] - 1, (200, 200, 200))
    for x0, y0, x1, y1 in marked:
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        for radius in (9, 8):
            fill(cx - radius, cy - radius, cx + radius, cy - radius + 1, (220, 30, 30))
            fill(cx - radius, cy + radius - 1, cx + radius, cy + radius, (220, 30, 30))
            fill(cx - radius, cy - radius, cx - radius + 1, cy + radius, (220, 30, 30))
            fill(cx + radius - 1, cy - radius, cx + radius, cy + radius, (220, 30, 30))
        fill(x0, y0, x1, y1, (220, 30, 30))
    write_png(args.out, width, height, pixels)
    print(f"ECO picture: {len(marked)} cells marked of {len(cells)}, {width} x {height} pixels, {args.out}")


if __name__ == "__main__":
    main()
