#!/usr/bin/env python3
"""Shrink a layout picture by an integer factor (box average) and write it as 8-bit RGB, so that
the committed pictures stay small. Reads 8-bit RGB or RGBA PNG files without interlace."""
import argparse
import struct
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    pos, idat, header = 8, b"", None
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        body = data[pos + 8:pos + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        pos += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(idat)
    stride = width * channels
    rows, previous, pos = [], bytearray(stride), 0
    for _ in range(height):
        kind = raw[pos]
        line = bytearray(raw[pos + 1:pos + 1 + stride])
        pos += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                p = left + up - corner
                pa, pb, pc = abs(p - left), abs(p - up), abs(p - corner)
                pred = left if pa <= pb and pa <= pc else (up if pb <= pc else corner)
                line[i] = (line[i] + pred) & 255
            elif kind != 0:
                raise SystemExit(f"{path}: unknown row filter {kind}")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--factor", type=int, required=True, help="shrink factor, 1 or more")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    if args.factor < 1:
        raise SystemExit("the factor must be 1 or more")
    width, height, channels, rows = read_png(args.input)
    f = args.factor
    out_w, out_h = width // f, height // f
    out_rows = []
    for oy in range(out_h):
        line = bytearray(out_w * 3)
        for ox in range(out_w):
            for c in range(3):
                total = 0
                for y in range(oy * f, oy * f + f):
                    row = rows[y]
                    for x in range(ox * f, ox * f + f):
                        total += row[x * channels + c]
                line[ox * 3 + c] = total // (f * f)
        out_rows.append(line)
    write_png(args.output, out_w, out_h, out_rows)
    print(f"{args.input}: {width} x {height} to {out_w} x {out_h}, {args.output}")


if __name__ == "__main__":
    main()
