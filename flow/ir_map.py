#!/usr/bin/env python3
"""Heat map of one rail's static IR drop from sign-off's voltage CSV."""
import argparse
import math
import struct
import sys
import zlib

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
BACKGROUND = (205, 205, 205)
FRAME = (40, 40, 40)
# Blue to red, equal steps apart
RAMP = [(20, 30, 140), (0, 110, 230), (0, 190, 200), (90, 200, 70), (240, 210, 0), (240, 110, 0), (180, 0, 0)]
BAR_GAP = 16
BAR_WIDTH = 24
MARGIN = 8
MARK = 6


def fail(message):
    sys.exit(f"ir_map: {message}")


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    weight = position - index
    low, high = RAMP[index], RAMP[index + 1]
    return bytes(round(a + (b - a) * weight) for a, b in zip(low, high))


def read_points(path, rail, nominal):
    points = []
    worst = None
    try:
        with open(path, newline="") as table:
            if table.readline().rstrip("\r\n") != HEADER:
                fail(f"{path}: header is not '{HEADER}'")
            for number, line in enumerate(table, start=2):
                if not line.strip():
                    continue
                fields = line.rstrip("\r\n").split(",")
                try:
                    if len(fields) != 6:
                        raise ValueError
                    x, y, voltage = (float(field) for field in fields[3:])
                    if not all(math.isfinite(value) for value in (x, y, voltage)):
                        raise ValueError
                except ValueError:
                    fail(f"{path}:{number}: cannot parse '{line.strip()}'")
                if fields[1] != rail:
                    fail(f"{path}:{number}: terminal {fields[1]} is not on rail {rail}")
                drop = nominal - voltage if rail == "VDD" else voltage
                points.append((x, y, drop))
                if worst is None or drop > worst[0]:
                    worst = (drop, fields[0], x, y)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not points:
        fail(f"{path}: no points")
    return points, worst


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def write_png(path, width, height, rows):
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    raw = b"".join(b"\x00" + row for row in rows)
    data = b"\x89PNG\r\n\x1a\n" + png_chunk(b"IHDR", header)
    data += png_chunk(b"IDAT", zlib.compress(raw, 9)) + png_chunk(b"IEND", b"")
    try:
        with open(path, "wb") as picture:
            picture.write(data)
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop heat map of one rail")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rail", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--nominal", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bin", type=float, default=1.0,
                        help="bin size, um, no finer than the 0.54 um pitch of one rail's pins")
    parser.add_argument("--width", type=int, default=600, help="map width, pixels")
    arguments = parser.parse_args()
    if arguments.bin <= 0 or arguments.width < 10 or arguments.nominal <= 0:
        fail("bin, width and nominal must be positive (width at least 10)")

    points, (worst, worst_name, worst_x, worst_y) = read_points(arguments.csv, arguments.rail, arguments.nominal)

    # Worst drop per bin
    x_low = min(x for x, _, _ in points)
    y_low = min(y for _, y, _ in points)
    x_high = max(x for x, _, _ in points)
    y_high = max(y for _, y, _ in points)
    columns = int((x_high - x_low) / arguments.bin) + 1
    rows = int((y_high - y_low) / arguments.bin) + 1
    bins = {}
    for x, y, drop in points:
        key = (int((y - y_low) / arguments.bin), int((x - x_low) / arguments.bin))
        if drop > bins.get(key, -math.inf):
            bins[key] = drop
    scale = worst if worst > 0 else 1e-6

    # Map pixels, top row at the highest y
    map_width = arguments.width
    map_height = max(1, round(map_width * rows / columns))
    column_of = [min(columns - 1, pixel * columns // map_width) for pixel in range(map_width)]
    background = bytes(BACKGROUND)
    bin_rows = []
    for row in range(rows):
        colours = [colour(bins[(row, column)] / scale) if (row, column) in bins else background
                   for column in range(columns)]
        bin_rows.append(b"".join(colours[column] for column in column_of))

    # Colour bar, zero at the bottom
    width = MARGIN + map_width + BAR_GAP + BAR_WIDTH + MARGIN
    height = MARGIN + map_height + MARGIN
    blank = background * width
    lines = [blank] * MARGIN
    for pixel in range(map_height):
        row = rows - 1 - min(rows - 1, pixel * rows // map_height)
        fraction = 1.0 - pixel / max(1, map_height - 1)
        edge = pixel in (0, map_height - 1)
        bar = bytes(FRAME) * BAR_WIDTH if edge else bytes(FRAME) + colour(fraction) * (BAR_WIDTH - 2) + bytes(FRAME)
        lines.append(background * MARGIN + bin_rows[row] + background * BAR_GAP + bar + background * MARGIN)
    lines += [blank] * MARGIN

    # Worst point framed
    # The worst drop is often one lone pin (a macro or a hard block), a pixel
    # or two wide, so a square is drawn around it to find it.
    lines = [bytearray(line) for line in lines]
    worst_column = int((worst_x - x_low) / arguments.bin)
    worst_row = rows - 1 - int((worst_y - y_low) / arguments.bin)
    centre_x = MARGIN + int((worst_column + 0.5) * map_width / columns)
    centre_y = MARGIN + int((worst_row + 0.5) * map_height / rows)
    for offset in range(-MARK, MARK + 1):
        for x, y in ((centre_x + offset, centre_y - MARK), (centre_x + offset, centre_y + MARK),
                     (centre_x - MARK, centre_y + offset), (centre_x + MARK, centre_y + offset)):
            if MARGIN <= x < MARGIN + map_width and MARGIN <= y < MARGIN + map_height:
                lines[y][3 * x:3 * x + 3] = bytes(FRAME)
    write_png(arguments.out, width, height, lines)

    print(f"ir_map {arguments.rail} worst {worst * 1000:.2f} mV ({100 * worst / arguments.nominal:.2f}% of "
          f"{arguments.nominal:g} V) at {worst_name} ({worst_x:.2f}, {worst_y:.2f}) um, bar 0 to {scale * 1000:.2f} mV, "
          f"{len(points)} points in {len(bins)} of {columns}x{rows} bins of {arguments.bin:g} um")


if __name__ == "__main__":
    main()
