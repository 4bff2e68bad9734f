#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Die pin tables of the routed top from its DEF
# ============================================================================

import argparse
import re
import sys
import textwrap
from collections import defaultdict

BEGIN = ".. begin generated pin tables"
END = ".. end generated pin tables"

# A signal pin within this distance of a die edge lies on that edge.
EDGE_TOLERANCE_UM = 2.0

# Pins of one bus further apart than this along an edge start a new group.
GROUP_GAP_UM = 100.0

EDGE_ORDER = ("south", "west", "east", "north")


class Unreadable(Exception):
    pass


# ============================================================================
# DEF reading
# ============================================================================

def read_def(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path} has no UNITS, DIEAREA or PINS section")

    dbu = int(units.group(1))
    die_um = [int(value) / dbu for value in die.groups()]
    declared = int(section.group(1))

    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not shapes:
            raise Unreadable(f"pin {name} has no placement or no shape")
        if place.group(3) != "N":
            raise Unreadable(f"pin {name} has orientation {place.group(3)}, only N is read")
        x0, y0 = int(place.group(1)), int(place.group(2))
        rects = []
        for layer, *corners in shapes:
            xl, yl, xh, yh = (int(value) for value in corners)
            rects.append((layer, (x0 + xl) / dbu, (y0 + yl) / dbu, (x0 + xh) / dbu, (y0 + yh) / dbu))
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "rects": rects})

    if len(pins) != declared:
        raise Unreadable(f"{path} declares {declared} pins and holds {len(pins)}")
    return die_um, pins


# ============================================================================
# Signal pins
# ============================================================================

def edge_of(rect, die):
    layer, xl, yl, xh, yh = rect
    distances = {
        "south": yl - die[1],
        "north": die[3] - yh,
        "west": xl - die[0],
        "east": die[2] - xh,
    }
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE_UM:
        return None
    return edge


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bits_text(base, indices):
    if indices == [None]:
        return f"``{base}``"
    ordered = sorted(indices)
    runs = []
    start = previous = ordered[0]
    for index in ordered[1:]:
        if index != previous + 1:
            runs.append((start, previous))
            start = index
        previous = index
    runs.append((start, previous))
    parts = [f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs)]
    return f"``{base}[{','.join(parts)}]``"


def signal_rows(die, pins):
    # (edge, layer, bus) -> [(position along the edge, bit)]
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rect = pin["rects"][0]
        edge = edge_of(rect, die)
        if edge is None:
            raise Unreadable(f"pin {pin['name']} lies on no die edge")
        layer, xl, yl, xh, yh = rect
        along = (xl + xh) / 2 if edge in ("south", "north") else (yl + yh) / 2
        base, bit = split_name(pin["name"])
        groups[(edge, layer, base)].append((along, bit))

    rows = []
    for (edge, layer, base), members in groups.items():
        members.sort()
        cluster = [members[0]]
        for member in members[1:]:
            if member[0] - cluster[-1][0] > GROUP_GAP_UM:
                rows.append((edge, layer, base, cluster))
                cluster = []
            cluster.append(member)
        rows.append((edge, layer, base, cluster))

    rows.sort(key=lambda row: (EDGE_ORDER.index(row[0]), row[3][0][0]))
    table = []
    for edge, layer, base, cluster in rows:
        positions = [along for along, bit in cluster]
        pitch = min((b - a for a, b in zip(positions, positions[1:])), default=None)
        table.append([
            edge,
            layer,
            bits_text(base, [bit for along, bit in cluster]),
            str(len(cluster)),
            f"{positions[0]:,.2f}" if len(positions) == 1 else f"{positions[0]:,.2f} to {positions[-1]:,.2f}",
            f"{pitch:.2f}" if pitch is not None else "\\-",
        ])
    return table


def edge_counts(die, pins):
    counts = defaultdict(int)
    layers = defaultdict(set)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin["rects"][0], die)
        counts[edge] += 1
        layers[edge].add(pin["rects"][0][0])
    return [[edge, str(counts[edge]), ", ".join(sorted(layers[edge]))] for edge in EDGE_ORDER if counts[edge]]


# ============================================================================
# Supply pins
# ============================================================================

# Supply pins are straps across the die. Each strap is one long shape, and
# the short shapes at its ends are left out.
def supply_rows(die, pins):
    table = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = defaultdict(list)
        for layer, xl, yl, xh, yh in pin["rects"]:
            width, height = xh - xl, yh - yl
            if width >= 0.5 * (die[2] - die[0]):
                straps[(layer, "east-west")].append((yl, yh, xl, xh))
            elif height >= 0.5 * (die[3] - die[1]):
                straps[(layer, "north-south")].append((xl, xh, yl, yh))
        if not straps:
            raise Unreadable(f"supply pin {pin['name']} has no strap across the die")
        for (layer, direction), shapes in sorted(straps.items()):
            shapes.sort()
            centres = [(low + high) / 2 for low, high, start, end in shapes]
            widths = {round(high - low, 3) for low, high, start, end in shapes}
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            axis = "y" if direction == "east-west" else "x"
            table.append([
                f"``{pin['name']}``",
                layer,
                direction,
                str(len(shapes)),
                "/".join(f"{width:g}" for width in sorted(widths)),
                "/".join(f"{pitch:g}" for pitch in sorted(pitches)) or "\\-",
                f"{axis} = {centres[0]:,.2f} to {centres[-1]:,.2f}",
                f"{min(s[2] for s in shapes):,.2f} to {max(s[3] for s in shapes):,.2f}",
            ])
    return table


# ============================================================================
# Output
# ============================================================================

def rst_table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines


def block(path, run, die, pins):
    lines = [
        BEGIN,
        f".. Written by flow/handoff/pin_table.py from {path} ({run}). Do not edit by hand.",
        "",
        textwrap.fill(
            f"The die is {die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um with its origin at the "
            f"south-west corner. The tables below were written from the routed top of run {run}, "
            "and positions are pin centres along the edge in um.", width=76),
        "",
    ]
    lines += rst_table("Signal pins per edge", ["edge", "pins", "layers"], edge_counts(die, pins))
    lines += ["", "Each bus is listed below with its pins in the order of their positions."]
    lines += [""]
    lines += rst_table("Signal pins by edge and layer",
                       ["edge", "layer", "pins", "count", "position (um)", "pitch (um)"],
                       signal_rows(die, pins))
    lines += ["", "The supply pins are straps that cross the whole die, as listed below."]
    lines += [""]
    lines += rst_table("Supply pins",
                       ["net", "layer", "direction", "straps", "width (um)", "pitch (um)",
                        "centres (um)", "extent (um)"],
                       supply_rows(die, pins))
    lines.append(END)
    return "\n".join(lines) + "\n"


def update(document, text):
    with open(document) as file:
        content = file.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if len(pattern.findall(content)) != 1:
        raise Unreadable(f"{document} must hold exactly one generated pin block")
    with open(document, "w") as file:
        file.write(pattern.sub(lambda match: text, content))


def main():
    parser = argparse.ArgumentParser(description="Die pin tables of the routed top")
    parser.add_argument("--def", dest="def_path", default="build/vryheid_mbf/final.def")
    parser.add_argument("--run", required=True, help="run that wrote the DEF, e.g. R9")
    parser.add_argument("--update", metavar="RST", help="replace the generated block in this document")
    arguments = parser.parse_args()

    try:
        die, pins = read_def(arguments.def_path)
        text = block(arguments.def_path, arguments.run, die, pins)
        if arguments.update:
            update(arguments.update, text)
        else:
            sys.stdout.write(text)
    except Unreadable as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
