"""Drop map of a supply net as a PNG."""

import argparse
import csv
import re
import struct
import sys
import zlib


def read_drops(path, level):
    drops = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"drop_map: unread line in {path}: {row}")
            drops.append((x, y, abs(voltage - level)))
    if not drops:
        sys.exit(f"drop_map: {path} holds no voltages")
    return drops


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_blocks(def_path, sizes):
    blocks = []
    units = 1000.0
    pattern = re.compile(r"-\s+\S+\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as stream:
        for line in stream:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = pattern.match(line.strip())
            if found and found.group(1) in sizes:
                width, height = sizes[found.group(1)]
                if found.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0 = int(found.group(2)) / units
                y0 = int(found.group(3)) / units
                blocks.append((x0, y0, x0 + width, y0 + height))
    return blocks


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(fraction), len(stops) - 2)
    part = fraction - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(a + (b - a) * part) for a, b in zip(low, high))


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the drop analysis")
    parser.add_argument("png")
    parser.add_argument("--level", type=float, required=True, help="the net's supply in volts, 0 for ground")
    parser.add_argument("--scale-mv", type=float, default=35.0, help="drop drawn in red")
    parser.add_argument("--die", type=float, nargs=2, default=(560.0, 369.028), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=2.0, help="side of a pixel's square in um")
    parser.add_argument("--def", dest="def_path", help="layout whose blocks are outlined")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the blocks' sizes")
    args = parser.parse_args()

    drops = read_drops(args.voltages, args.level)
    width = int(args.die[0] / args.bin) + 1
    height = int(args.die[1] / args.bin) + 1
    worst = [None] * (width * height)
    for x, y, drop in drops:
        column = min(max(int(x / args.bin), 0), width - 1)
        row = min(max(height - 1 - int(y / args.bin), 0), height - 1)
        cell = row * width + column
        if worst[cell] is None or drop > worst[cell]:
            worst[cell] = drop

    # paint the worst drop of each square, white where no pin lies
    pixels = bytearray(b"\xff" * (width * height * 3))
    for cell, drop in enumerate(worst):
        if drop is not None:
            pixels[cell * 3:cell * 3 + 3] = bytes(colour(1e3 * drop / args.scale_mv))

    # outline the blocks in black
    if args.def_path:
        for x0, y0, x1, y1 in read_blocks(args.def_path, read_sizes(args.lef)):
            columns = range(max(int(x0 / args.bin), 0), min(int(x1 / args.bin), width - 1) + 1)
            rows = range(max(height - 1 - int(y1 / args.bin), 0), min(height - 1 - int(y0 / args.bin), height - 1) + 1)
            for column in columns:
                for row in (rows[0], rows[-1]):
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"
            for row in rows:
                for column in (columns[0], columns[-1]):
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"

    write_png(args.png, pixels, width, height)
    top = max(drops, key=lambda entry: entry[2])
    print(f"drop_map: {len(drops)} pins, worst {1e3 * top[2]:.1f} mV at ({top[0]:.1f}, {top[1]:.1f}) um, "
          f"red at {args.scale_mv:.0f} mV, wrote {args.png}")


if __name__ == "__main__":
    main()
