#!/usr/bin/env python3
# =============================================================================
# layout_picture.py: placement picture of a fae DEF by lane
# =============================================================================
import argparse
import re
import subprocess
import sys
import tempfile

import numpy

# Colours
HEAT_LOW = numpy.array([20, 40, 160], dtype=float)
HEAT_MID = numpy.array([230, 220, 40], dtype=float)
HEAT_HIGH = numpy.array([230, 30, 30], dtype=float)
LANE_COLOURS = [(230, 80, 80), (240, 170, 50), (80, 180, 90), (70, 140, 230)]
SHARED_COLOUR = (170, 170, 170)
MACRO_COLOUR = (40, 40, 70)
MACRO_EDGE = (220, 220, 240)
MARK_COLOUR = (255, 255, 255)
BACKGROUND = (0, 0, 0)
CORE_EDGE = (120, 120, 120)

PHYSICAL = re.compile(r"^(FILLER|TAP|PHY|DECAP)", re.IGNORECASE)
LANE = re.compile(r"^g_lane\\\[(\d+)\\\]")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    cells = []
    pattern = re.compile(r"- (\S+) (\S+) .*?(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for match in pattern.finditer(text, start, end):
        name, master, status, x, y, orient = match.groups()
        cells.append((name, master, status, int(x) / units, int(y) / units, orient))
    return die, cells


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--heatmap", help="routing congestion table (x0,y0,x1,y1,value in %%) to draw over the cells")
    parser.add_argument("--heat-name", default="usage", help="what the heatmap's values are, for the legend")
    parser.add_argument("--heat-full", type=float, default=100.0, help="value drawn in the top colour")
    parser.add_argument("--mark-new", metavar="START_DEF", help="draw the cells that this earlier DEF lacks in white")
    args = parser.parse_args()

    die, cells = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def box(x, y, width, depth):
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + width - die[0]) * scale))
        top = height - int((y + depth - die[1]) * scale)
        bottom = max(top + 1, height - int((y - die[1]) * scale))
        return max(top, 0), min(bottom, height), max(left, 0), min(right, args.width)

    # Standard cells by lane, new ones last and one pixel larger
    start = None
    if args.mark_new:
        start = {name for name, *_ in read_def(args.mark_new)[1]}
        cells.sort(key=lambda cell: cell[0] not in start)
    missing = set()
    macros = []
    placed = 0
    marked = 0
    lanes_seen = set()
    for name, master, status, x, y, orient in cells:
        if master not in sizes:
            missing.add(master)
            continue
        width, depth = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, depth = depth, width
        if status == "FIXED" and depth > 5:
            macros.append((name, x, y, width, depth))
            continue
        if PHYSICAL.match(name) or PHYSICAL.match(master):
            continue
        lane = LANE.match(name)
        if lane:
            lanes_seen.add(int(lane.group(1)))
        colour = LANE_COLOURS[int(lane.group(1)) % 4] if lane else SHARED_COLOUR
        top, bottom, left, right = box(x, y, width, depth)
        if start is not None and name not in start:
            colour = MARK_COLOUR
            top, left = max(top - 1, 0), max(left - 1, 0)
            bottom, right = min(bottom + 1, height), min(right + 1, args.width)
            marked += 1
        image[top:bottom, left:right] = colour
        placed += 1
    if missing:
        sys.exit(f"layout_picture: no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
    if not placed or not macros:
        sys.exit(f"layout_picture: {placed} cells and {len(macros)} macros found in {args.def_file}")
    if start is not None and not marked:
        sys.exit(f"layout_picture: no cell of {args.def_file} is new against {args.mark_new}")

    # Macros with their outlines
    for name, x, y, width, depth in macros:
        top, bottom, left, right = box(x, y, width, depth)
        image[top:bottom, left:right] = MACRO_COLOUR
        image[top, left:right] = MACRO_EDGE
        image[bottom - 1, left:right] = MACRO_EDGE
        image[top:bottom, left] = MACRO_EDGE
        image[top:bottom, right - 1] = MACRO_EDGE

    # Congestion map in place of the cells, with the macro outlines on top
    if args.heatmap:
        edges = numpy.all(image == MACRO_EDGE, axis=2)
        heat = numpy.full((height, args.width), -1.0)
        rows = 0
        with open(args.heatmap) as table:
            header = table.readline()
            if not header.startswith("x0,y0,x1,y1,value"):
                sys.exit(f"layout_picture: {args.heatmap} is no congestion table")
            for line in table:
                x0, y0, x1, y1, value = (float(field) for field in line.split(","))
                top, bottom, left, right = box(x0, y0, x1 - x0, y1 - y0)
                heat[top:bottom, left:right] = numpy.maximum(heat[top:bottom, left:right], value)
                rows += 1
        if not rows:
            sys.exit(f"layout_picture: {args.heatmap} holds no gcell")
        level = numpy.clip(heat / args.heat_full, 0.0, 1.0)[..., None]
        colour = numpy.where(level < 0.5, HEAT_LOW + (HEAT_MID - HEAT_LOW) * level * 2,
                             HEAT_MID + (HEAT_HIGH - HEAT_MID) * (level - 0.5) * 2)
        image = numpy.where((heat >= 0)[..., None], colour.astype(numpy.uint8), BACKGROUND).astype(numpy.uint8)
        image[edges] = MACRO_EDGE
        peak = heat.max()

    image[0, :] = CORE_EDGE
    image[-1, :] = CORE_EDGE
    image[:, 0] = CORE_EDGE
    image[:, -1] = CORE_EDGE

    # Legend strip below the die
    strip = numpy.zeros((28, args.width, 3), dtype=numpy.uint8)
    lanes = sorted(lanes_seen)
    labels = [f"lane {lane}" for lane in lanes] + ["shared logic", "SRAM macro"]
    colours = [LANE_COLOURS[lane % 4] for lane in lanes] + [SHARED_COLOUR, MACRO_COLOUR]
    if start is not None:
        labels.append(f"{marked} new cells")
        colours.append(MARK_COLOUR)
    if args.heatmap:
        if args.heat_full == 100.0:
            labels = [f"{args.heat_name} 0%", "50%", "100% or more", f"peak {peak:.0f}%", "SRAM outline"]
        else:
            full = args.heat_full
            labels = [f"{args.heat_name} 0%", f"{full / 2:g}%", f"{full:g}% or more", f"peak {peak:.2f}%",
                      "SRAM outline"]
        colours = [tuple(int(v) for v in HEAT_LOW), tuple(int(v) for v in HEAT_MID),
                   tuple(int(v) for v in HEAT_HIGH), tuple(int(v) for v in HEAT_HIGH), MACRO_EDGE]
    annotations = []
    for index, (label, colour) in enumerate(zip(labels, colours)):
        left = 10 + index * (140 if len(labels) > 6 else 150)
        strip[8:22, left:left + 14] = colour
        annotations += ["-annotate", f"+{left + 20}+{height + 20}", label]
    image = numpy.concatenate([image, strip])

    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(f"P6 {args.width} {image.shape[0]} 255\n".encode())
        raw.write(image.tobytes())
        raw.flush()
        subprocess.run(["convert", raw.name, "-fill", "white", "-font", "DejaVu-Sans", "-pointsize", "14",
                        *annotations, "-colors", "64", args.out], check=True)
    new = f", {marked} of them new" if start is not None else ""
    print(f"layout_picture: {placed} cells{new} and {len(macros)} macros drawn into {args.out}")


if __name__ == "__main__":
    main()
