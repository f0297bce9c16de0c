"""Congestion map of a routed DEF."""

import re
import struct
import sys
import zlib

import numpy

TILE_UM = 10.0
PITCH_UM = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_routes(path, die):
    """Yield layer, x1, y1, x2, y2 in microns for each routed segment of the signal nets."""
    units = 1000
    in_nets = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                die.extend([max(corners[0::2]) / units, max(corners[1::2]) / units])
            elif words[0] == "NETS":
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                return
            if not in_nets:
                continue
            for key in ("ROUTED", "NEW", "FIXED"):
                if key in words:
                    layer = words[words.index(key) + 1]
                    points = POINT.findall(line)
                    x0 = y0 = None
                    for x, y in points:
                        x = x0 if x == "*" else int(x)
                        y = y0 if y == "*" else int(y)
                        if x0 is not None and layer in PITCH_UM:
                            yield layer, x0 / units, y0 / units, x / units, y / units
                        x0, y0 = x, y


def usage_map(path):
    """Sum wire length per tile and layer against the tracks that the tile holds."""
    die = []
    segments = list(read_routes(path, die))
    if not segments or not die:
        sys.exit("congestion: FAIL no die area or routed segment found")
    width, height = die
    columns = int(width / TILE_UM) + 1
    rows = int(height / TILE_UM) + 1
    usage = {layer: numpy.zeros((rows, columns)) for layer in PITCH_UM}
    for layer, x1, y1, x2, y2 in segments:
        x1, x2 = sorted((x1, x2))
        y1, y2 = sorted((y1, y2))
        grid = usage[layer]
        if y1 == y2:
            row = int(y1 / TILE_UM)
            for column in range(int(x1 / TILE_UM), int(x2 / TILE_UM) + 1):
                left = max(x1, column * TILE_UM)
                right = min(x2, (column + 1) * TILE_UM)
                grid[row, column] += max(0.0, right - left)
        else:
            column = int(x1 / TILE_UM)
            for row in range(int(y1 / TILE_UM), int(y2 / TILE_UM) + 1):
                low = max(y1, row * TILE_UM)
                high = min(y2, (row + 1) * TILE_UM)
                grid[row, column] += max(0.0, high - low)
    ratio = numpy.zeros((rows, columns))
    for layer, grid in usage.items():
        capacity = TILE_UM / PITCH_UM[layer] * TILE_UM
        ratio = numpy.maximum(ratio, grid / capacity)
    return ratio, len(segments)


def write_png(path, ratio, scale):
    """Colour the ratio from blue (empty) through green and yellow to red (full)."""
    level = numpy.clip(ratio, 0.0, 1.0)
    red = numpy.clip(2.0 * level, 0.0, 1.0)
    green = numpy.clip(2.0 - 2.0 * level, 0.0, 1.0) * numpy.clip(4.0 * level, 0.0, 1.0)
    blue = numpy.clip(1.0 - 4.0 * level, 0.0, 1.0) * 0.6
    image = (numpy.stack([red, green, blue], axis=2) * 255).astype(numpy.uint8)
    image = image[::-1].repeat(scale, axis=0).repeat(scale, axis=1)
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1:3]
    print(f"congestion: reading {source}")
    ratio, count = usage_map(source)
    print(f"congestion: {count} segments in {ratio.shape[1]} x {ratio.shape[0]} tiles of {TILE_UM:g} um")
    full = numpy.count_nonzero(ratio >= 1.0)
    print(f"congestion: highest use {ratio.max():.2f} of a layer's tracks, {full} tiles full on some layer")
    write_png(target, ratio, 2)
    print(f"congestion: wrote {target}")


main()
