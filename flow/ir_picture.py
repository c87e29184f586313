#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import zlib

import numpy

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NETS = ("VDD", "VSS")


def fail(message):
    print(f"ir_picture: {message}", file=sys.stderr)
    sys.exit(2)


# One node a line, as the grid solver writes its voltage file
def read_nodes(path, supply):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    xs, ys, drops, macros = [], [], [], []
    nets = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != HEADER:
            fail(f"{path} is not a voltage file of the grid solver: {','.join(header)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: unreadable line: {line.strip()}")
            net = fields[1]
            if net not in NETS:
                fail(f"{path}:{number}: node on {net}, not on a supply net")
            nets.add(net)
            drop = supply - volts if net == "VDD" else volts
            if drop < -1e-6 or drop > supply:
                fail(f"{path}:{number}: {volts} V is outside the rail")
            xs.append(x)
            ys.append(y)
            drops.append(max(drop, 0.0))
            macros.append(fields[0].endswith("u_macro"))
    if not drops:
        fail(f"{path} has no nodes")
    if len(nets) != 1:
        fail(f"{path} mixes the nets {' and '.join(sorted(nets))}")
    return nets.pop(), numpy.array(xs), numpy.array(ys), numpy.array(drops), numpy.array(macros)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(
        description="Draw one rail's static IR drop map to a PNG file, from the grid solver's voltage file.")
    parser.add_argument("csv_file", help="voltage file of one net (Instance,Terminal,Layer,X location,Y location,Voltage)")
    parser.add_argument("png_file")
    parser.add_argument("--supply", type=float, default=0.63, help="supply voltage in V (default 0.63, the SS corner)")
    parser.add_argument("--full-mv", type=float, default=8.0, help="drop drawn in full red, in mV (default 8)")
    parser.add_argument("--bin", type=float, default=1.0, help="map square in um (default 1)")
    parser.add_argument("--scale", type=int, default=2, help="pixels per map square (default 2)")
    args = parser.parse_args()
    if args.full_mv <= 0 or args.bin <= 0 or args.scale < 1:
        fail("--full-mv, --bin and --scale must be positive")

    net, xs, ys, drops, macros = read_nodes(args.csv_file, args.supply)

    # WORST DROP PER SQUARE
    columns = numpy.floor(xs / args.bin).astype(int)
    rows = numpy.floor(ys / args.bin).astype(int)
    if columns.min() < 0 or rows.min() < 0:
        fail("node below the die origin")
    worst = numpy.full((rows.max() + 1, columns.max() + 1), numpy.nan)
    numpy.fmax.at(worst, (rows, columns), drops)

    # COLOURS
    # Blue no drop, green a third, yellow two thirds, red at --full-mv and
    # above; dark grey where the solver has no node (SRAMs and their halos)
    stops = numpy.array([0.0, 1 / 3, 2 / 3, 1.0])
    colours = numpy.array([[20, 20, 90], [40, 160, 60], [230, 210, 40], [220, 40, 30]])
    share = numpy.clip(numpy.nan_to_num(worst) * 1000 / args.full_mv, 0.0, 1.0)
    image = numpy.empty(worst.shape + (3,), dtype=numpy.uint8)
    for channel in range(3):
        image[..., channel] = numpy.interp(share, stops, colours[:, channel])
    image[numpy.isnan(worst)] = 60

    # SRAM NODES
    # The solver gives each SRAM one node at its supply pins; a white-edged
    # square of 5 um marks it in its own colour.
    half = max(1, round(2.5 / args.bin))
    for x, y, drop in zip(columns[macros], rows[macros], drops[macros]):
        top, bottom = max(y - half, 0), min(y + half + 1, worst.shape[0])
        left, right = max(x - half, 0), min(x + half + 1, worst.shape[1])
        image[top:bottom, left:right] = 255
        for channel in range(3):
            image[top + 1:bottom - 1, left + 1:right - 1, channel] = numpy.interp(
                min(drop * 1000 / args.full_mv, 1.0), stops, colours[:, channel])

    # Row 0 is the south edge, so the map is turned for the picture
    image = numpy.flipud(image)
    image = image.repeat(args.scale, axis=0).repeat(args.scale, axis=1)

    # SCALE BAR
    # 0 to --full-mv from left to right, with a white tick every mV
    width = image.shape[1]
    bar = numpy.empty((12, width, 3), dtype=numpy.uint8)
    ramp = numpy.linspace(0.0, 1.0, width)
    for channel in range(3):
        bar[..., channel] = numpy.interp(ramp, stops, colours[:, channel])
    for millivolt in range(int(args.full_mv) + 1):
        column = min(round(millivolt / args.full_mv * (width - 1)), width - 1)
        bar[:6, max(column - 1, 0):column + 1] = 255
    gap = numpy.full((4, width, 3), 255, dtype=numpy.uint8)
    write_png(args.png_file, numpy.concatenate([image, gap, bar]))

    where = numpy.argmax(drops)
    print(f"ir_picture: {net} {len(drops)} nodes, worst drop {1000 * drops[where]:.2f} mV "
          f"({100 * drops[where] / args.supply:.2f}% of {args.supply:.2f} V) at ({xs[where]:.2f}, {ys[where]:.2f}) um, "
          f"scale 0 to {args.full_mv:g} mV, {image.shape[1]} x {image.shape[0] + 16} pixels")


if __name__ == "__main__":
    main()
