#!/usr/bin/env python3
import argparse
import collections
import glob
import re
import sys

TARGET_UTILIZATION = 45.0
PLACED_UTILIZATION = (42.0, 50.0)
GRID = 2.16
OUTLINE = (298.08, 149.04)  # frozen at the RTL freeze, 69 steps of GRID high
CHANNEL = 20.0
HALO = 2.0
ROW_GAP = GRID  # between the two SRAM rows of a group, for pin access at their meeting corners
CHANNEL_ROW_WIDTH = 14.0
SRAM = "fakeram7_128x64"
SRAM_COUNT = 12
CHAINS = 16
SIGNAL_LAYERS = "M2-M7"
TRACK_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
GROUP_OF_BANK = {("request", 0): ("west", 0), ("request", 1): ("west", 1),
                 ("retry", 0): ("middle", 0), ("retry", 1): ("middle", 1),
                 ("request", 2): ("east", 0), ("request", 3): ("east", 1)}
EDGE_OF_PORT = [(r"agt_|clk_agent$|rst_agent_n$|scan_", "south"),
                (r"msh_|clk_mesh$|rst_mesh_n$", "north"),
                (r"fill_in_", "east"),
                (r"fill_out_", "west"),
                (r"VDD$|VSS$", None)]


class Unparsed(Exception):
    pass


def statements(path):
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            for token in re.findall(r'"[^"]*"|\S+', line):
                tokens.append((token, number))
                if token == ";" or (len(tokens) == 2 and tokens[0][0] == "END"):
                    yield [t for t, _ in tokens], tokens[0][1]
                    tokens = []
    if tokens:
        raise Unparsed(f"{path}:{tokens[0][1]}: statement without ';'")


# LEF
def read_lefs(paths):
    masters = {}
    layers = {}
    grid = None
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "MANUFACTURINGGRID":
                    grid = float(words[1])
                elif key == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                    layers[layer] = {"type": None, "direction": None}
                elif key == "TYPE" and layer:
                    layers[layer]["type"] = words[1]
                elif key == "DIRECTION" and layer and macro is None:
                    layers[layer]["direction"] = words[1]
                elif key == "END" and layer and len(words) == 2 and words[1] == layer:
                    layer = None
                elif key == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": None, "class": None, "pins": {}, "rects": collections.defaultdict(list)}
                elif key == "CLASS" and macro and pin is None:
                    masters[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE" and macro:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and macro:
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif key == "DIRECTION" and pin:
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif key == "USE" and pin:
                    masters[macro]["pins"][pin]["use"] = words[1]
                elif key == "RECT" and pin:
                    masters[macro]["rects"][pin].append(tuple(float(w) for w in words[1:5]))
                elif key == "END" and pin and len(words) == 2 and words[1] == pin:
                    pin = None
                elif key == "END" and macro and len(words) == 2 and words[1] == macro:
                    macro = None
    return masters, layers, grid


# DEF
def read_def(path):
    design = {"die": None, "units": None, "rows": [], "tracks": collections.defaultdict(list),
              "components": {}, "pins": {}, "nets": {}}
    skipped = {"VIAS", "SPECIALNETS", "BLOCKAGES", "PROPERTYDEFINITIONS", "NONDEFAULTRULES",
               "REGIONS", "GROUPS", "FILLS"}
    plain = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY"}
    section = None
    for words, line in statements(path):
        where = f"{path}:{line}"
        key = words[0]
        if section and key == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section in skipped:
            if key != "-" and section != "PROPERTYDEFINITIONS":
                raise Unparsed(f"{where}: {' '.join(words[:6])}")
            continue
        if section == "COMPONENTS":
            design["components"].update([parse_component(words, where)])
            continue
        if section == "PINS":
            design["pins"].update([parse_pin(words, where)])
            continue
        if section == "NETS":
            design["nets"].update([parse_net(words, where)])
            continue
        if section is not None:
            raise Unparsed(f"{where}: {' '.join(words[:6])}")
        if key in skipped | {"COMPONENTS", "PINS", "NETS"}:
            section = key
        elif key in plain:
            pass
        elif key == "END" and words[1] == "DESIGN":
            return design
        elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif key == "DIEAREA" and len(words) == 10:
            design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif key == "ROW" and words[6] == "DO" and words[8] == "BY" and words[10] == "STEP":
            design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                   "count": int(words[7]), "step": int(words[11])})
        elif key == "TRACKS" and words[3] == "DO" and words[5] == "STEP" and words[7] == "LAYER":
            for layer in words[8:-1]:
                design["tracks"][layer].append(words[1])
        elif key == "GCELLGRID":
            pass
        else:
            raise Unparsed(f"{where}: {' '.join(words[:6])}")
    raise Unparsed(f"{path}: no END DESIGN")


