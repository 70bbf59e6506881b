#!/usr/bin/env python3
"""GDS merge"""

import argparse
import pathlib
import re
import sys

import klayout.db as db

CELL_VTS = ("L", "SL")
MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64")
WITHDRAWN = "fakeram_256x128"


def lef_macros(path):
    names = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="run-time copy of the ASAP7 platform")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="routed DEF")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="GDS to write")
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may stay without layout")
    args = parser.parse_args()
    kit = args.kit.resolve()

    # Name the views
    lef_files = [kit / "lef" / "asap7_tech_1x_201209.lef"]
    lef_files += [kit / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in CELL_VTS]
    lef_files += [kit / "lef" / f"{macro}.lef" for macro in MACROS]
    gds_files = [kit / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in CELL_VTS]
    for path in lef_files + gds_files + [args.def_file]:
        if not path.is_file():
            sys.exit(f"gds: FAIL {path} is missing")

    # Take the layer map from the platform
    # The LEF paths in the layer file count from the DEF's folder, so they are replaced here by absolute ones. A DEF
    # read with a wrong LEF path loses its vias with only a warning.
    technology = db.Technology()
    technology.load(str(kit / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False

    # Read the routed design
    print(f"gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.top_cell()
    print(f"gds: top cell {top.name}, {layout.cells()} cells")

    # Empty the cells drawn from LEF
    # Their layout comes from the kit's GDS below. Via cells made from the DEF are kept.
    masters = set()
    for path in lef_files[1:]:
        masters |= lef_macros(path)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()

    # Merge the cell layouts
    for path in gds_files:
        print(f"gds: merging {path.name}")
        layout.read(str(path))

    # Refuse cells without layout
    allowed = re.compile(args.allow_empty)
    empty = []
    used = set(top.called_cells())
    for cell in layout.each_cell():
        if cell.cell_index() in used and cell.is_empty() and not cell.name.startswith("VIA"):
            if allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout in the kit and stays empty")
            else:
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds: FAIL {len(empty)} cells without layout, first {sorted(empty)[:5]}")

    # Refuse the withdrawn macro
    if any(WITHDRAWN in cell.name for cell in layout.each_cell()):
        sys.exit(f"gds: FAIL the layout holds {WITHDRAWN}")

    # Write the top cell and what it calls
    if layout.top_cells() != [top]:
        names = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
        print(f"gds: dropping {len(names)} cells that the design does not use")
    # Leave the date fields at zero, so that the same DEF always gives the same bytes.
    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.gds2_write_timestamps = False
    writer.select_cell(top.cell_index())
    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out), writer)
    print(f"gds: wrote {args.out} ({args.out.stat().st_size} bytes)")


if __name__ == "__main__":
    main()
