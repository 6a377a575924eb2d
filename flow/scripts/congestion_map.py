#!/usr/bin/env python3
import struct
import sys
import zlib

import numpy

USAGE = "usage: congestion_map.py SEGMENTS GRID PNG"

# demand over tracks, from green through yellow to red at 100% and over
COLOURS = [(0.0, (0, 60, 0)), (0.5, (40, 170, 40)), (0.8, (230, 210, 30)),
           (1.0, (220, 40, 30)), (1.3, (120, 0, 90))]


def read_grid(path):
    grid = {"layers": {}, "macros": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "layer":
                grid["layers"][words[1]] = (words[2], int(words[3]))
            elif words[0] == "macro":
                box = [int(value) for value in words[1:5]]
                grid["macros"].append((box, set(words[5:])))
            elif words[0] in ("gcell_x", "gcell_y", "die"):
                grid[words[0]] = [int(value) for value in words[1:]]
            elif words[0] == "dbu":
                grid["dbu"] = int(words[1])
    for key in ("dbu", "die", "gcell_x", "gcell_y"):
        if key not in grid:
            sys.exit(f"congestion_map: {path} gives no {key}")
    return grid


def read_segments(path):
    segments = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 6 and words[2] == words[5]:
                x1, y1, x2, y2 = int(words[0]), int(words[1]), int(words[3]), int(words[4])
                segments.append((words[2], x1, y1, x2, y2))
    if not segments:
        sys.exit(f"congestion_map: no wire segments in {path}")
    return segments


def colour(ratio):
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if ratio <= high:
            share = max(0.0, (ratio - low) / (high - low))
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    segments_path, grid_path, png_path = sys.argv[1:]
    grid = read_grid(grid_path)
    segments = read_segments(segments_path)
    xs = numpy.array(grid["gcell_x"] + [grid["die"][2]])
    ys = numpy.array(grid["gcell_y"] + [grid["die"][3]])
    columns, rows = len(xs) - 1, len(ys) - 1
    centres_x = (xs[:-1] + xs[1:]) // 2
    centres_y = (ys[:-1] + ys[1:]) // 2

    # wires that pass each gcell, layer by layer; a segment runs from the
    # centre of one gcell to the centre of another
    demand = {name: numpy.zeros((rows, columns)) for name in grid["layers"]}
    for layer, x1, y1, x2, y2 in segments:
        if layer not in demand:
            continue
        first_x, last_x = sorted(numpy.searchsorted(xs, [x1, x2], side="right") - 1)
        first_y, last_y = sorted(numpy.searchsorted(ys, [y1, y2], side="right") - 1)
        demand[layer][first_y:last_y + 1, first_x:last_x + 1] += 1

    # tracks across each gcell, none on a layer that a macro blocks over it
    worst = numpy.zeros((rows, columns))
    for name, (direction, pitch) in grid["layers"].items():
        if not demand[name].any():
            continue
        span = numpy.diff(ys) if direction == "HORIZONTAL" else numpy.diff(xs)
        tracks = (span / pitch)[:, None] if direction == "HORIZONTAL" else (span / pitch)[None, :]
        tracks = numpy.broadcast_to(tracks, (rows, columns)).copy()
        for (x_min, y_min, x_max, y_max), blocked in grid["macros"]:
            if name in blocked:
                inside_x = (centres_x > x_min) & (centres_x < x_max)
                inside_y = (centres_y > y_min) & (centres_y < y_max)
                tracks[numpy.ix_(inside_y, inside_x)] = 0
        ratio = numpy.where(tracks > 0, demand[name] / numpy.maximum(tracks, 1e-9), 0.0)
        worst = numpy.maximum(worst, ratio)

    # one pixel a gcell, north up, macro outlines in white
    pixels = numpy.zeros((rows, columns, 3))
    for row in range(rows):
        for column in range(columns):
            pixels[rows - 1 - row, column] = colour(worst[row, column])
    for (x_min, y_min, x_max, y_max), blocked in grid["macros"]:
        left, right = numpy.searchsorted(xs, [x_min, x_max - 1], side="right") - 1
        bottom, top = numpy.searchsorted(ys, [y_min, y_max - 1], side="right") - 1
        for row in (bottom, top):
            pixels[rows - 1 - row, left:right + 1] = 255
        pixels[rows - 1 - top:rows - bottom, left] = 255
        pixels[rows - 1 - top:rows - bottom, right] = 255
    write_png(png_path, pixels)

    crowded = numpy.count_nonzero(worst > 1.0)
    print(f"congestion map: {columns} x {rows} gcells, the fullest at {worst.max():.0%} of its tracks, "
          f"{crowded} gcells over 100%, {png_path}")


if __name__ == "__main__":
    main()