def parse_component(words, where):
    if words[0] != "-" or len(words) < 4:
        raise Unparsed(f"{where}: {' '.join(words[:6])}")
    component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None, "halo": None}
    index = 3
    while words[index] != ";":
        if words[index] != "+":
            raise Unparsed(f"{where}: component {words[1]} at '{words[index]}'")
        field = words[index + 1]
        if field in ("PLACED", "FIXED", "COVER") and words[index + 2] == "(":
            component.update(status=field, x=int(words[index + 3]), y=int(words[index + 4]), orient=words[index + 6])
            index += 7
        elif field == "UNPLACED":
            component["status"] = field
            index += 2
        elif field == "HALO":
            component["halo"] = tuple(int(w) for w in words[index + 2:index + 6])
            index += 6
        elif field in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 3
        else:
            raise Unparsed(f"{where}: component {words[1]} field {field}")
    return words[1], component


def parse_pin(words, where):
    if words[0] != "-":
        raise Unparsed(f"{where}: {' '.join(words[:6])}")
    pin = {"net": None, "direction": None, "use": None, "ports": []}
    port = None
    index = 2
    while words[index] != ";":
        if words[index] != "+":
            raise Unparsed(f"{where}: pin {words[1]} at '{words[index]}'")
        field = words[index + 1]
        if field in ("NET", "DIRECTION", "USE"):
            pin[field.lower()] = words[index + 2]
            index += 3
        elif field == "SPECIAL":
            index += 2
        elif field == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            index += 2
        elif field == "LAYER" and words[index + 3] == "(":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            box = [int(words[i]) for i in (index + 4, index + 5, index + 8, index + 9)]
            port["shapes"].append((words[index + 2], box))
            index += 11
        elif field in ("PLACED", "FIXED", "COVER") and words[index + 2] == "(":
            if port is None:
                raise Unparsed(f"{where}: pin {words[1]} placed without a shape")
            if words[index + 6] != "N":
                raise Unparsed(f"{where}: pin {words[1]} orientation {words[index + 6]}")
            port["place"] = (int(words[index + 3]), int(words[index + 4]))
            index += 7
        else:
            raise Unparsed(f"{where}: pin {words[1]} field {field}")
    return words[1], pin


def parse_net(words, where):
    if words[0] != "-":
        raise Unparsed(f"{where}: {' '.join(words[:6])}")
    connections = []
    index = 2
    while words[index] == "(":
        if words[index + 3] != ")":
            raise Unparsed(f"{where}: net {words[1]} connection {' '.join(words[index:index + 4])}")
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    while words[index] != ";":
        if words[index] != "+" or words[index + 1] not in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
            raise Unparsed(f"{where}: net {words[1]} at '{' '.join(words[index:index + 2])}'")
        index += 3
    return words[1], connections


