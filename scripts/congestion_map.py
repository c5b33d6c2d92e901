#!/usr/bin/env python3
# Congestion map of global routing

import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description="Sums and maps the overflow of a global routing congestion report.")
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("--box", action="append", default=[], metavar="NAME:X0,Y0,X1,Y1",
                        help="region to sum, in um (repeatable)")
    parser.add_argument("--bin", type=float, default=10.0, help="map cell in um")
    parser.add_argument("--map", metavar="X0,Y0,X1,Y1", help="window of the printed map")
    args = parser.parse_args()

    # Read each overflowing gcell edge
    entry = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    kind = re.compile(r"violation type: (\w+) congestion")
    text = open(args.report).read()
    kinds = kind.findall(text)
    cells = []
    for direction, match in zip(kinds, entry.finditer(text)):
        capacity, usage, over = (int(value) for value in match.group(1, 2, 3))
        x0, y0, x1, y1 = (float(value) for value in match.group(4, 5, 6, 7))
        cells.append((direction, capacity, usage, over, (x0 + x1) / 2, (y0 + y1) / 2))
    if len(kinds) != len(cells):
        sys.exit(f"congestion map: {len(kinds)} entries but {len(cells)} parsed")
    print(f"congestion map: {len(cells)} overflowing gcell edges, overflow {sum(c[3] for c in cells)}")

    # Sum the regions
    for box in args.box:
        name, coordinates = box.split(":")
        bx0, by0, bx1, by1 = (float(value) for value in coordinates.split(","))
        inside = [c for c in cells if bx0 <= c[4] < bx1 and by0 <= c[5] < by1]
        worst = max((c[2] / c[1] for c in inside if c[1]), default=0.0)
        print(f"region {name}: {len(inside)} edges over, overflow {sum(c[3] for c in inside)}, "
              f"worst usage {100 * worst:.0f}% of capacity")

    # Print the overflow in bins
    if args.map:
        mx0, my0, mx1, my1 = (float(value) for value in args.map.split(","))
        grid = defaultdict(int)
        for c in cells:
            if mx0 <= c[4] < mx1 and my0 <= c[5] < my1:
                grid[(int((c[4] - mx0) // args.bin), int((c[5] - my0) // args.bin))] += c[3]
        columns = int((mx1 - mx0) // args.bin) + 1
        rows = int((my1 - my0) // args.bin) + 1
        print("y \\ x " + "".join(f"{mx0 + i * args.bin:>6.0f}" for i in range(columns)))
        for j in reversed(range(rows)):
            print(f"{my0 + j * args.bin:>5.0f} " + "".join(f"{grid.get((i, j), 0):>6d}" for i in range(columns)))


if __name__ == "__main__":
    main()
