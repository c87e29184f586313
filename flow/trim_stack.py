#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

TOP_LAYER = "M7"
FLAVOURS = ("R", "L", "SL")
CORNERS = ("SS", "TT", "FF")
LIBRARY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
MACROS = ("fakeram7_128x64",)


def fail(message):
    sys.exit(f"trim_stack: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def copy(source, target):
    if not os.path.isfile(source):
        fail(f"missing {source}")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if os.path.isfile(target) and os.path.getsize(target) == os.path.getsize(source) \
            and os.path.getmtime(target) >= os.path.getmtime(source):
        return
    shutil.copy2(source, target)


# TECHNOLOGY LEF

BLOCK = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")


def lef_blocks(text):
    items = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        match = BLOCK.match(lines[index])
        if not match:
            items.append((None, None, [lines[index]]))
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$")
        stop = index + 1
        while stop < len(lines) and not end.match(lines[stop]):
            stop += 1
        if stop == len(lines):
            fail(f"{kind} {name} has no END")
        items.append((kind, name, lines[index:stop + 1]))
        index = stop + 1
    return items


def layer_type(lines):
    for line in lines:
        match = re.match(r"\s*TYPE\s+(\w+)", line)
        if match:
            return match.group(1)
    return None


def removed_layers(items):
    order = [(name, layer_type(lines)) for kind, name, lines in items if kind == "LAYER"]
    names = [name for name, _ in order]
    if TOP_LAYER not in names:
        fail(f"the kit's technology LEF has no {TOP_LAYER}")
    above = order[names.index(TOP_LAYER) + 1:]
    return {name for name, kind in above if kind in ("ROUTING", "CUT")}


def referenced_layers(lines):
    return {match.group(1) for line in lines for match in [re.match(r"\s*LAYER\s+(\S+)\s*;", line)] if match}


def trim_lef(text):
    items = lef_blocks(text)
    removed = removed_layers(items)
    kept = []
    for kind, name, lines in items:
        if kind == "LAYER" and name in removed:
            continue
        if kind in ("VIA", "VIARULE") and referenced_layers(lines) & removed:
            continue
        kept.extend(lines)
    return "".join(kept), removed


# ROUTING SET-UP

def trim_tracks(text, removed):
    lines = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*make_tracks\s+(\S+)", line)
        if match and match.group(1) in removed:
            continue
        if not match and line.strip():
            fail(f"unexpected line in the kit's tracks file: {line.strip()}")
        lines.append(line)
    return "".join(lines)


def trim_rc(text, removed):
    lines = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)", line)
        if match and match.group(1) in removed:
            continue
        lines.append(line)
    return "".join(lines)


def kit_setting(config, name):
    match = re.search(r"^export\s+" + name + r"\s*\?=\s*(\S+)", config, re.MULTILINE)
    if not match:
        fail(f"the kit's config.mk does not set {name}")
    return match.group(1)


def routing_layers(fastroute, config):
    values = {
        "MIN_ROUTING_LAYER": kit_setting(config, "MIN_ROUTING_LAYER"),
        "MIN_CLK_ROUTING_LAYER": kit_setting(config, "MIN_CLK_ROUTING_LAYER"),
        "MAX_ROUTING_LAYER": TOP_LAYER,
    }
    text = fastroute
    for name, value in values.items():
        text = text.replace("$::env(" + name + ")", value)
    if "$::env(" in text:
        fail("the kit's routing-layer file reads a variable that is not known here")
    return text


# KLAYOUT

