#!/usr/bin/env python3
# ==============================================================================
#  congestion_regions.py   routing usage of named regions of a congestion map
# ==============================================================================

import argparse
import csv
import sys


def region(text):
    name, box = text.split("=", 1)
    values = [float(value) for value in box.split(",")]
    if len(values) != 4:
        raise argparse.ArgumentTypeError(f"{text}: expected NAME=X0,Y0,X1,Y1")
    return name, values


parser = argparse.ArgumentParser(description="Mean and peak usage of the grid cells whose centers lie in each region")
parser.add_argument("map", help="map.csv written by make congestion")
parser.add_argument("regions", nargs="+", type=region, help="NAME=X0,Y0,X1,Y1 in um")
parser.add_argument("--keep-out", action="append", default=[], type=region,
                    help="NAME=X0,Y0,X1,Y1 left out of every region, such as the notch or a macro")
args = parser.parse_args()


def kept_out(x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for _, (x0, y0, x1, y1) in args.keep_out)


cells = []
with open(args.map) as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if header is None:
        sys.exit(f"{args.map}: empty file")
    for row in reader:
        if len(row) != 5:
            sys.exit(f"{args.map}: unread line {row}")
        x0, y0, x1, y1, value = (float(field) for field in row)
        cells.append(((x0 + x1) / 2, (y0 + y1) / 2, value))

failed = False
for name, (x0, y0, x1, y1) in args.regions:
    values = [value for x, y, value in cells if x0 <= x <= x1 and y0 <= y <= y1 and not kept_out(x, y)]
    if not values:
        print(f"{name}: no grid cell in the region")
        failed = True
        continue
    mean = sum(values) / len(values)
    print(f"{name}: {len(values)} grid cells, mean {mean:.1f}%, peak {max(values):.1f}%, "
          f"over 90%: {sum(value > 90 for value in values)}, over 100%: {sum(value > 100 for value in values)}")
sys.exit(1 if failed else 0)
