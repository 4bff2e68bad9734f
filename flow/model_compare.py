#!/usr/bin/env python3
# ============================================================================
# model_compare.py
# Tile models against flat timing, by port group
# ============================================================================
"""Run as: python3 flow/model_compare.py MODE CORNER

Reads build/flat/flatref_MODE_CORNER.txt (flat timing, die ports against the
models' reference pins) and build/flat/model_MODE_CORNER.txt (the top through
the tile's Liberty models), and writes build/flat/compare_MODE_CORNER.txt.
Exits 1 when a group lies outside the tolerance or its own bound, 2 when a table is missing
or has a line it cannot read."""

import re
import sys
from pathlib import Path

# Tolerance in ns: the model may read a slack lower than flat timing by up to
# PESSIMISM, and higher by up to OPTIMISM. The hold allowance covers the
# printed slacks' rounding only.
PESSIMISM = 0.10
OPTIMISM = {"setup": 0.05, "hold": 0.002}

# Two cases lie outside that tolerance by their nature (specification 11.3).
# Each has a bound of its own in the direction it leaves, per corner, set at
# the largest measured size plus a margin; the other direction keeps the
# tolerance above. A corner without a bound stops the script.
#
# One model serves both modes, so it is written with scan_mode free and
# carries the path that scan mode's bypass opens from rst_n straight to the
# synchronous clear logic at the D input of every flip-flop. In func that
# path is held off and rst_n reaches only the tile's reset register, so the
# model reads the reset group's setup far below flat timing.
PESSIMISM_BOUND = {("reset", "func", "setup"): {"slow": 3.50, "fast": 1.20}}

# In shift the reset enters from the pclk side and is bounded by a maximum
# delay that ignores clock latency. A model folds the tile's clock insertion
# into its constraint, so it reads that path's setup high by about the
# insertion.
OPTIMISM_BOUND = {("reset", "shift", "setup"): {"slow": 1.40, "fast": 0.60}}

ROW = re.compile(
    r"^(\w+)\s+tile (\d) (in|out)\s+"
    r"(?:(-?[\d.]+) ns\s+(-?[\d.]+) ns\s+(?:setup|-) (?:hold|-)|none\s+none)\s*$")


def fail(message):
    print(f"model compare: {message}")
    sys.exit(2)


def read_table(path):
    if not path.exists():
        fail(f"missing {path}")
    rows = {}
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith("group "):
            inside = True
            continue
        if not inside or not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        group, tile, _, setup, hold = match.groups()
        rows[(group, tile)] = None if setup is None else (float(setup), float(hold))
    if not rows:
        fail(f"no tile port groups in {path}")
    return rows


def bound(bounds, group, mode, check, corner, tolerance):
    """The case's own bound at this corner, or the tolerance."""
    if (group, mode, check) not in bounds:
        return tolerance
    if corner not in bounds[(group, mode, check)]:
        fail(f"no bound for {group} {mode} {check} at the {corner} corner")
    return bounds[(group, mode, check)][corner]


def main():
    if len(sys.argv) != 3:
        fail("usage: model_compare.py MODE CORNER")
    mode, corner = sys.argv[1:]
    folder = Path("build/flat")
    flat = read_table(folder / f"flatref_{mode}_{corner}.txt")
    model = read_table(folder / f"model_{mode}_{corner}.txt")
    if set(flat) != set(model):
        fail(f"the tables name different groups: {sorted(set(flat) ^ set(model))}")

    lines = [f"Tile models against flat timing, {mode} mode, {corner} corner, slack in ns",
             f"tolerance: the model at most {PESSIMISM:.2f} below flat, at most "
             f"{OPTIMISM['setup']:.2f} above in setup and {OPTIMISM['hold']:.2f} in hold",
             "bounds of their own: " + ("; ".join(
                 [f"{g} {c} at most {bound(PESSIMISM_BOUND, g, m, c, corner, 0):.2f} below"
                  for g, m, c in PESSIMISM_BOUND if m == mode] +
                 [f"{g} {c} at most {bound(OPTIMISM_BOUND, g, m, c, corner, 0):.2f} above"
                  for g, m, c in OPTIMISM_BOUND if m == mode]) or "none"),
             "",
             f"{'group':<8} {'tile':<6} {'flat setup':>10} {'model':>8} {'diff':>7} "
             f"{'flat hold':>10} {'model':>8} {'diff':>7}  result"]
    faults = 0
    for (group, tile), flat_row in flat.items():
        model_row = model[(group, tile)]
        label = f"{group:<8} tile {tile}"
        if flat_row is None and model_row is None:
            lines.append(f"{label} {'none':>10} {'none':>8} {'':>7} {'none':>10} {'none':>8} {'':>7}  ok, no path")
            continue
        if model_row is None:
            lines.append(f"{label} {flat_row[0]:10.3f} {'none':>8} {'':>7} "
                         f"{flat_row[1]:10.3f} {'none':>8} {'':>7}  FAULT, no arc in the model")
            faults += 1
            continue
        if flat_row is None:
            lines.append(f"{label} {'none':>10} {model_row[0]:8.3f} {'':>7} "
                         f"{'none':>10} {model_row[1]:8.3f} {'':>7}  ok, model only")
            continue
        notes = []
        bounded = []
        cells = []
        for check, flat_value, model_value in zip(("setup", "hold"), flat_row, model_row):
            diff = model_value - flat_value
            cells.append(f"{flat_value:10.3f} {model_value:8.3f} {diff:+7.3f}")
            low = bound(PESSIMISM_BOUND, group, mode, check, corner, PESSIMISM)
            high = bound(OPTIMISM_BOUND, group, mode, check, corner, OPTIMISM[check])
            if diff < -low - 5e-4:
                notes.append(f"{check} pessimistic")
            elif diff > high + 5e-4:
                notes.append(f"{check} optimistic")
            elif low != PESSIMISM or high != OPTIMISM[check]:
                bounded.append(f"{check} held to its bound, {low:.2f} below and {high:.2f} above")
        faults += bool(notes)
        result = "FAULT, " + ", ".join(notes) if notes else ", ".join(["ok"] + bounded)
        lines.append(f"{label} {cells[0]} {cells[1]}  {result}")

    lines += ["", f"{faults} groups outside the tolerance or their bound"]
    text = "\n".join(lines) + "\n"
    (folder / f"compare_{mode}_{corner}.txt").write_text(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
