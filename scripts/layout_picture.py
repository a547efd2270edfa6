#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy

# UNITS
# First match wins, on the instance path. Cells without a path were added by the flow.
UNITS = [
    ("AES lane 0", "#1f77b4", [r"g_lane\[0\]\.u_lane\."]),
    ("AES lane 1", "#17becf", [r"g_lane\[1\]\.u_lane\."]),
    ("AES lane 2", "#9467bd", [r"g_lane\[2\]\.u_lane\."]),
    ("GHASH", "#d62728", [r"u_ghash\."]),
    ("input, parser", "#ff7f0e", [r"u_datapath\.u_(input|parser)\."]),
    ("SA lookup", "#2ca02c", [r"u_datapath\.u_lookup\."]),
    ("scheduler", "#bcbd22", [r"u_datapath\.u_scheduler\."]),
    ("egress, buffer", "#e377c2", [r"u_datapath\.u_(egress|buffer)\."]),
    ("replay, commit", "#8c564b", [r"u_datapath\.u_replay\."]),
    ("statistics", "#98df8a", [r"u_control_plane\.u_statistics\."]),
    ("ring, registers, BIST", "#f2c80f", [r"u_control_plane\."]),
    ("other units", "#a0a0a0", [r"\."]),
    ("flow buffers, hold cells", "#dadada", [r""]),
]
BACKGROUND = "#ffffff"
MACRO_FILL = "#eeeeee"
OUTLINE = "#404040"
CLOCK = "#000000"
FONT = "DejaVu-Sans"
TREE_LEVELS = 3                         # cell levels drawn below the group roots


def colour(text):
    return numpy.array([int(text[i:i + 2], 16) for i in (1, 3, 5)], dtype=numpy.float64)


def macro_label(name):
    name = re.sub(r"\.u_sram$", "", name)
    lane = re.match(r"g_lane\[(\d+)\]\.u_rk_(hi|lo)$", name)
    if lane:
        return f"RK{lane.group(1)} {lane.group(2)}"
    words = name.removeprefix("u_").split("_")
    return " ".join(word.upper() if word in ("sc", "sa", "pn", "eb") else word for word in words)


