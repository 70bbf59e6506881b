#!/usr/bin/env python3
"""Routing difference of two DEF files of one design"""

import argparse
import re
import sys
from collections import Counter


def read_section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        sys.exit(f"route_diff: no {name} section")
    body = text[start.end():end.start()]
    items = {}
    for entry in re.split(r"\n\s*-\s+", "\n" + body):
        entry = entry.strip()
        if not entry:
            continue
        name_end = entry.find(" ")
        items[entry[:name_end] if name_end > 0 else entry] = entry
    return items


def segments(entry):
    # Split the wiring at each ROUTED or NEW, and keep every piece with its layer, points and vias
    found = []
    for piece in re.split(r"\s(?:ROUTED|FIXED|COVER|NEW)\s+", entry)[1:]:
        piece = " ".join(piece.replace(";", " ").split())
        layer = piece.split(" ", 1)[0]
        found.append((layer, piece))
    return found


def layers_of(parts):
    layers = set()
    for layer, rest in parts:
        layers.add(layer)
        for via in re.findall(r"\b(VIA\d+\w*|V\d+\w*)\b", rest):
            layers.add(via.split("_")[0])
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--keep", nargs="*", default=["M8", "M9"],
                        help="layers whose special wiring must not change")
    arguments = parser.parse_args()
    print(f"route_diff: comparing {arguments.final} with {arguments.start}")
    start_text = open(arguments.start).read()
    final_text = open(arguments.final).read()
    faults = []

    # Compare the cells
    start_cells = read_section(start_text, "COMPONENTS")
    final_cells = read_section(final_text, "COMPONENTS")
    changed_cells = sorted(name for name in start_cells.keys() | final_cells.keys()
                           if start_cells.get(name) != final_cells.get(name))
    print(f"route_diff: {len(start_cells)} cells at the start, {len(final_cells)} at the end, "
          f"{len(changed_cells)} added, removed, moved or changed")
    for name in changed_cells[:10]:
        print(f"route_diff: cell {name} differs")
    if changed_cells:
        faults.append("cells changed")

    # Compare the supply wiring on the kept layers
    start_special = read_section(start_text, "SPECIALNETS")
    final_special = read_section(final_text, "SPECIALNETS")
    for name in sorted(start_special.keys() | final_special.keys()):
        kept_start = sorted(part for part in segments(start_special.get(name, "")) if part[0] in arguments.keep)
        kept_final = sorted(part for part in segments(final_special.get(name, "")) if part[0] in arguments.keep)
        print(f"route_diff: supply {name}, {len(kept_start)} shapes on {' and '.join(arguments.keep)} at the start, "
              f"{len(kept_final)} at the end")
        if kept_start != kept_final:
            faults.append(f"supply {name} changed on {' or '.join(arguments.keep)}")
        if not kept_start:
            faults.append(f"supply {name} has no shape on {' or '.join(arguments.keep)}, so nothing was compared")

    # Compare the signal wiring
    start_nets = read_section(start_text, "NETS")
    final_nets = read_section(final_text, "NETS")
    added = sorted(final_nets.keys() - start_nets.keys())
    removed = sorted(start_nets.keys() - final_nets.keys())
    rerouted = []
    layer_count = Counter()
    for name in sorted(start_nets.keys() & final_nets.keys()):
        before = segments(start_nets[name])
        after = segments(final_nets[name])
        if Counter(before) != Counter(after):
            rerouted.append(name)
            difference = (Counter(before) - Counter(after)) + (Counter(after) - Counter(before))
            for layer in layers_of(difference.keys()):
                layer_count[layer] += 1
    for name in added:
        for layer in layers_of(segments(final_nets[name])):
            layer_count[layer] += 1
    print(f"route_diff: {len(added)} nets added, {len(removed)} removed, {len(rerouted)} rerouted")
    for name in added:
        print(f"route_diff: added {name}")
    for name in rerouted:
        print(f"route_diff: rerouted {name}")
    for layer in sorted(layer_count):
        print(f"route_diff: layer {layer} changed on {layer_count[layer]} nets")
    kept_signal = sorted(layer for layer in layer_count if layer in arguments.keep)
    if kept_signal:
        faults.append(f"signal wiring changed on {', '.join(kept_signal)}")

    if faults:
        print("route_diff: FAIL, " + "; ".join(faults))
        return 1
    print("route_diff: PASS, no cell and no supply shape on the kept layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