def trim_lyt(text, removed, tech_lef, base):
    gone = "|".join(sorted(removed))

    def layer_map(match):
        entries = re.findall(r"'([^']*)'", match.group(1))
        kept = [entry for entry in entries if not re.match(r"(" + gone + r")(\.\w+)?\s*:", entry)]
        return "<layer-map>layer_map(" + ";".join(f"'{entry}'" for entry in kept) + ")</layer-map>"

    text = re.sub(r"<layer-map>layer_map\((.+?)\)</layer-map>", layer_map, text)
    text = re.sub(r"[ \t]*<connection>[^<]*\b(" + gone + r")\b[^<]*</connection>\n", "", text)
    text = re.sub(r"[ \t]*<symbols>(" + gone + r")='[^']*'</symbols>\n", "", text)
    text = re.sub(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{tech_lef}</lef-files>", text)
    text = re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{base}</base-path>", text)
    return text


def gds_layers(lyt_text, removed):
    numbers = set()
    for name, number in re.findall(r"'(\w+)(?:\.\w+)?\s*:\s*(\d+)/\d+'", lyt_text):
        if name in removed:
            numbers.add(number)
    return numbers


def trim_lyp(text, numbers):
    blocks = re.split(r"(?m)(?=^[ \t]*<properties>)", text)
    kept = []
    for block in blocks:
        match = re.search(r"<source>(\d+)/\d+@", block)
        if block.lstrip().startswith("<properties>") and match and match.group(1) in numbers:
            tail = block.find("</properties>")
            rest = block[tail + len("</properties>"):].lstrip("\n") if tail >= 0 else ""
            kept.append(rest)
            continue
        kept.append(block)
    return "".join(kept)


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Build the seven-metal ASAP7 platform from the installed kit. Every routing and cut layer above M7 "
                    "(M8, M9, V7, V8, V9, Pad) and every via that uses one are taken out of the technology LEF, the "
                    "tracks, the RC set-up and the KLayout layer map and layer properties, and the routing layers are "
                    "set to M2 to M7 for signals and M4 to M7 for clocks. The cell and SRAM LEF, GDS and Liberty are "
                    "copied unchanged. The kit itself is only read, and its DRC deck applies unchanged.",
        epilog="Check the result with flow/check_stack.py --platform OUT --kit KIT. The KLayout technology file names "
               "OUT by absolute path, so build the platform where it is used.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"),
                        help="the installed ASAP7 platform, read only (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/platform",
                        help="folder for the trimmed platform, created if missing (default: build/platform)")
    args = parser.parse_args()

    kit = args.kit
    out = os.path.abspath(args.out)

    tech_text, removed = trim_lef(read(os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")))
    tech_lef = os.path.join(out, "lef", "asap7_tech_7m.lef")
    write(tech_lef, tech_text)

    write(os.path.join(out, "openRoad", "make_tracks.tcl"), trim_tracks(read(os.path.join(kit, "openRoad", "make_tracks.tcl")), removed))
    write(os.path.join(out, "setRC.tcl"), trim_rc(read(os.path.join(kit, "setRC.tcl")), removed))
    write(os.path.join(out, "fastroute.tcl"), routing_layers(read(os.path.join(kit, "fastroute.tcl")), read(os.path.join(kit, "config.mk"))))

    lyt = read(os.path.join(kit, "KLayout", "asap7.lyt"))
    write(os.path.join(out, "KLayout", "asap7.lyt"), trim_lyt(lyt, removed, tech_lef, os.path.join(out, "KLayout")))
    write(os.path.join(out, "KLayout", "asap7.lyp"), trim_lyp(read(os.path.join(kit, "KLayout", "asap7.lyp")), gds_layers(lyt, removed)))

    for flavour in FLAVOURS:
        copy(os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"), os.path.join(out, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
        copy(os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"), os.path.join(out, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
        for corner in CORNERS:
            for group, date in LIBRARY_DATES.items():
                suffix = ".lib" if group == "SEQ" else ".lib.gz"
                name = f"asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_{date}{suffix}"
                copy(os.path.join(kit, "lib", "NLDM", name), os.path.join(out, "lib", name))

    for macro in MACROS:
        copy(os.path.join(kit, "lef", f"{macro}.lef"), os.path.join(out, "lef", f"{macro}.lef"))
        copy(os.path.join(kit, "lib", "NLDM", f"{macro}.lib"), os.path.join(out, "lib", f"{macro}.lib"))

    print(f"trim_stack: {out} without {' '.join(sorted(removed))}")


if __name__ == "__main__":
    main()
