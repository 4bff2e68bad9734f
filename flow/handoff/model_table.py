#!/usr/bin/env python3
# ============================================================================
# model_table.py
# Models-against-flat table for the integration notes
# ============================================================================
"""Run as: python3 flow/handoff/model_table.py --run R15 [--update doc/integration.rst]

Reads build/flat/compare_MODE_CORNER.txt of the four contexts that make
flat-timing writes and prints, per tile port group, mode and corner, the
range of the model's slack minus the flat slack over the four tiles. With
--update it replaces the generated block of the document."""

import argparse
import re
import sys
from pathlib import Path

CONTEXTS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
ROW = re.compile(r"^(\w+)\s+tile (\d)\s+(.*?)\s{2}(ok.*|FAULT.*)$")
NUMBERS = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([+-]\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([+-]\d+\.\d+)")
BEGIN = ".. begin generated model comparison"
END = ".. end generated model comparison"


class Unreadable(Exception):
    pass


def read_context(mode, corner):
    path = Path("build/flat") / f"compare_{mode}_{corner}.txt"
    if not path.exists():
        raise Unreadable(f"missing {path}")
    groups = {}
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith("group "):
            inside = True
            continue
        if not inside or not line.strip() or line.endswith("outside the tolerance or their bound"):
            continue
        match = ROW.match(line)
        if not match:
            raise Unreadable(f"unparsed line in {path}: {line}")
        group, _, cells, result = match.groups()
        entry = groups.setdefault(group, {"setup": [], "hold": [], "faults": 0, "note": ""})
        numbers = NUMBERS.search(cells)
        if numbers:
            entry["setup"].append(float(numbers.group(3)))
            entry["hold"].append(float(numbers.group(6)))
        elif "no path" in result:
            entry["note"] = "no path"
        elif "model only" in result:
            entry["note"] = "model only"
        if "bound" in result:
            entry["bounded"] = True
        if result.startswith("FAULT"):
            entry["faults"] += 1
    if not groups:
        raise Unreadable(f"no groups in {path}")
    return groups


def span(values):
    if not values:
        return "\\-"
    low, high = min(values), max(values)
    return f"{low:+.3f}" if abs(high - low) < 5e-4 else f"{low:+.3f} to {high:+.3f}"


def block(run):
    lines = [BEGIN, "",
             f"The table below comes from ``make flat-timing`` of run {run} and was written",
             "by ``flow/handoff/model_table.py``. Each figure is the model's slack minus",
             "the flat slack, over the four tiles, in ns. A negative figure is pessimistic.",
             "'within bound' marks a case held to a bound of its own (the Vryheid-MBF",
             "specification, section 11.3).",
             "",
             ".. table:: Tile models against flat timing",
             ""]
    header = ("group", "mode", "corner", "setup", "hold", "result")
    rows = []
    for mode, corner in CONTEXTS:
        for group, entry in read_context(mode, corner).items():
            if entry["faults"]:
                result = f"{entry['faults']} outside"
            else:
                result = entry["note"] or ("within bound" if entry.get("bounded") else "within")
            rows.append((group, mode, corner, span(entry["setup"]), span(entry["hold"]), result))
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines += [rule, "   " + "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Tile models against flat timing")
    parser.add_argument("--run", required=True, help="run whose flat timing is read, e.g. R15")
    parser.add_argument("--update", metavar="RST", help="replace the generated block in this document")
    arguments = parser.parse_args()
    try:
        text = block(arguments.run)
        if arguments.update:
            content = Path(arguments.update).read_text()
            pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
            if len(pattern.findall(content)) != 1:
                raise Unreadable(f"{arguments.update} must hold exactly one generated block")
            Path(arguments.update).write_text(pattern.sub(lambda match: text, content))
        else:
            sys.stdout.write(text)
    except Unreadable as error:
        print(f"model table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
