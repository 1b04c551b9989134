#!/usr/bin/env python3
# Spare group marks on a layout picture

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

COLOUR = (255, 255, 255, 255)
USED_COLOUR = (255, 64, 64, 255)


def log(message):
    print(f"picture marks: {message}", flush=True)


def read_png(path):
    """Width, height and rows of RGBA bytes of an 8-bit RGB or RGBA PNG."""
    data = Path(path).read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path} is not a PNG")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise ValueError(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[index] = (line[index] + near[2]) & 255
        previous = line
        if channels == 3:
            line = bytearray(b"".join(bytes(line[i:i + 3]) + b"\xff" for i in range(0, stride, 3)))
        rows.append(line)
    return width, height, rows


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def read_groups(path, widths):
    """Die box and the outline of each spare group in microns, from a DEF and cell widths."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    groups = {}
    for match in re.finditer(r"^\s*-\s+spare_([A-Za-z0-9]+)_\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                             text, re.M):
        group, master = match.group(1), match.group(2)
        if master not in widths:
            raise ValueError(f"no LEF size for {master}")
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        width, height = widths[master]
        box = groups.get(group, [x, y, x + width, y + height])
        groups[group] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    return die, groups


def read_cells(path, widths, names):
    """Outline of each named component in microns, from a DEF and cell widths."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    boxes = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)", text, re.M):
        if match.group(1) in names:
            x, y = float(match.group(3)) / units, float(match.group(4)) / units
            width, height = widths[match.group(2)]
            boxes[match.group(1)] = [x, y, x + width, y + height]
    missing = sorted(set(names) - set(boxes))
    if missing:
        raise ValueError(f"used cells not placed in {path}: {', '.join(missing)}")
    return boxes


def read_used(path):
    """Cell names of a used spare list, the first column after its header."""
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t")[0] != "cell":
        raise ValueError(f"{path} has no header line")
    return [line.split("\t")[0] for line in lines[1:]]


def outline(rows, width, height, box, die, scale_x, scale_y, margin, colour):
    left = int((box[0] - margin - die[0]) * scale_x)
    right = int((box[2] + margin - die[0]) * scale_x)
    top = int((die[3] - box[3] - margin) * scale_y)
    bottom = int((die[3] - box[1] + margin) * scale_y)
    for row in range(max(top, 0), min(bottom, height - 1) + 1):
        for column in range(max(left, 0), min(right, width - 1) + 1):
            if min(row - top, bottom - row, column - left, right - column) < 3:
                rows[row][4 * column:4 * column + 4] = bytes(colour)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(path).read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Outline the spare groups of a DEF on its picture")
    parser.add_argument("png", type=Path, help="picture of the whole die, written with the die as its area")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=4.0, help="um added round each group")
    parser.add_argument("--used", type=Path, help="list of used spare cells, each marked in red")
    arguments = parser.parse_args()

    try:
        width, height, rows = read_png(arguments.png)
        sizes = read_sizes(arguments.lef)
        die, groups = read_groups(arguments.def_file, sizes)
        used = read_cells(arguments.def_file, sizes, read_used(arguments.used)) if arguments.used else {}
    except (OSError, ValueError, AttributeError, KeyError) as error:
        log(f"FAIL, {error}")
        return 1
    if not groups:
        log(f"FAIL, {arguments.def_file} holds no spare group")
        return 1

    # Map microns to pixels, y downwards, and draw a three-pixel outline round each group
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    for box in groups.values():
        outline(rows, width, height, box, die, scale_x, scale_y, arguments.margin, COLOUR)
    for box in used.values():
        outline(rows, width, height, box, die, scale_x, scale_y, arguments.margin / 2, USED_COLOUR)
    write_png(arguments.png, width, height, rows)
    log(f"{len(groups)} spare groups outlined on {arguments.png}"
        + (f", {len(used)} used spare cells marked" if arguments.used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
