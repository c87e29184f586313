#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

SHARE_LIMITS = {"M6": 0.20, "M7": 0.30}
DROP_LIMIT = 0.015
NETS = ("VDD", "VSS")


class Unparsed(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Unparsed(f"missing {path}")
    with open(path) as handle:
        return handle.read()


# Width, pitch, direction and the spacing of a wide wire, from the technology LEF
def lef_layer(text, name):
    block = re.search(r"^LAYER " + name + r"\s*$(.*?)^END " + name + r"\s*$", text, re.M | re.S)
    if not block:
        raise Unparsed(f"the technology LEF has no layer {name}")
    body = re.sub(r"#.*", "", block[1])
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
    pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
    direction = re.search(r"^\s*DIRECTION (\w+) ;", body, re.M)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\d.\s]+?((?:WIDTH [\d.\s]+)+);", body)
    if not (width and pitch and direction and table):
        raise Unparsed(f"layer {name} lacks a width, pitch, direction or spacing table")
    rows = [[float(value) for value in row.split()] for row in table[1].split("WIDTH")[1:]]
    return {"width": float(width[1]), "pitch": float(pitch[1]), "direction": direction[1], "spacing": rows}


# The spacing that a strap of this width needs on its long side
def wide_spacing(layer, width):
    spacing = None
    for row in layer["spacing"]:
        if width >= row[0]:
            spacing = row[-1]
    if spacing is None:
        raise Unparsed(f"no spacing for width {width}")
    return spacing


def def_design(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and special):
        raise Unparsed("the DEF has no units, die area or special nets")
    return int(units[1]), [int(value) for value in die.groups()], special[1]


def def_tracks(text, layer, axis):
    match = re.search(r"^TRACKS " + axis + r" (-?\d+) DO (\d+) STEP (\d+) LAYER " + layer + r" ;", text, re.M)
    if not match:
        raise Unparsed(f"the DEF has no {axis} tracks on {layer}")
    start, count, step = (int(value) for value in match.groups())
    return [start + index * step for index in range(count)]


# Stripes of a supply net on a layer, as (low, high) across them and the cut position along them
def stripes(special, net, layer, vertical):
    body = re.search(r"^\s*- " + net + r" .*?;\s*$", special, re.M | re.S)
    if not body:
        raise Unparsed(f"the DEF has no special net {net}")
    found = []
    pattern = r"(?:ROUTED|NEW) " + layer + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)(?! \w)"
    for width, x0, y0, x1, y1 in re.findall(pattern, body[0]):
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = int(width) // 2
        if vertical and x0 == x1:
            found.append((x0 - half, x0 + half, min(y0, y1), max(y0, y1)))
        elif not vertical and y0 == y1:
            found.append((y0 - half, y0 + half, min(x0, x1), max(x0, x1)))
    return found


# Tracks that a wire of least width could not use beside a strap, counted
# along a cut across the middle of the die
def track_share(def_text, lef_text, special, die, dbu, name):
    layer = lef_layer(lef_text, name)
    vertical = layer["direction"] == "VERTICAL"
    tracks = def_tracks(def_text, name, "X" if vertical else "Y")
    low, high = (die[0], die[2]) if vertical else (die[1], die[3])
    cut = (die[1] + die[3]) / 2 if vertical else (die[0] + die[2]) / 2
    tracks = [track for track in tracks if low <= track <= high]
    straps = [strap for net in NETS for strap in stripes(special, net, name, vertical) if strap[2] <= cut <= strap[3]]
    if not straps or not tracks:
        raise Unparsed(f"no {name} straps across the middle of the die")
    lost = set()
    widths = set()
    for strap_low, strap_high, _, _ in straps:
        width = (strap_high - strap_low) / dbu
        widths.add(round(width, 3))
        keep = (wide_spacing(layer, width) + layer["width"] / 2) * dbu
        lost.update(track for track in tracks if strap_low - keep < track < strap_high + keep)
    centres = sorted((strap[0] + strap[1]) / 2 for strap in straps)
    pair_pitch = 2 * (centres[-1] - centres[0]) / (len(centres) - 1) / dbu if len(centres) > 1 else math.inf
    return {
        "layer": name,
        "straps": len(straps),
        "widths": sorted(widths),
        "pair_pitch": pair_pitch,
        "metal": 2 * max(widths) / pair_pitch,
        "lost": len(lost),
        "tracks": len(tracks),
        "share": len(lost) / len(tracks),
    }


def ir_drops(path):
    lines = read(path).split("\n")
    if lines[0].split() != ["net", "supply_v", "worst_drop_v", "instance", "feed_points"]:
        raise Unparsed(f"{path} is not a report of the IR drop analysis")
    drops = {}
    for line in filter(None, lines[1:]):
        fields = line.split()
        try:
            net, supply, drop, where, points = fields[0], float(fields[1]), float(fields[2]), fields[3], int(fields[4])
        except (IndexError, ValueError):
            raise Unparsed(f"{path}: unreadable line: {line}")
        if len(fields) != 5 or supply <= 0 or drop < 0 or points <= 0:
            raise Unparsed(f"{path}: unreadable line: {line}")
        drops[net] = (supply, drop, where, points)
    if missing := [net for net in NETS if net not in drops]:
        raise Unparsed(f"{path} has no figure for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Power-track share on M6 and M7, and IR drop per rail.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--ir", help="report of the IR drop analysis")
    args = parser.parse_args()

    failures = []
    try:
        def_text = read(args.def_file)
        lef_text = read(args.lef)
        dbu, die, special = def_design(def_text)
        for name, limit in SHARE_LIMITS.items():
            share = track_share(def_text, lef_text, special, die, dbu, name)
            print(f"{name}: {share['straps']} straps of {'/'.join(f'{w:g}' for w in share['widths'])} um, "
                  f"pair pitch {share['pair_pitch']:.2f} um, metal {100 * share['metal']:.1f}%, "
                  f"{share['lost']} of {share['tracks']} tracks, {100 * share['share']:.1f}% (limit {100 * limit:.0f}%)")
            if share["share"] > limit:
                failures.append(f"{name} straps take {100 * share['share']:.1f}% of its tracks")
        if args.ir:
            for net, (supply, drop, where, points) in ir_drops(args.ir).items():
                print(f"IR drop {net}: {1000 * drop:.2f} mV, {100 * drop / supply:.2f}% of {supply:.2f} V "
                      f"(limit {100 * DROP_LIMIT:g}%), at {where}, fed at {points} points")
                if drop > DROP_LIMIT * supply:
                    failures.append(f"IR drop on {net} is {100 * drop / supply:.2f}% of the supply")
    except Unparsed as error:
        print(f"check_power: {error}")
        return 2
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
