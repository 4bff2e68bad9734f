#!/usr/bin/env python3
# ============================================================================
# model_compare.py
# Tile models against flat timing, by port group
# ============================================================================
"""Run as: python3 flow/model_compare.py MODE CORNER

Reads build/flat/flatref_MODE_CORNER.txt (flat timing, die ports against the
models' reference pins) and build/flat/model_MODE_CORNER.txt (the top through
the tile's Liberty models), and writes build/flat/compare_MODE_CORNER.txt.
Exits 1 when a group lies outside the tolerance, 2 when a table is missing
or has a line it cannot read."""

import re
import sys
from pathlib import Path

# Tolerance in ns: the model may read a slack lower than flat timing by up to
# PESSIMISM, and higher by up to OPTIMISM. The hold allowance covers the
# printed slacks' rounding only.
PESSIMISM = 0.10
OPTIMISM = {"setup": 0.05, "hold": 0.002}

# One model serves both modes, so it carries the reset path that scan mode
# opens into every register's asynchronous reset. In func that path is held
# off, and the model reads the reset group's setup far below flat timing.
UNBOUNDED_PESSIMISM = {("reset", "func", "setup")}

# In shift the reset enters from the pclk side and is bounded by a maximum
# delay that ignores clock latency. A model folds the tile's clock insertion
# into its constraint, so it reads that path's setup high by about the
# insertion. Flat timing signs the path off.
UNBOUNDED_OPTIMISM = {("reset", "shift", "setup")}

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
        cells = []
        for check, flat_value, model_value in zip(("setup", "hold"), flat_row, model_row):
            diff = model_value - flat_value
            cells.append(f"{flat_value:10.3f} {model_value:8.3f} {diff:+7.3f}")
            if diff < -PESSIMISM - 5e-4 and (group, mode, check) not in UNBOUNDED_PESSIMISM:
                notes.append(f"{check} pessimistic")
            elif diff > OPTIMISM[check] + 5e-4 and (group, mode, check) not in UNBOUNDED_OPTIMISM:
                notes.append(f"{check} optimistic")
        faults += bool(notes)
        lines.append(f"{label} {cells[0]} {cells[1]}  " + ("ok" if not notes else "FAULT, " + ", ".join(notes)))

    lines += ["", f"{faults} groups outside the tolerance"]
    text = "\n".join(lines) + "\n"
    (folder / f"compare_{mode}_{corner}.txt").write_text(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
