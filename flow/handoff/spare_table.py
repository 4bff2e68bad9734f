#!/usr/bin/env python3
# ============================================================================
# spare_table.py
# Spare cell tables of both levels from their DEF
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

BEGIN = ".. begin generated spare tables"
END = ".. end generated spare tables"

LEVELS = (
    ("mbf_tile", "build/mbf_tile/final.def"),
    ("vryheid_mbf", "build/vryheid_mbf/final.def"),
)

# Cell of each kind, and the tie cell that each of its inputs must sit on
KINDS = {
    "nand2": ("sg13g2_nand2_1", {"A": "sg13g2_tiehi", "B": "sg13g2_tiehi"}),
    "nor2": ("sg13g2_nor2_1", {"A": "sg13g2_tielo", "B": "sg13g2_tielo"}),
    "inv": ("sg13g2_inv_1", {"A": "sg13g2_tielo"}),
    "mux2": ("sg13g2_mux2_1", {"A0": "sg13g2_tielo", "A1": "sg13g2_tielo", "S": "sg13g2_tiehi"}),
    "buf": ("sg13g2_buf_1", {"A": "sg13g2_tielo"}),
    "flop": ("sg13g2_dfrbp_1", {"D": "sg13g2_tielo", "RESET_B": "sg13g2_tiehi"}),
    "tiehi": ("sg13g2_tiehi", {}),
    "tielo": ("sg13g2_tielo", {}),
}
TIE_OUTPUTS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
OUTPUTS = {"nand2": ("Y",), "nor2": ("Y",), "inv": ("Y",), "mux2": ("X",), "buf": ("X",),
           "flop": ("Q", "Q_N")}

SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")
COMPONENT = re.compile(r"(\S+) (\S+)(?: .*?)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Unreadable(Exception):
    pass


class Fault(Exception):
    pass


# ============================================================================
# DEF reading
# ============================================================================

def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path} has no {name} section")
    entries = re.split(r"^\s*- ", match.group(2), flags=re.M)[1:]
    if len(entries) != int(match.group(1)):
        raise Unreadable(f"{path} declares {match.group(1)} {name} and holds {len(entries)}")
    return entries


