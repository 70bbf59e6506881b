#!/usr/bin/env python3
# Spare group cover and distance

import argparse
import heapq
import sys

import numpy


def read_rows(path):
    rows = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            x, y, site_width, count, height = (float(value) for value in fields)
            rows.append((x, y, site_width, int(count), height))
    if not rows:
        sys.exit(f"spares: no rows in {path}")
    return rows


def sample_rows(rows, step):
    # Sample every row at its own centre line, ends included
    points = []
    for x, y, site_width, count, height in rows:
        first = x + site_width / 2
        last = x + site_width * (count - 0.5)
        along = numpy.arange(first, last, step)
        along = numpy.append(along, last)
        points.append(numpy.column_stack([along, numpy.full(len(along), y + height / 2)]))
    return numpy.vstack(points)


def cover(arguments):
    rows = read_rows(arguments.rows)
    points = sample_rows(rows, arguments.step)

    # Take candidate centres on every fourth row, clear of the row ends
    # A group fills the candidate's row and the rows above and below it.
    candidates = []
    for index, (x, y, site_width, count, height) in enumerate(rows):
        if round(y / height) % 4 != 1:
            continue
        start = x + arguments.clearance
        end = x + site_width * count - arguments.clearance
        for along in numpy.arange(start, end + 1e-9, 2 * arguments.step):
            candidates.append((along, y + height / 2))
    candidates = numpy.array(candidates)
    print(f"spares: {len(points)} row points, {len(candidates)} candidate centres, radius {arguments.radius} um")

    # List the points that each candidate reaches
    reach = []
    for centre in candidates:
        distance = numpy.abs(points[:, 0] - centre[0]) + numpy.abs(points[:, 1] - centre[1])
        reach.append(numpy.flatnonzero(distance <= arguments.radius))

    # Choose centres greedily, the candidate that reaches most open points first
    open_points = numpy.ones(len(points), dtype=bool)
    heap = [(-len(reached), index) for index, reached in enumerate(reach)]
    heapq.heapify(heap)
    chosen = []
    while open_points.any():
        if not heap:
            sys.exit("spares: the candidates cannot reach every row point")
        gain, index = heapq.heappop(heap)
        actual = int(open_points[reach[index]].sum())
        if actual == 0:
            continue
        if heap and actual < -heap[0][0]:
            heapq.heappush(heap, (-actual, index))
            continue
        chosen.append(index)
        open_points[reach[index]] = False

    # Drop centres whose points are all reached by others
    reached_count = numpy.zeros(len(points), dtype=int)
    for index in chosen:
        reached_count[reach[index]] += 1
    kept = []
    for index in reversed(chosen):
        if (reached_count[reach[index]] > 1).all():
            reached_count[reach[index]] -= 1
        else:
            kept.append(index)
    kept.sort(key=lambda index: (candidates[index][1], candidates[index][0]))
    print(f"spares: {len(chosen)} centres chosen, {len(kept)} kept")
    with open(arguments.out, "w") as output:
        for index in kept:
            output.write(f"{candidates[index][0]:.3f} {candidates[index][1]:.3f}\n")


def distance(arguments):
    rows = read_rows(arguments.rows)
    groups = {}
    with open(arguments.cells) as source:
        for line in source:
            fields = line.split()
            if fields:
                groups.setdefault(fields[0], []).append((float(fields[1]), float(fields[2])))
    if not groups:
        print("spares: no complete group to measure from")
        return 1
    names = sorted(groups)
    centres = numpy.array([numpy.mean(groups[name], axis=0) for name in names])
    cells = [numpy.array(groups[name]) for name in names]
    reach = max(numpy.abs(cell - centre).sum(axis=1).max() for cell, centre in zip(cells, centres))

    # Measure every row site against the groups near its row
    # The distance to a group is the largest distance to any of its cells, so that the whole group lies within it.
    worst = (-1.0, 0.0, 0.0)
    beyond = 0
    sites = 0
    for x, y, site_width, count, height in rows:
        row_y = y + height / 2
        along = x + site_width * (numpy.arange(count) + 0.5)
        near = numpy.flatnonzero(numpy.abs(centres[:, 1] - row_y) <= arguments.limit + reach + 1.0)
        if len(near) == 0:
            best = numpy.full(count, numpy.inf)
        else:
            low = numpy.array([(cells[index][:, 0] - numpy.abs(cells[index][:, 1] - row_y)).min() for index in near])
            high = numpy.array([(cells[index][:, 0] + numpy.abs(cells[index][:, 1] - row_y)).max() for index in near])
            best = numpy.maximum(along[:, None] - low[None, :], high[None, :] - along[:, None]).min(axis=1)
        sites += count
        beyond += int((best > arguments.limit).sum())
        index = int(best.argmax())
        if best[index] > worst[0]:
            worst = (float(best[index]), float(along[index]), row_y)
    print(f"spares: {len(names)} complete groups, {sites} row sites, largest distance {worst[0]:.2f} um "
          f"at ({worst[1]:.2f}, {worst[2]:.2f}), {beyond} sites beyond {arguments.limit} um")
    return 1 if beyond else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cover_command = commands.add_parser("cover")
    cover_command.add_argument("--rows", required=True)
    cover_command.add_argument("--radius", type=float, required=True)
    cover_command.add_argument("--step", type=float, default=1.08)
    cover_command.add_argument("--clearance", type=float, default=1.5)
    cover_command.add_argument("--out", required=True)
    distance_command = commands.add_parser("distance")
    distance_command.add_argument("--rows", required=True)
    distance_command.add_argument("--cells", required=True)
    distance_command.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()
    if arguments.command == "cover":
        cover(arguments)
        return 0
    return distance(arguments)


if __name__ == "__main__":
    sys.exit(main())
