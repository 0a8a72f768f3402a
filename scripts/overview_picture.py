#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.collections import LineCollection
from matplotlib.colors import LinearSegmentedColormap
from matplotlib.lines import Line2D
from matplotlib.patches import Patch, Rectangle

POWER_COLOURS = {"VDD": "#d62728", "VSS": "#1f4fb4"}
GROUPS = [
    ("pair_", "#2ca02c"),
    ("res_", "#ff7f0e"),
    ("map_", "#9467bd"),
    ("apb_", "#8c564b"),
    ("scan_", "#e377c2"),
    ("clk", "#17becf"),
    ("rst_n", "#7f7f00"),
]
BIN = 5.4  # um, the M6 strap pitch
TICK = 3.0  # um
DENSITY = LinearSegmentedColormap.from_list("density", ["#ffffff", "#9cc79c"])


def dump(database):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "overview_dump.tcl")
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "overview.txt")
        environment = dict(os.environ, OVERVIEW_DB=database, OVERVIEW_DUMP=path)
        command = ["openroad", "-threads", "1", "-exit", "-no_init", "-no_splash", script]
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(path):
            sys.exit(f"openroad failed on {database}:\n{result.stdout}{result.stderr}")
        with open(path) as handle:
            return [line.split() for line in handle]


def read(rows):
    scale = 1.0 / int(rows[0][1])
    layout = {"macros": [], "cells": [], "straps": [], "pins": []}
    for row in rows[1:]:
        kind = row[0]
        box = [int(value) * scale for value in row[-4:]]
        if kind in ("die", "core"):
            layout[kind] = box
        elif kind == "macro":
            layout["macros"].append((row[2], box))
        elif kind == "cell":
            layout["cells"].append(box)
        elif kind == "strap":
            layout["straps"].append((row[1], row[2], box))
        elif kind == "pin":
            layout["pins"].append((row[1], box))
    layout["cells"] = np.array(layout["cells"])
    return layout


def overlap(low, high, edges):
    return np.clip(np.minimum(high, edges[1:]) - np.maximum(low, edges[:-1]), 0, None)


def density(axes, layout):
    x0, y0, x1, y1 = layout["core"]
    xedges = np.append(np.arange(x0, x1, BIN), x1)
    yedges = np.append(np.arange(y0, y1, BIN), y1)
    cells = layout["cells"]
    area = (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1])
    placed, _, _ = np.histogram2d((cells[:, 0] + cells[:, 2]) / 2, (cells[:, 1] + cells[:, 3]) / 2,
                                  bins=[xedges, yedges], weights=area)
    free = np.outer(np.diff(xedges), np.diff(yedges))
    for master, (mx0, my0, mx1, my1) in layout["macros"]:
        free -= np.outer(overlap(mx0, mx1, xedges), overlap(my0, my1, yedges))

    # Bins mostly under a macro hold a few cells on a sliver of free area, so they are left blank.
    ratio = np.where(free > 0.3 * BIN * BIN, placed / np.maximum(free, 1e-9), np.nan)
    return axes.pcolormesh(xedges, yedges, ratio.T * 100, cmap=DENSITY, vmin=0, vmax=100, zorder=1,
                           rasterized=True)


def edge_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"south": y0 - die[1], "north": die[3] - y1, "west": x0 - die[0], "east": die[2] - x1}
    return min(distances, key=distances.get)


def group_of(name):
    for prefix, _ in GROUPS:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return prefix
    return None


def spread(centres, widths, gap, low, high):
    order = np.argsort(centres)
    positions = np.array(centres, dtype=float)[order]
    sizes = np.array(widths, dtype=float)[order]
    for index in range(1, len(positions)):
        least = positions[index - 1] + (sizes[index - 1] + sizes[index]) / 2 + gap
        positions[index] = max(positions[index], least)
    positions[-1] = min(positions[-1], high - sizes[-1] / 2)
    for index in range(len(positions) - 2, -1, -1):
        most = positions[index + 1] - (sizes[index + 1] + sizes[index]) / 2 - gap
        positions[index] = min(positions[index], most)
    positions[0] = max(positions[0], low + sizes[0] / 2)
    placed = np.empty_like(positions)
    placed[order] = positions
    return placed