def read_dump(path):
    dump = {"cells": [], "macros": [], "wires": [], "clock_cells": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("die", "core"):
                dump[kind] = [float(value) for value in fields[1:5]]
            elif kind == "cell":
                dump["cells"].append((fields[1], *map(float, fields[2:6])))
            elif kind == "macro":
                dump["macros"].append((fields[1], *map(float, fields[2:6])))
            elif kind == "wire":
                dump["wires"].append((int(fields[1]), *map(float, fields[2:6])))
            elif kind == "clockcell":
                dump["clock_cells"].append((int(fields[1]), float(fields[2]), float(fields[3]), fields[4]))
            else:
                sys.exit(f"{path}: unknown line {line.strip()}")
    if "die" not in dump or not dump["cells"] or not dump["macros"]:
        sys.exit(f"{path}: no die, cells or macros")
    return dump


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=660, help="width of the layout in pixels")
    arguments = parser.parse_args()

    dump = read_dump(arguments.dump)
    die_x0, die_y0, die_x1, die_y1 = dump["die"]
    scale = arguments.width / (die_x1 - die_x0)
    margin = 8
    width = arguments.width
    height = int(round((die_y1 - die_y0) * scale))

    def pixel(x, y):
        return margin + (x - die_x0) * scale, margin + (die_y1 - y) * scale

    # CELLS BY UNIT
    patterns = [[re.compile(pattern) for pattern in unit[2]] for unit in UNITS]
    clock_names = re.compile(r"^(clkbuf|clkload|delaybuf)")
    density = numpy.zeros((len(UNITS), height, width))
    for name, x0, y0, x1, y1 in dump["cells"]:
        if clock_names.match(name):
            continue
        index = next(i for i, unit in enumerate(patterns) if any(pattern.match(name) for pattern in unit))
        column = min(width - 1, int(((x0 + x1) / 2 - die_x0) * scale))
        row = min(height - 1, int((die_y1 - (y0 + y1) / 2) * scale))
        density[index, row, column] += (x1 - x0) * (y1 - y0)

    # Each pixel takes the unit with the most cell area in its 5 x 5 neighbourhood.
    padded = numpy.pad(density, ((0, 0), (2, 2), (2, 2)))
    smooth = sum(padded[:, dy:dy + height, dx:dx + width] for dy in range(5) for dx in range(5))
    filled = smooth.sum(axis=0)
    strength = numpy.clip(filled / (25 * 0.3 / scale ** 2), 0, 1)[..., None]
    palette = numpy.array([colour(unit[1]) for unit in UNITS])
    image = palette[smooth.argmax(axis=0)] * strength + colour(BACKGROUND) * (1 - strength)
    canvas = numpy.empty((height + 2 * margin, width + 2 * margin + 200, 3))
    canvas[:] = colour(BACKGROUND)
    canvas[margin:margin + height, margin:margin + width] = image

    # OVERLAY
    draw = [f"font '{FONT}'", "font-size 10", "stroke-linecap round"]
    x0, y0 = pixel(die_x0, die_y1)
    x1, y1 = pixel(die_x1, die_y0)
    draw += [f"stroke '{OUTLINE}' stroke-width 1 fill none rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
    for name, mx0, my0, mx1, my1 in dump["macros"]:
        x0, y0 = pixel(mx0, my1)
        x1, y1 = pixel(mx1, my0)
        draw += [f"stroke '{OUTLINE}' stroke-width 1 fill '{MACRO_FILL}' rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}",
                 f"stroke none fill '{OUTLINE}' text {x0 + 4:.1f},{(y0 + y1) / 2 + 4:.1f} '{macro_label(name)}'"]
    # The trunk runs from the ports to the group roots, the clock muxes.
    for thin in (True, False):
        for level, wx0, wy0, wx1, wy1 in dump["wires"]:
            if (level >= 0) == thin and level <= TREE_LEVELS:
                x0, y0 = pixel(wx0, wy0)
                x1, y1 = pixel(wx1, wy1)
                draw += [f"stroke '{CLOCK}' stroke-width {1.0 if thin else 2.4} line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
    for level, cx, cy, master in dump["clock_cells"]:
        if level == 0 and master.startswith("sg13g2_mux2"):
            x, y = pixel(cx, cy)
            draw += [f"stroke '#ffffff' stroke-width 1 fill '{CLOCK}' rectangle {x - 3:.1f},{y - 3:.1f} {x + 3:.1f},{y + 3:.1f}"]

    # LEGEND
    left = width + 2 * margin + 6
    top = margin + 4
    entries = [(label, fill) for label, fill, _ in UNITS]
    for index, (label, fill) in enumerate(entries):
        y = top + 17 * index
        draw += [f"stroke '{OUTLINE}' stroke-width 0.5 fill '{fill}' rectangle {left},{y} {left + 12},{y + 12}",
                 f"stroke none fill '#000000' text {left + 18},{y + 10} '{label}'"]
    y = top + 17 * len(entries)
    draw += [f"stroke '{OUTLINE}' stroke-width 1 fill '{MACRO_FILL}' rectangle {left},{y} {left + 12},{y + 12}",
             f"stroke none fill '#000000' text {left + 18},{y + 10} 'SRAM macro'"]
    y += 17
    draw += [f"stroke '{CLOCK}' stroke-width 2.4 line {left},{y + 6} {left + 12},{y + 6}",
             f"stroke none fill '#000000' text {left + 18},{y + 10} 'clock trunk'"]
    y += 17
    draw += [f"stroke '#ffffff' stroke-width 1 fill '{CLOCK}' rectangle {left + 3},{y + 3} {left + 9},{y + 9}",
             f"stroke none fill '#000000' text {left + 18},{y + 10} 'clock mux (group root)'"]
    y += 17
    draw += [f"stroke '{CLOCK}' stroke-width 1.0 line {left},{y + 6} {left + 12},{y + 6}",
             f"stroke none fill '#000000' text {left + 18},{y + 10} 'group trees, {TREE_LEVELS + 1} levels'"]

    # PICTURE
    with tempfile.TemporaryDirectory() as folder:
        raster = os.path.join(folder, "cells.ppm")
        with open(raster, "wb") as handle:
            handle.write(f"P6 {canvas.shape[1]} {canvas.shape[0]} 255\n".encode())
            handle.write(numpy.clip(canvas, 0, 255).astype(numpy.uint8).tobytes())
        # The drawing is read as an MVG image, because the usual policy of ImageMagick refuses -draw @file.
        overlay = os.path.join(folder, "overlay.mvg")
        with open(overlay, "w") as handle:
            handle.write(f"viewbox 0 0 {canvas.shape[1]} {canvas.shape[0]}\n")
            handle.write(f"image over 0,0 0,0 '{raster}'\n")
            handle.write("\n".join(draw) + "\n")
        subprocess.run(["convert", f"mvg:{overlay}", "-strip", "-colors", "64", f"PNG8:{arguments.picture}"], check=True)


if __name__ == "__main__":
    main()
