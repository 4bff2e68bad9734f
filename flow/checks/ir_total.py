#!/usr/bin/env python3
# ============================================================================
# ir_total.py
# Static IR drop of tile and top added per rail
# ============================================================================

import json
import os
import re
import sys

LIMIT_PCT = 3.0

# The ir_drop_pct figure and the worst rail of the logs both come from the
# same run, so they must agree to the rounding of the logs' three digits.
AGREEMENT_PCT = 0.01

LEVELS = (
    ("tile", os.environ.get("TILE_OUT", "build/signoff/mbf_tile")),
    ("top", os.environ.get("TOP_OUT", "build/signoff/vryheid_mbf")),
)


class Missing(Exception):
    pass


def read_figure(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict) or "ir_drop_pct" not in figures:
        raise Missing(f"no figure ir_drop_pct in {path}")
    return float(figures["ir_drop_pct"])


def read_log(path):
    fields = {}
    try:
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*(Net|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)", line)
                if match and match.group(1) not in fields:
                    fields[match.group(1)] = match.group(2)
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    for name in ("Net", "Supply voltage", "Worstcase IR drop"):
        if name not in fields:
            raise Missing(f"no '{name}' line in {path}")
    try:
        return fields["Net"], float(fields["Supply voltage"]), float(fields["Worstcase IR drop"])
    except ValueError:
        raise Missing(f"unparsed voltage in {path}")


# Rail -> worst drop in percent of the supply. A ground rail reports a supply
# of 0 V, so every rail is taken against the highest supply of the level.
def read_rails(folder):
    ir = os.path.join(folder, "ir")
    if not os.path.isdir(ir):
        raise Missing(f"no folder {ir}")
    logs = sorted(name for name in os.listdir(ir) if name.endswith(".log"))
    if not logs:
        raise Missing(f"no rail logs in {ir}")
    results = [read_log(os.path.join(ir, name)) for name in logs]
    supply = max(volts for net, volts, drop in results)
    if supply <= 0.0:
        raise Missing(f"no power rail in {ir}")
    return {net: drop / supply * 100.0 for net, volts, drop in results}


def main():
    rails = {}
    failures = []
    try:
        for level, folder in LEVELS:
            figure = read_figure(folder)
            rails[level] = read_rails(folder)
            worst = max(rails[level].values())
            print(f"{level:5s} {folder}: ir_drop_pct {figure:.4f}%, worst rail {worst:.4f}%")
            if abs(figure - worst) > AGREEMENT_PCT:
                failures.append(f"{level} figure {figure:.4f}% differs from its worst rail {worst:.4f}%")
    except Missing as error:
        print(f"CHECK FAIL ir_total: {error}")
        return 1

    if set(rails["tile"]) != set(rails["top"]):
        print(f"CHECK FAIL ir_total: rails differ, tile {sorted(rails['tile'])}, top {sorted(rails['top'])}")
        return 1

    print()
    print(f"{'rail':6s} {'tile %':>8s} {'top %':>8s} {'sum %':>8s} {'limit %':>8s}  result")
    for net in sorted(rails["tile"]):
        tile = rails["tile"][net]
        top = rails["top"][net]
        total = tile + top
        result = "ok" if total <= LIMIT_PCT else "over"
        print(f"{net:6s} {tile:8.4f} {top:8.4f} {total:8.4f} {LIMIT_PCT:8.1f}  {result}")
        if total > LIMIT_PCT:
            failures.append(f"{net} at {total:.3f}%, above {LIMIT_PCT:.1f}%")

    if failures:
        print("CHECK FAIL ir_total: " + "; ".join(failures))
        return 1
    print("CHECK PASS ir_total")
    return 0


if __name__ == "__main__":
    sys.exit(main())
