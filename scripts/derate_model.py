#!/usr/bin/env python3
"""Apply the on-chip variation derate to the output arcs of a block's timing model."""

import argparse
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
OUTPUT_ARCS = ("rising_edge", "falling_edge", "combinational")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def scale_values(line, factor):
    """Scale every number inside the quoted part of a values line."""
    def scale_quoted(match):
        return '"' + NUMBER.sub(lambda number: f"{float(number.group()) * factor:.2f}", match.group(1)) + '"'
    return re.sub(r'"([^"]*)"', scale_quoted, line)


def derate(lines, early, late):
    """Scale the delay tables of output arcs: early groups (with an sdf_cond) by early, the others by late."""
    output = []
    direction = None
    timing = None
    depth = 0
    scaled = 0
    for line in lines:
        text = line.strip()
        if timing is None:
            if text.startswith("pin("):
                direction = None
            elif text.startswith("direction :"):
                direction = text.split(":")[1].strip(" ;")
            if not text.startswith("timing()"):
                output.append(line)
                continue
            timing = {"type": None, "early": False, "lines": []}
            depth = 0
        if text.startswith("timing_type :"):
            timing["type"] = text.split(":")[1].strip(" ;")
        elif text.startswith("sdf_cond :"):
            timing["early"] = True
        timing["lines"].append(line)
        depth += text.count("{") - text.count("}")
        if depth == 0:
            if direction == "output" and timing["type"] in OUTPUT_ARCS:
                output.extend(rescale(timing["lines"], early if timing["early"] else late))
                scaled += 1
            else:
                output.extend(timing["lines"])
            timing = None
    if timing is not None:
        sys.exit("derate_model: a timing group is not closed")
    return output, scaled


def rescale(group, factor):
    """Scale the values of the delay tables inside one timing group."""
    result = []
    in_table = False
    for line in group:
        text = line.strip()
        if text.startswith(DELAY_TABLES):
            in_table = True
        elif in_table and text == "}":
            in_table = False
        elif in_table and ('"' in text):
            line = scale_values(line, factor)
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="timing model, rewritten in place")
    parser.add_argument("--early", type=float, required=True, help="derate of early delays")
    parser.add_argument("--late", type=float, required=True, help="derate of late delays")
    args = parser.parse_args()

    with open(args.liberty) as source:
        lines = source.readlines()
    if not any("Early times stand in the groups with an sdf_cond" in line for line in lines[:10]):
        sys.exit(f"derate_model: {args.liberty} does not mark its early groups by sdf_cond")
    output, scaled = derate(lines, args.early, args.late)
    if scaled == 0:
        sys.exit(f"derate_model: no output arc found in {args.liberty}")
    output.insert(1, f"/* Output arcs derated by {args.early} early and {args.late} late by derate_model.py */\n")
    with open(args.liberty, "w") as target:
        target.writelines(output)
    print(f"derate_model: {scaled} output arc groups of {args.liberty} derated")


if __name__ == "__main__":
    main()
