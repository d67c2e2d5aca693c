#!/usr/bin/env python3
"""Pins at risk in the detailed router's sweep, by window size and offset.

Reads the file that scripts/sweep_windows.tcl writes and counts, for each
window size (in global-route cells) and offset, the pins that have an end of
an M2 wire of their own net in a window holding none of their preferred
access points (a window's edges belong to both windows beside them, as in the
router). Only the preferred access points are known from the database, so the
count errs high: on top-route-16's sixth saved pass the router's own 7 cells
at offset 0 count 363, of which one stopped the router (DRT-1231).

usage: sweep_windows.py FILE [--sizes 7-60] [--best N]
"""
import argparse
import bisect
import sys


def windows(grid, size, offset, end):
    """Closed intervals of the windows along one axis."""
    out = []
    i = offset
    while i < len(grid):
        last = min(i + size - 1, len(grid) - 1)
        out.append((grid[max(i, 0)], grid[last + 1] if last + 1 < len(grid) else end))
        i += size
    return out


def containing(value, spans, starts):
    k = bisect.bisect_right(starts, value) - 1
    found = []
    for j in (k - 1, k):
        if 0 <= j < len(spans) and spans[j][0] <= value <= spans[j][1]:
            found.append(spans[j])
    return found


def at_risk(pins, grid_x, grid_y, die, size, offset):
    wx = windows(grid_x, size, offset, die[0])
    wy = windows(grid_y, size, offset, die[1])
    sx = [w[0] for w in wx]
    sy = [w[0] for w in wy]
    risky = set()
    for name, x0, x1, y, points in pins:
        for x in (x0, x1):
            for bx in containing(x, wx, sx):
                for by in containing(y, wy, sy):
                    if not any(bx[0] <= px <= bx[1] and by[0] <= py <= by[1] for px, py in points):
                        risky.add(name)
    return risky


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("file")
    parser.add_argument("--sizes", default="7-60")
    parser.add_argument("--best", type=int, default=10)
    args = parser.parse_args()
    pins, grid_x, grid_y, die = [], None, None, None
    with open(args.file) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "pin":
                points = [tuple(int(v) for v in p.split(",")) for p in fields[5:]]
                pins.append((fields[1], int(fields[2]), int(fields[3]), int(fields[4]), points))
            elif fields[0] == "grid_x":
                grid_x = [int(v) for v in fields[1:]]
            elif fields[0] == "grid_y":
                grid_y = [int(v) for v in fields[1:]]
            elif fields[0] == "die":
                die = (int(fields[1]), int(fields[2]))
            else:
                sys.exit(f"sweep windows: unreadable line: {line.strip()}")
    if grid_x is None or grid_y is None or die is None:
        sys.exit("sweep windows: the file has no grid or die line")
    low, high = (int(v) for v in args.sizes.split("-"))
    results = []
    for size in range(low, high + 1):
        for offset in range(0, -size, -1):
            results.append((len(at_risk(pins, grid_x, grid_y, die, size, offset)), size, offset))
    own = len(at_risk(pins, grid_x, grid_y, die, 7, 0))
    print(f"{len(pins)} overlaps; the router's 7 cells at offset 0: {own} pins at risk")
    for count, size, offset in sorted(results)[: args.best]:
        print(f"size {size:3d} offset {offset:4d}: {count} pins at risk")


if __name__ == "__main__":
    main()