def pins(axes, figure, layout):
    die = layout["die"]
    colours = dict(GROUPS)
    members = {}
    for name, box in layout["pins"]:
        prefix = group_of(name)
        if prefix is None:
            print(f"pin {name} belongs to no group and is not drawn", file=sys.stderr)
            continue
        edge = edge_of(box, die)
        along = (box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2
        members.setdefault((edge, prefix), []).append(along)

    # TICKS
    outward = {"south": (0, -1), "north": (0, 1), "west": (-1, 0), "east": (1, 0)}
    base = {"south": die[1], "north": die[3], "west": die[0], "east": die[2]}
    for (edge, prefix), positions in members.items():
        dx, dy = outward[edge]
        segments = []
        for along in positions:
            if dy:
                segments.append([(along, base[edge]), (along, base[edge] + dy * TICK)])
            else:
                segments.append([(base[edge], along), (base[edge] + dx * TICK, along)])
        axes.add_collection(LineCollection(segments, colors=colours[prefix], linewidths=1.5, zorder=6))

    # LABELS
    # Labels are measured once drawn, then pushed apart along their edge, so single pins a few um apart (clk and
    # rst_n) still get a label each, with a leader line when a label had to move.
    renderer = figure.canvas.get_renderer()
    to_data = axes.transData.inverted()
    for edge in outward:
        keys = sorted(key for key in members if key[0] == edge)
        if not keys:
            continue
        dx, dy = outward[edge]
        texts, centres, widths = [], [], []
        for key in keys:
            positions = members[key]
            count = len(positions)
            text = axes.text(0, 0, f"{key[1]} ({count})" if count > 1 else key[1], fontsize=8.5,
                             color=colours[key[1]], fontweight="bold", rotation=90 if dx else 0,
                             ha="center" if dy else ("right" if dx < 0 else "left"),
                             va="center" if dx else ("top" if dy < 0 else "bottom"), zorder=7)
            extent = text.get_window_extent(renderer).transformed(to_data)
            texts.append(text)
            centres.append((min(positions) + max(positions)) / 2)
            widths.append(extent.width if dy else extent.height)
        span = (die[0], die[2]) if dy else (die[1], die[3])
        placed = spread(centres, widths, 3.0, *span)
        distance = TICK + 1.5
        for key, text, centre, position in zip(keys, texts, centres, placed):
            if dy:
                text.set_position((position, base[edge] + dy * distance))
            else:
                text.set_position((base[edge] + dx * distance, position))
            if abs(position - centre) > 0.5:
                start = base[edge] + (dy or dx) * TICK
                end = base[edge] + (dy or dx) * (distance - 0.3)
                if dy:
                    line = [(centre, start), (position, end)]
                else:
                    line = [(start, centre), (end, position)]
                axes.add_line(Line2D(*zip(*line), color=colours[key[1]], linewidth=0.6,
                                     zorder=6))


def read_marks(path):
    marks = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "cell":
            marks.append((float(fields[3]), float(fields[4])))
    if not marks:
        sys.exit(f"{path} lists no cells to mark")
    return marks


def read_islands(path):
    islands = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "island":
            islands.append((float(fields[2]), float(fields[3])))
    if not islands:
        sys.exit(f"{path} lists no spare-cell islands")
    return islands


def draw(layout, title, path, width, marks=None, islands=None):
    die, core = layout["die"], layout["core"]
    figure = plt.figure(figsize=(width / 100, width / 100 * 0.95), dpi=100)
    axes = figure.add_axes([0.01, 0.115, 0.98, 0.85])
    axes.set_aspect("equal")
    axes.set_xlim(die[0] - 12, die[2] + 4)
    axes.set_ylim(die[1] - 16, die[3] + 9)
    axes.axis("off")

    # DENSITY
    mesh = density(axes, layout)

    # OUTLINES
    axes.add_patch(Rectangle(die[:2], die[2] - die[0], die[3] - die[1], fill=False, edgecolor="black",
                             linewidth=1.2, zorder=5))
    axes.add_patch(Rectangle(core[:2], core[2] - core[0], core[3] - core[1], fill=False, edgecolor="#606060",
                             linewidth=0.8, linestyle=(0, (4, 3)), zorder=5))

    # MACROS
    for master, (x0, y0, x1, y1) in layout["macros"]:
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="#6e6e6e", edgecolor="#303030",
                                 linewidth=0.8, zorder=2))
        size = re.search(r"\d+x\d+", master)
        axes.text((x0 + x1) / 2, (y0 + y1) / 2, size.group() if size else master, color="white", fontsize=8.5,
                  rotation=90, ha="center", va="center", zorder=4.5,
                  bbox={"facecolor": "#6e6e6e", "edgecolor": "none", "pad": 1.0})

    # TOP STRAPS
    for net, colour in POWER_COLOURS.items():
        segments = []
        for strap_net, layer, (x0, y0, x1, y1) in layout["straps"]:
            if strap_net != net or layer not in ("M8", "M9"):
                continue
            if x1 - x0 > y1 - y0:
                segments.append([(x0, (y0 + y1) / 2), (x1, (y0 + y1) / 2)])
            else:
                segments.append([((x0 + x1) / 2, y0), ((x0 + x1) / 2, y1)])
        axes.add_collection(LineCollection(segments, colors=colour, linewidths=0.7, alpha=0.85, zorder=4))

    # PINS
    pins(axes, figure, layout)

    # MARKED CELLS
    if marks:
        xs, ys = zip(*marks)
        axes.scatter(xs, ys, s=28, facecolors="none", edgecolors="#d00000", linewidths=1.2, zorder=8)

    # SPARE-CELL ISLANDS
    if islands:
        xs, ys = zip(*islands)
        axes.scatter(xs, ys, s=22, marker="s", facecolors="#00a0ff", edgecolors="#003060", linewidths=0.8, zorder=8)

    # SCALE BAR
    length = 50
    y = die[1] - 9
    axes.plot([die[0], die[0] + length], [y, y], color="black", linewidth=2, solid_capstyle="butt")
    for x in (die[0], die[0] + length):
        axes.plot([x, x], [y - 1.2, y + 1.2], color="black", linewidth=1)
    axes.text(die[0] + length / 2, y - 2, f"{length} um", fontsize=8.5, ha="center", va="top")

    axes.set_title(title, fontsize=11, pad=2)

    # LEGEND
    handles = [
        Line2D([], [], color="black", linewidth=1.2, label=f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um"),
        Line2D([], [], color="#606060", linewidth=0.8, linestyle=(0, (4, 3)),
               label=f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um"),
        Patch(facecolor="#6e6e6e", edgecolor="#303030", label="SRAM macro"),
        Line2D([], [], color=POWER_COLOURS["VDD"], linewidth=1.2, label="VDD straps, M8 and M9"),
        Line2D([], [], color=POWER_COLOURS["VSS"], linewidth=1.2, label="VSS straps, M8 and M9"),
        Line2D([], [], color="none", label="M5 to M7 straps not drawn (too dense)"),
        Line2D([], [], color="none", label="signal pins by interface (pin count)"),
    ]
    if marks:
        handles.append(Line2D([], [], color="none", marker="o", markeredgecolor="#d00000", markerfacecolor="none",
                              label=f"cells added by the ECO ({len(marks)})"))
    if islands:
        handles.append(Line2D([], [], color="none", marker="s", markeredgecolor="#003060", markerfacecolor="#00a0ff",
                              label=f"spare-cell islands ({len(islands)})"))
    figure.legend(handles=handles, loc="lower left", bbox_to_anchor=(0.01, 0.005), ncol=2, fontsize=8.5,
                  frameon=False, handlelength=2.2, columnspacing=1.5)
    bar = figure.add_axes([0.62, 0.075, 0.3, 0.022])
    colourbar = figure.colorbar(mesh, cax=bar, orientation="horizontal")
    colourbar.outline.set_linewidth(0.5)
    colourbar.ax.tick_params(labelsize=8, length=2)
    colourbar.set_label(f"placed cell area per {BIN} um bin, % of free area\n(fill, decap and tap cells excluded)",
                        fontsize=8)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    figure.savefig(path, dpi=100)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description="Draw an overview of a final layout database as a PNG.")
    parser.add_argument("database", help="final database, such as build/.../6_final.odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--mark", help="record of an ECO whose 'cell NAME MASTER X Y' lines are marked")
    parser.add_argument("--spares", help="spare-cell report whose 'island NUMBER X Y' lines are marked")
    arguments = parser.parse_args()
    layout = read(dump(arguments.database))
    marks = read_marks(arguments.mark) if arguments.mark else None
    islands = read_islands(arguments.spares) if arguments.spares else None
    draw(layout, f"gae layout overview ({os.path.basename(arguments.database)})", arguments.png, arguments.width,
         marks, islands)


if __name__ == "__main__":
    main()
