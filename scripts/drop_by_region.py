#!/usr/bin/env python3
"""Largest static drop of each rail in each band, from sign-off's voltage maps."""

import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY_V = 0.7
CHANNEL_SITES = 224
SITE_UM = 0.054
LINE_HEIGHT_UM = 42.0


def read_bands(def_path):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    meta_x = None
    bank0_top = None
    bank1_bottom = None
    pattern = r"u_line_buffer\.u_(data|meta)_b(\d)\S*\.u_ram fakeram_256x64 \+ \S+ \( (\d+) (\d+) \)"
    for kind, bank, x, y in re.findall(pattern, text):
        x, y = int(x) / units, int(y) / units
        if kind == "meta":
            meta_x = x
        if bank == "0":
            bank0_top = max(bank0_top or 0.0, y + LINE_HEIGHT_UM)
        else:
            bank1_bottom = y if bank1_bottom is None else min(bank1_bottom, y)
    if meta_x is None or bank0_top is None or bank1_bottom is None:
        sys.exit(f"drop: no line-buffer columns in {def_path}")
    return meta_x - CHANNEL_SITES * SITE_UM, bank1_bottom, bank0_top


def band_of(x, y, bands):
    west_edge, south_edge, north_edge = bands
    if x < west_edge:
        return "west"
    if y < south_edge:
        return "south"
    if y >= north_edge:
        return "north"
    return "channels"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan or final DEF, for the bands")
    parser.add_argument("ir_folder", type=Path, help="sign-off's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    args = parser.parse_args()
    bands = read_bands(args.def_file)
    names = ["west", "south", "north", "channels"]
    print(f"drop: bands from {args.def_file}: west below x {bands[0]:.2f}, south below y {bands[1]:.2f}, "
          f"north from y {bands[2]:.2f} um")
    for rail in ("VDD", "VSS"):
        path = args.ir_folder / f"{rail}.voltage.csv"
        if not path.is_file():
            sys.exit(f"drop: {path} is missing")
        worst = {name: (0.0, None) for name in names}
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                try:
                    x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"drop: unparsed line in {path}: {row}")
                drop = SUPPLY_V - volts if rail == "VDD" else volts
                band = band_of(x, y, bands)
                if drop > worst[band][0]:
                    worst[band] = (drop, (row["Instance"], x, y))
        for name in names:
            drop, where = worst[name]
            place = f" at {where[0]} ({where[1]:.2f}, {where[2]:.2f})" if where else ""
            print(f"drop: {rail} {name:8s} {100 * drop / SUPPLY_V:.3f}% ({1000 * drop:.2f} mV){place}")


if __name__ == "__main__":
    main()
