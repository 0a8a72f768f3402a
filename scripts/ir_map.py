#!/usr/bin/env python3
"""Draw the static IR-drop map of one supply net from the sign-off command's voltage table.

usage: ir_map.py VOLTAGE_CSV SUPPLY_VOLTS OUTPUT.png [--title TEXT] [--worst N] [--scale-mv MV]

VOLTAGE_CSV is <signoff>/ir/NET.voltage.csv (instance, terminal, layer, x, y, voltage). For VDD the drop is the
supply minus the voltage, for a ground net (supply 0) the voltage itself. Each 5.4 um bin shows the largest drop of
the cell pins in it. The worst points are printed.
"""
import argparse
import csv
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np

BIN_UM = 5.4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("supply", type=float)
    parser.add_argument("output")
    parser.add_argument("--title", default="")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--scale-mv", type=float, default=0, help="top of the colour scale, to draw two runs alike")
    options = parser.parse_args()

    points = []
    with open(options.table) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"{options.table}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"{options.table}:{number}: row does not parse: {row}")
            drop = options.supply - volts if options.supply > 0 else volts
            points.append((drop, x, y, row[0]))
    if not points:
        sys.exit(f"{options.table}: no points")

    # WORST POINTS
    points.sort(reverse=True)
    reference = options.supply if options.supply > 0 else 0.7
    for drop, x, y, name in points[:options.worst]:
        print(f"{drop * 1000:7.2f} mV  {100 * drop / reference:5.2f}%  ({x:8.3f}, {y:8.3f})  {name}")

    # BINNED MAP
    xs = np.array([p[1] for p in points])
    ys = np.array([p[2] for p in points])
    drops = np.array([p[0] for p in points]) * 1000
    columns = int(xs.max() / BIN_UM) + 1
    rows = int(ys.max() / BIN_UM) + 1
    grid = np.full((rows, columns), np.nan)
    for x, y, drop in zip(xs, ys, drops):
        row, column = int(y / BIN_UM), int(x / BIN_UM)
        if np.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop

    figure, axes = plt.subplots(figsize=(9, 7.2), dpi=100)
    image = axes.imshow(grid, origin="lower", cmap="inferno_r", extent=(0, columns * BIN_UM, 0, rows * BIN_UM),
                        vmin=0, vmax=options.scale_mv or max(drops.max(), 0.02 * reference * 1000))
    worst = points[0]
    axes.plot(worst[1], worst[2], marker="x", color="cyan", markersize=10, mew=2)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(options.title or options.table)
    bar = figure.colorbar(image, ax=axes, shrink=0.8)
    bar.set_label(f"largest drop in a {BIN_UM} um bin (mV); 2% of 0.7 V is 14 mV")
    figure.tight_layout()
    figure.savefig(options.output)


if __name__ == "__main__":
    main()
