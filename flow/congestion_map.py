#!/usr/bin/env python3
import os
import re
import struct
import sys
import zlib

PIXEL_UM = 0.5
BIN_UM = 2.0


def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
    return sizes, blocks


def read_def(path, sizes):
    units, die, cells = 1000.0, None, []
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            die = (max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            found = re.match(r"\s*-\s+\S+\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if found and found.group(1) in sizes:
                width, height = sizes[found.group(1)]
                if found.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((found.group(1), float(found.group(2)) / units, float(found.group(3)) / units, width, height))
    return die, cells


def overflow_boxes(path):
    boxes = []
    if not os.path.exists(path):
        return boxes
    for line in open(path):
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if found:
            boxes.append(tuple(float(v) for v in found.groups()))
    return boxes


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, report_path, png_path, *lefs = sys.argv[1:]
    sizes, blocks = lef_sizes(lefs)
    (die_width, die_height), cells = read_def(def_path, sizes)
    columns, lines = int(die_width / PIXEL_UM) + 1, int(die_height / PIXEL_UM) + 1

    # cell area in bins of a few gcells, as a share of the bin
    bin_columns, bin_lines = int(die_width / BIN_UM) + 1, int(die_height / BIN_UM) + 1
    density = [[0.0] * bin_columns for _ in range(bin_lines)]
    macro = [[False] * columns for _ in range(lines)]
    for master, x, y, width, height in cells:
        if master in blocks:
            for line in range(int(y / PIXEL_UM), min(lines, int((y + height) / PIXEL_UM))):
                for column in range(int(x / PIXEL_UM), min(columns, int((x + width) / PIXEL_UM))):
                    macro[line][column] = True
            continue
        for line in range(int(y / BIN_UM), min(bin_lines, int((y + height) / BIN_UM) + 1)):
            low_y, high_y = max(y, line * BIN_UM), min(y + height, (line + 1) * BIN_UM)
            if high_y <= low_y:
                continue
            for column in range(int(x / BIN_UM), min(bin_columns, int((x + width) / BIN_UM) + 1)):
                low_x, high_x = max(x, column * BIN_UM), min(x + width, (column + 1) * BIN_UM)
                if high_x > low_x:
                    density[line][column] += (high_x - low_x) * (high_y - low_y) / BIN_UM ** 2

    # overflow gcells in red over grey density, macros in blue
    red = [[False] * columns for _ in range(lines)]
    for x0, y0, x1, y1 in overflow_boxes(report_path):
        for line in range(max(0, int(y0 / PIXEL_UM) - 1), min(lines, int(y1 / PIXEL_UM) + 2)):
            for column in range(max(0, int(x0 / PIXEL_UM) - 1), min(columns, int(x1 / PIXEL_UM) + 2)):
                red[line][column] = True
    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            if red[line][column]:
                row += (255, 40, 40)
            elif macro[line][column]:
                row += (60, 90, 200)
            else:
                share = density[int(line * PIXEL_UM / BIN_UM)][int(column * PIXEL_UM / BIN_UM)]
                level = int(255 * min(1.0, share))
                row += (level, level, level)
        rows.append(row)
    write_png(png_path, columns, lines, rows)
    print(f"{png_path}: {len(cells)} cells, {len(overflow_boxes(report_path))} overflow gcells, grey is cell area per {BIN_UM:g} um bin")


if __name__ == "__main__":
    main()