# CHECKS
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, misses, detail=""):
        if misses:
            self.failed += 1
            print(f"FAIL {name}: {len(misses)} misses")
            for miss in misses[:10]:
                print(f"     {miss}")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def on_grid(value_dbu, step_um, dbu):
    step = round(step_um * dbu)
    return value_dbu % step == 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow's Tcl scripts")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        masters, layers, manufacturing_grid = read_lefs(args.lef)
        design = read_def(args.def_file)
    except (Unparsed, OSError, IndexError, ValueError) as error:
        print(f"FAIL parse: {error}")
        print("0 passed, 1 failed")
        return 1
    report = Report()
    dbu = design["units"]
    components = design["components"]
    um = lambda value: value / dbu

    # OUTLINE
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    misses = []
    if (x0, y0) != (0, 0):
        misses.append(f"die starts at {um(x0)} {um(y0)}")
    if width != 2 * height:
        misses.append(f"die {um(width)} x {um(height)} um is not 2:1")
    if not (on_grid(width, GRID, dbu) and on_grid(height, GRID, dbu)):
        misses.append(f"die {um(width)} x {um(height)} um is off the {GRID} um grid")
    if (round(width), round(height)) != (round(OUTLINE[0] * dbu), round(OUTLINE[1] * dbu)):
        misses.append(f"die {um(width)} x {um(height)} um is not the frozen {OUTLINE[0]} x {OUTLINE[1]} um")
    report.check("outline", misses, f"{um(width):.2f} x {um(height):.2f} um, 2:1 on the {GRID} um grid, the frozen outline")

    # UTILIZATION
    rows = design["rows"]
    site_height = round(min(masters[m]["size"][1] for m in masters if masters[m]["class"] == "CORE") * dbu)
    core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + r["count"] * r["step"] for r in rows), max(r["y"] for r in rows) + site_height)
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])
    missing = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                    for c in components.values() if c["master"] in masters)
    utilization = 100 * cell_area / core_area
    misses = [f"no LEF for {name}" for name in missing]
    if not PLACED_UTILIZATION[0] <= utilization <= PLACED_UTILIZATION[1]:
        misses.append(f"utilization {utilization:.1f}% outside {PLACED_UTILIZATION[0]}..{PLACED_UTILIZATION[1]}%")
    unplaced = [name for name, c in components.items() if c["status"] not in ("PLACED", "FIXED", "COVER")]
    misses += [f"{name} is not placed" for name in unplaced]
    report.check("utilization", misses,
                 f"{utilization:.1f}% of {core_area:.0f} um2 (cells, taps and SRAMs), in the frozen outline "
                 f"sized for {TARGET_UTILIZATION}% at the RTL freeze")

    # MACROS
    srams = {name: c for name, c in components.items() if c["master"] == SRAM}
    sram_width, sram_height = (round(v * dbu) for v in masters[SRAM]["size"])
    misses = []
    if len(srams) != SRAM_COUNT:
        misses.append(f"{len(srams)} {SRAM}, not {SRAM_COUNT}")
    signal_x = [x for pin, info in masters[SRAM]["pins"].items() if info["use"] == "SIGNAL"
                for rect in masters[SRAM]["rects"][pin] for x in rect[0::2]]
    if max(signal_x) > 0.1:
        misses.append(f"{SRAM} has signal pins away from its west edge")
    groups = collections.defaultdict(dict)
    for name, sram in srams.items():
        found = re.search(r"(request|retry)[^\[]*\[([0-9]+)\\?\].*(low|high)", name)
        if not found or (found.group(1), int(found.group(2))) not in GROUP_OF_BANK:
            misses.append(f"{name}: cannot tell buffer and bank")
            continue
        group, row = GROUP_OF_BANK[(found.group(1), int(found.group(2)))]
        half = found.group(3)
        groups[group][(row, half)] = (name, sram)
        want = "FN" if half == "low" else "N"
        if sram["orient"] != want:
            misses.append(f"{name}: orientation {sram['orient']}, not {want}")
        if sram["status"] != "FIXED":
            misses.append(f"{name}: {sram['status']}, not fixed")
        if not (on_grid(sram["x"], GRID, dbu) and on_grid(sram["y"], GRID, dbu)):
            misses.append(f"{name}: {um(sram['x'])} {um(sram['y'])} off the {GRID} um grid")
        if not (on_grid(sram["x"], manufacturing_grid, dbu) and on_grid(sram["y"], manufacturing_grid, dbu)):
            misses.append(f"{name}: off the manufacturing grid")
        if sram["y"] + (row + 1) * sram_height + row * round(ROW_GAP * dbu) != core[3]:
            misses.append(f"{name}: row {row} of its group is not stacked from the north edge of the core")
        if sram["halo"] is None or min(sram["halo"]) < round(HALO * dbu):
            misses.append(f"{name}: halo {sram['halo']} under {HALO} um")
    for group, members in groups.items():
        for row in (0, 1):
            if (row, "low") not in members or (row, "high") not in members:
                misses.append(f"{group} group row {row} is not a full pair")
                continue
            low, high = members[(row, "low")][1], members[(row, "high")][1]
            gap = high["x"] - (low["x"] + sram_width)
            if gap != round(CHANNEL * dbu) or low["y"] != high["y"]:
                misses.append(f"{group} group row {row}: channel {um(gap)} um, rows at {um(low['y'])} and {um(high['y'])}")
    if all(g in groups and (0, "low") in groups[g] for g in ("west", "middle", "east")):
        xs = [groups[g][(0, "low")][1]["x"] for g in ("west", "middle", "east")]
        if not xs[0] < xs[1] < xs[2]:
            misses.append("groups are not west, middle and east in that order")
    report.check("macros", misses, f"{len(srams)} SRAMs in 3 groups, MY and R0 pairs, {CHANNEL} um channels, flush north")

    # KEEP-OUTS
    misses = []
    boxes = []
    for name, sram in srams.items():
        left, bottom, right, top = sram["halo"] or (0, 0, 0, 0)
        boxes.append((name, sram["x"] - left, sram["y"] - bottom, sram["x"] + sram_width + right, sram["y"] + sram_height + top))
    for row in rows:
        row_box = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + site_height)
        for name, bx0, by0, bx1, by1 in boxes:
            if row_box[0] < bx1 and row_box[2] > bx0 and row_box[1] < by1 and row_box[3] > by0:
                misses.append(f"row at {um(row['x'])} {um(row['y'])} enters the halo of {name}")
    for name, component in components.items():
        master = masters.get(component["master"])
        if component["master"] == SRAM or master is None or component["x"] is None:
            continue
        cx1 = component["x"] + round(master["size"][0] * dbu)
        cy1 = component["y"] + round(master["size"][1] * dbu)
        for macro, bx0, by0, bx1, by1 in boxes:
            if component["x"] < bx1 and cx1 > bx0 and component["y"] < by1 and cy1 > by0:
                misses.append(f"{name} inside the halo of {macro}")
    channel_rows = []
    for group, members in groups.items():
        for row_index in (0, 1):
            if (row_index, "low") not in members or (row_index, "high") not in members:
                continue
            low, high = members[(row_index, "low")][1], members[(row_index, "high")][1]
            lo, hi = low["x"] + sram_width, high["x"]
            inside = [r for r in rows if r["x"] >= lo and r["x"] + r["count"] * r["step"] <= hi
                      and low["y"] <= r["y"] < low["y"] + sram_height]
            if not inside:
                misses.append(f"{group} group row {row_index}: no rows in its channel")
            for r in inside:
                channel_rows.append(um(r["count"] * r["step"]))
                if um(r["count"] * r["step"]) < CHANNEL_ROW_WIDTH:
                    misses.append(f"{group} channel row at {um(r['y'])} is {um(r['count'] * r['step'])} um wide")
    narrowest = min(channel_rows) if channel_rows else 0
    report.check("keep-outs", misses, f"no row or cell within {HALO} um of an SRAM, channel rows {narrowest:.2f} um wide")

    # PINS
    misses = []
    pins = design["pins"]
    places = {}
    for name, pin in pins.items():
        edges = set()
        for port in pin["ports"]:
            if port["place"] is None:
                misses.append(f"{name} is not placed")
                continue
            px, py = port["place"]
            for layer, (sx0, sy0, sx1, sy1) in port["shapes"]:
                box = (px + sx0, py + sy0, px + sx1, py + sy1)
                places.setdefault(name, (layer, box))
                if box[1] <= y0:
                    edges.add("south")
                if box[3] >= y1:
                    edges.add("north")
                if box[0] <= x0:
                    edges.add("west")
                if box[2] >= x1:
                    edges.add("east")
        wanted = [edge for pattern, edge in EDGE_OF_PORT if re.match(pattern, name)]
        if not wanted:
            misses.append(f"{name} has no side in the plan")
        elif wanted[0] is None:
            layer_names = {layer for port in pin["ports"] for layer, _ in port["shapes"]}
            if layer_names != {"M7"}:
                misses.append(f"{name} pins on {sorted(layer_names)}, not M7")
        elif edges != {wanted[0]}:
            misses.append(f"{name} on {sorted(edges) or 'no edge'}, not {wanted[0]}")
    sram_bottom = min((s["y"] for s in srams.values()), default=y1)
    fill_bits = 0
    for name in pins:
        if not name.startswith("fill_in_"):
            continue
        twin = "fill_out_" + name[len("fill_in_"):]
        if twin not in places or name not in places:
            misses.append(f"{name} has no placed {twin}")
            continue
        (layer_in, box_in), (layer_out, box_out) = places[name], places[twin]
        if layer_in != layer_out or box_in[1] + box_in[3] != box_out[1] + box_out[3]:
            misses.append(f"{name} on {layer_in} at {um(box_in[1])}, {twin} on {layer_out} at {um(box_out[1])}")
        if box_in[3] > sram_bottom:
            misses.append(f"{name} above the SRAMs")
        fill_bits += 1
    report.check("pins", misses, f"{len(pins)} pins on their sides, {fill_bits} fill bits matched in layer and height")

    # SCAN CHAINS
    misses = []
    loads = collections.defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            if component == "PIN":
                loads[net].append(("PIN", pin))
            else:
                direction = masters[components[component]["master"]]["pins"][pin]["direction"]
                if direction == "INPUT":
                    loads[net].append((component, pin))

    def pins_of(component, direction):
        master = masters[components[component]["master"]]
        return [p for p, info in master["pins"].items() if info["direction"] == direction and info["use"] == "SIGNAL"]

    def driver(net):
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                if pins[pin]["direction"] == "INPUT":
                    return component, pin
            elif masters[components[component]["master"]]["pins"][pin]["direction"] == "OUTPUT":
                return component, pin
        return None

    def passes(component):
        master = components[component]["master"]
        return len(pins_of(component, "INPUT")) == 1 and not re.match(r"(SDF|DFF|DHL|DLL|ICG|fakeram)", master)

    def source(net, through_gates):
        for _ in range(1000):
            found = driver(net)
            if found is None or found[0] == "PIN":
                return found
            component = found[0]
            if through_gates and components[component]["master"].startswith("ICG"):
                net = net_of.get((component, "CLK"))
            elif passes(component):
                net = net_of.get((component, pins_of(component, "INPUT")[0]))
            else:
                return found
        return None

    def reached(net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for component, pin in loads[current]:
                if component == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and components[component]["master"].startswith("SDFH"):
                    found.append((component, pin))
                elif passes(component):
                    pending.append(net_of.get((component, pins_of(component, "OUTPUT")[0])))
        return found

    scan_flops = [name for name, c in components.items() if c["master"].startswith("SDFH")]
    clock = {}
    for flop in scan_flops:
        root = source(net_of.get((flop, "CLK")), True)
        clock[flop] = root[1] if root and root[0] == "PIN" else None
        if clock[flop] not in ("clk_agent", "clk_mesh"):
            misses.append(f"{flop} has clock {clock[flop]}")
    def crosses(net, flop_clock, depth):
        found = driver(net)
        if found is None or found[0] == "PIN":
            return False
        component = found[0]
        if component in clock:
            return clock[component] != flop_clock
        if re.match(r"(SDF|DFF|DHL|DLL|ICG|fakeram)", components[component]["master"]) or depth == 0:
            return False
        return any(crosses(net_of.get((component, pin)), flop_clock, depth - 1)
                   for pin in pins_of(component, "INPUT"))

    first_stages = {flop for flop in scan_flops if crosses(net_of.get((flop, "D")), clock[flop], 3)}

    in_chain = collections.Counter()
    lengths = collections.defaultdict(list)
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while True:
            found = [f for f in reached(net) if f[0] != "PIN" or f[1] == f"scan_out[{chain}]"]
            if len(found) != 1:
                misses.append(f"chain {chain} after {len(order)} flops reaches {len(found)} loads: {found[:3]}")
                break
            if found[0] == ("PIN", f"scan_out[{chain}]"):
                break
            flop = found[0][0]
            if flop in order:
                misses.append(f"chain {chain} loops at {flop}")
                break
            order.append(flop)
            net = net_of.get((flop, "QN"))
        in_chain.update(order)
        clocks = {clock.get(f) for f in order}
        if len(clocks) != 1:
            misses.append(f"chain {chain} mixes clocks {sorted(map(str, clocks))}")
        if order and order[-1] in first_stages:
            misses.append(f"chain {chain} ends on synchronizer first stage {order[-1]}")
        if order:
            lengths[clock.get(order[0])].append(len(order))
    misses += [f"{f} is in no chain" for f in scan_flops if in_chain[f] == 0]
    misses += [f"{f} is in {n} chains" for f, n in in_chain.items() if n > 1]
    if len(lengths["clk_agent"]) != 1 or len(lengths["clk_mesh"]) != CHAINS - 1:
        misses.append(f"{len(lengths['clk_agent'])} clk_agent and {len(lengths['clk_mesh'])} clk_mesh chains")
    mesh = lengths["clk_mesh"]
    if mesh and max(mesh) > 1.1 * min(mesh):
        misses.append(f"clk_mesh chains run from {min(mesh)} to {max(mesh)} flops")
    report.check("scan chains", misses,
                 f"{sum(map(len, lengths.values()))} chains, {len(scan_flops)} flops, clk_agent {lengths['clk_agent']}, "
                 f"clk_mesh {min(mesh, default=0)} to {max(mesh, default=0)}, {len(first_stages)} first stages at no end")

    # ROUTING LAYERS
    misses = []
    settings = []
    for script in sorted(glob.glob(f"{args.flow}/*.tcl")):
        for line in open(script):
            if re.match(r"\s*set_routing_layers\b", line):
                settings.append((script, line.strip()))
                signal = re.search(r"-signal\s+(\S+)", line)
                clock_range = re.search(r"-clock\s+M(\d)-M(\d)", line)
                if not signal or signal.group(1) != SIGNAL_LAYERS:
                    misses.append(f"{script}: {line.strip()}")
                if clock_range and not (2 <= int(clock_range.group(1)) <= int(clock_range.group(2)) <= 7):
                    misses.append(f"{script}: clock layers {clock_range.group(0)}")
    if not settings:
        misses.append("no set_routing_layers in the flow")
    if set(design["tracks"]) != TRACK_LAYERS:
        misses.append(f"tracks on {sorted(design['tracks'])}")
    routing = {name for name, info in layers.items() if info["type"] == "ROUTING"}
    if routing != TRACK_LAYERS:
        misses.append(f"technology has routing layers {sorted(routing)}")
    report.check("routing layers", misses, f"signals on {SIGNAL_LAYERS}, tracks and technology on M1 to M7")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
