#!/usr/bin/env python3
# Which die windows a sign-off DRC run drew, read from its window files
import argparse
import glob
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="map the windows of a sign-off DRC run on the die's grid")
    parser.add_argument("folder", help="the run's drc folder, holding window*.gds")
    parser.add_argument("--die", type=float, nargs=2, default=(298.08, 149.04), help="die width and height in um")
    parser.add_argument("--grid", type=int, nargs=2, default=(30, 15), help="windows across and up the die")
    args = parser.parse_args()
    paths = sorted(glob.glob(os.path.join(args.folder, "window*.gds")),
                   key=lambda path: int(re.findall(r"window(\d+)\.gds$", path)[0]))
    if not paths:
        fail(f"no window files in {args.folder}")
    width, height = args.die[0] / args.grid[0], args.die[1] / args.grid[1]
    squares = []
    # Long rails and straps are written whole, so only small shapes place a window
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each():
                bbox = shape.dbbox()
                if bbox.width() < 3 and bbox.height() < 3:
                    box += bbox
        if box.empty():
            fail(f"{path} has no small shapes to place it by")
        if box.width() > 3 * width or box.height() > 3 * height:
            fail(f"{path} spans {box.width():.1f} x {box.height():.1f} um, more than one window and its margin")
        squares.append((int(box.center().x // width), int(box.center().y // height)))
    if len(set(squares)) != len(squares):
        fail("two window files fall in one square")
    print(f"{len(squares)} windows of {args.grid[0] * args.grid[1]}, squares of {width:.3f} x {height:.3f} um, north up")
    for row in range(args.grid[1] - 1, -1, -1):
        print(f"{row:3d} " + "".join("#" if (column, row) in squares else "." for column in range(args.grid[0])))
    print("squares (column, row): " + " ".join(f"{column},{row}" for column, row in sorted(squares)))


if __name__ == "__main__":
    main()
