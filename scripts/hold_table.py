#!/usr/bin/env python3
"""Hold slack of sign-off's worst endpoints against the layout tool's own figures."""

import argparse
import re
import sys

END_LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def read_endpoint_report(path):
    """Read a report_checks -format end listing, keeping the worst slack of each endpoint in ps."""
    slacks = {}
    with open(path) as report:
        for line in report:
            match = END_LINE.match(line.strip())
            if match:
                name = match.group(1)
                slack = float(match.group(5))
                slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        sys.exit(f"hold_table: no endpoint lines in {path}")
    return slacks


def read_signoff_facts(path):
    """Read sign-off's hold slacks (ns) from its timing facts file, keeping the worst of each endpoint in ps."""
    slacks = {}
    starts = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold":
                name = fields[5]
                slack = float(fields[4]) * 1000.0
                if slack < slacks.get(name, float("inf")):
                    slacks[name] = slack
                    starts[name] = fields[6]
    if not slacks:
        sys.exit(f"hold_table: no hold slack lines in {path}")
    return slacks, starts


def endpoint_class(start, end):
    """Name the class of a hold path from its start and end."""
    if end.endswith("/SI"):
        return "scan link from a port" if "/" not in start else "scan link"
    if "/" not in start:
        return "input port to first register"
    if "/" not in end:
        return "register to output port"
    return "register to register"


def figure(slacks, name):
    return f"{slacks[name]:+.1f}" if name in slacks else "over 30"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="endpoint report on the global routes")
    parser.add_argument("--extracted", required=True, help="endpoint report on the repair stage's extraction")
    parser.add_argument("--signoff", required=True, help="sign-off timing facts (sta.tsv) of the same corner")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    estimate = read_endpoint_report(args.estimate)
    extracted = read_endpoint_report(args.extracted)
    signoff, starts = read_signoff_facts(args.signoff)
    print(f"hold_table: {len(estimate)} estimated, {len(extracted)} extracted, {len(signoff)} sign-off endpoints",
          file=sys.stderr)

    worst = sorted(signoff, key=signoff.get)[: args.count]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ["Endpoint", "Class", "Global routes (ps)", "Repair stage extraction (ps)", "Sign-off (ps)"]:
        prefix = "   * - " if heading == "Endpoint" else "     - "
        print(prefix + heading)
    for name in worst:
        print(f"   * - ``{name}``")
        print(f"     - {endpoint_class(starts[name], name)}")
        print(f"     - {figure(estimate, name)}")
        print(f"     - {figure(extracted, name)}")
        print(f"     - {signoff[name]:+.1f}")


if __name__ == "__main__":
    main()
