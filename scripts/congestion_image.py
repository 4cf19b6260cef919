#!/usr/bin/env python3
import struct
import sys
import zlib

LONG_SIDE = 800
COLORS = [(0.0, (20, 20, 60)), (0.5, (30, 140, 60)), (0.8, (230, 210, 40)), (1.0, (220, 40, 30))]
OVERFLOW = (255, 255, 255)
BLOCK_EDGE = (150, 150, 150)


def color(ratio):
    if ratio > 1.0:
        return OVERFLOW
    for (low, low_color), (high, high_color) in zip(COLORS, COLORS[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_color, high_color))
    return COLORS[-1][1]


def read(path):
    die, xs, ys, blocks, rows = None, [], [], [], []
    with open(path) as stream:
        for line in stream:
            kind, *values = line.split()
            numbers = [float(value) for value in values]
            if kind == "die":
                die = numbers
            elif kind == "x":
                xs = numbers
            elif kind == "y":
                ys = numbers
            elif kind == "block":
                blocks.append(numbers)
            elif kind == "row":
                rows.append(numbers)
            else:
                raise ValueError(f"{path}: unknown line '{kind}'")
    if die is None or not xs or len(rows) != len(ys):
        raise ValueError(f"{path}: incomplete map")
    return die, xs, ys, blocks, rows


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_image.py GCELLS PNG")
    die, xs, ys, blocks, rows = read(sys.argv[1])
    scale = LONG_SIDE / max(die)
    width, height = round(die[0] * scale), round(die[1] * scale)
    pixels = bytearray(width * height * 3)
    edges_x = xs + [die[0]]
    edges_y = ys + [die[1]]
    for j, row in enumerate(rows):
        top = height - round(edges_y[j + 1] * scale)
        bottom = height - round(edges_y[j] * scale)
        for i, ratio in enumerate(row):
            rgb = bytes(color(ratio))
            left, right = round(edges_x[i] * scale), round(edges_x[i + 1] * scale)
            for y in range(max(0, top), min(height, bottom)):
                start = (y * width + left) * 3
                pixels[start:start + (right - left) * 3] = rgb * (right - left)
    for x0, y0, x1, y1 in blocks:
        left, right = round(x0 * scale), min(width - 1, round(x1 * scale))
        top, bottom = height - 1 - min(height - 1, round(y1 * scale)), height - 1 - round(y0 * scale)
        for x in range(left, right + 1):
            for y in (top, bottom):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(BLOCK_EDGE)
        for y in range(top, bottom + 1):
            for x in (left, right):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(BLOCK_EDGE)
    write_png(sys.argv[2], width, height, pixels)


if __name__ == "__main__":
    main()