def read_def(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS")
    dbu = int(units.group(1))

    # Every component is read, so that a spare's tie cell can be named
    masters = {}
    spares = {}
    for entry in section(text, "COMPONENTS", path):
        flat = " ".join(entry.split())
        name, master = flat.split()[:2]
        masters[name] = master
        if not SPARE_NAME.fullmatch(name):
            continue
        match = COMPONENT.match(flat)
        if not match:
            raise Unreadable(f"spare {name} has no placement in {path}")
        spares[name] = {"master": master, "x": int(match.group(3)) / dbu, "y": int(match.group(4)) / dbu}

    # Net of each spare pin, and the pins on each such net
    pin_nets = {}
    net_pins = {}
    for entry in section(text, "NETS", path):
        head = entry.split("+", 1)[0]
        if "spare_" not in head:
            continue
        net = head.split()[0]
        pins = CONNECTION.findall(head)
        net_pins[net] = pins
        for inst, pin in pins:
            if inst in spares:
                pin_nets[(inst, pin)] = net
    return masters, spares, pin_nets, net_pins


# ============================================================================
# Checks
# ============================================================================

def islands_of(level, masters, spares, pin_nets, net_pins):
    if not spares:
        raise Fault(f"{level} has no spare cell")

    islands = defaultdict(dict)
    for name, spare in spares.items():
        island, kind = SPARE_NAME.fullmatch(name).groups()
        if kind not in KINDS:
            raise Fault(f"{level}: {name} is of no known kind")
        if spare["master"] != KINDS[kind][0]:
            raise Fault(f"{level}: {name} is a {spare['master']}, not a {KINDS[kind][0]}")
        islands[int(island)][kind] = name

    for island, cells in sorted(islands.items()):
        missing = [kind for kind in KINDS if kind not in cells]
        if missing:
            raise Fault(f"{level}: island {island} lacks {', '.join(missing)}")
        for kind, name in cells.items():
            # A spare whose output drives a load is used by a fix, and its
            # inputs are then the fix's. A free one keeps every input tied.
            loads = [other for pin in OUTPUTS.get(kind, ())
                     for other in net_pins.get(pin_nets.get((name, pin)), []) if other[0] != name]
            spares[name]["used"] = bool(loads)
            if loads:
                continue
            for pin, tie in KINDS[kind][1].items():
                net = pin_nets.get((name, pin))
                if net is None:
                    raise Fault(f"{level}: input {pin} of {name} is open")
                ties = [inst for inst, other in net_pins[net]
                        if masters.get(inst) == tie and other == TIE_OUTPUTS[tie]]
                if not ties:
                    raise Fault(f"{level}: input {pin} of {name} is on net {net}, which has no {tie}")
        if (cells["flop"], "CLK") not in pin_nets:
            raise Fault(f"{level}: the clock pin of {cells['flop']} is open")
    return islands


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


def block(run, levels):
    sources = " and ".join(path for level, path, spares, islands in levels)
    lines = [
        BEGIN,
        f".. Written by flow/handoff/spare_table.py from {sources} ({run}). Do not edit by hand.",
    ]
    for level, path, spares, islands in levels:
        count = sum(len(cells) for cells in islands.values())
        lines += [
            "",
            f"In run {run} ``{level}`` holds {len(islands)} islands of {count} spare cells, "
            "listed below with their lower left corners in um.",
            "",
        ]
        rows = []
        for island, cells in sorted(islands.items()):
            for kind in KINDS:
                name = cells[kind]
                spare = spares[name]
                rows.append([f"``{name}``", str(island), spare["master"], f"{spare['x']:,.2f}", f"{spare['y']:,.2f}",
                             "used" if spare["used"] else "free"])
        lines += rst_table(f"Spare cells of {level}", ["instance", "island", "cell", "x (um)", "y (um)", "state"], rows)
        used = {island: [kind for kind in KINDS if spares[cells[kind]]["used"]] for island, cells in islands.items()}
        if any(used.values()):
            lines += ["", f"The fix uses {sum(len(kinds) for kinds in used.values())} of these cells. "
                      "The table below gives the gates left free in each island that it uses.", ""]
            rows = []
            for island, kinds in sorted(used.items()):
                if kinds:
                    free = [kind for kind in KINDS if kind not in kinds and not kind.startswith("tie")]
                    rows.append([str(island), ", ".join(kinds), ", ".join(free) or "none"])
            lines += rst_table(f"Spares left in the islands that the fix uses ({level})",
                               ["island", "used", "left"], rows)
    lines.append(END)
    return "\n".join(lines) + "\n"


def update(document, text):
    with open(document) as file:
        content = file.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if len(pattern.findall(content)) != 1:
        raise Unreadable(f"{document} must hold exactly one generated spare block")
    with open(document, "w") as file:
        file.write(pattern.sub(lambda match: text, content))


def main():
    parser = argparse.ArgumentParser(description="Spare cell tables of both levels")
    parser.add_argument("--tile-def", default=LEVELS[0][1])
    parser.add_argument("--top-def", default=LEVELS[1][1])
    parser.add_argument("--run", required=True, help="run that wrote the DEFs, e.g. R20")
    parser.add_argument("--update", metavar="RST", help="replace the generated block in this document")
    arguments = parser.parse_args()

    try:
        levels = []
        for level, path in ((LEVELS[0][0], arguments.tile_def), (LEVELS[1][0], arguments.top_def)):
            masters, spares, pin_nets, net_pins = read_def(path)
            islands = islands_of(level, masters, spares, pin_nets, net_pins)
            levels.append((level, path, spares, islands))
        text = block(arguments.run, levels)
        if arguments.update:
            update(arguments.update, text)
        else:
            sys.stdout.write(text)
    except (Unreadable, Fault) as error:
        print(f"spare table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
