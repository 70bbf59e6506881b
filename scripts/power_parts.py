#!/usr/bin/env python3
"""Power by part from sign-off's per-instance power report."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

PARTS = ["macros", "scan flops", "other flops", "clock tree", "other buffers", "logic", "clock gates"]


def part_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if re.match(r"clk(buf|load|inv)?_", instance):
        return "clock tree"
    if cell.startswith("SDFH"):
        return "scan flops"
    if cell.startswith("DFF"):
        return "other flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(BUF|INV|HB)", cell):
        return "other buffers"
    if cell.startswith(("FILLER", "TAPCELL")):
        return None
    return "logic"


def read_level(folder):
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    for path in (table, report):
        if not path.is_file():
            sys.exit(f"power: {path} is missing")
    totals = {part: 0.0 for part in PARTS}
    counts = {part: 0 for part in PARTS}
    leakage = 0.0
    with open(table, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                power = float(row["total_w"])
                cell_leakage = float(row["leakage_w"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"power: unparsed line in {table}: {row}")
            part = part_of(row["instance"], row["cell"])
            if part is None:
                continue
            totals[part] += power * 1e3
            counts[part] += 1
            if part != "macros":
                leakage += cell_leakage * 1e3
    figures = json.load(open(report))["figures"]
    if "macro_power_mw" not in figures or "power_mw" not in figures:
        sys.exit(f"power: {report} holds no macro_power_mw or power_mw")

    # The sign-off total counts the macro power that the limits add for the static drop, beyond the Liberty views.
    added = figures["macro_power_mw"] - totals["macros"]
    return totals, counts, leakage, added, figures["power_mw"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folders, one a level")
    args = parser.parse_args()
    levels = [(folder.name, read_level(folder)) for folder in args.folders]

    print("| Part | " + " | ".join(f"{name} (mW)" for name, _ in levels) + " |")
    print("|---|" + "---|" * len(levels))
    for part in PARTS:
        cells = [f"{level[0][part]:.2f} ({level[1][part]} cells)" for _, level in levels]
        print(f"| {part} | " + " | ".join(cells) + " |")
    print("| macro power added for the drop | " + " | ".join(f"{level[3]:.2f}" for _, level in levels) + " |")
    print("| standard-cell leakage, in the parts above | " + " | ".join(f"{level[2]:.3f}" for _, level in levels) + " |")
    print("| total | " + " | ".join(f"{level[4]:.2f}" for _, level in levels) + " |")
    for name, level in levels:
        summed = sum(level[0].values()) + level[3]
        if abs(summed - level[4]) > 0.01 * level[4]:
            sys.exit(f"power: the parts of {name} add up to {summed:.2f} mW, sign-off's total is {level[4]:.2f} mW")


if __name__ == "__main__":
    main()
