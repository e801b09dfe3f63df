#!/usr/bin/env python3
# =============================================================================
# channel_areas.py: placed cell area by logic channel and unit
# =============================================================================
import argparse
import re
import sys

from layout_picture import read_def, read_sizes

PHYSICAL = re.compile(r"^(FILLER|DECAP)", re.IGNORECASE)
TAP = re.compile(r"^TAP", re.IGNORECASE)
LANE_UNIT = re.compile(r"^g_lane\\\[(\d+)\\\]\.u_lane\.(u_\w+)")
TOP_UNIT = re.compile(r"^(u_\w+)")


def unit_of(name):
    match = LANE_UNIT.match(name)
    if match:
        return f"lane {match.group(1)} {match.group(2)[2:]}"
    if name.startswith("g_lane"):
        return "lane " + re.match(r"^g_lane\\\[(\d+)", name).group(1) + " other"
    match = TOP_UNIT.match(name)
    if match:
        return match.group(1)[2:]
    if name.startswith("scan_"):
        return "scan"
    return "buffers and repair"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--halo", type=float, default=2.16, help="keep-out in front of each macro pair (um)")
    parser.add_argument("--top", type=int, default=6, help="units listed for each channel")
    args = parser.parse_args()

    die, cells = read_def(args.def_file)
    sizes = read_sizes(args.lef)

    # Macro pairs: macros closer than two keep-outs join one pair
    spans = []
    for name, master, status, x, y, orient in cells:
        if master.startswith("fakeram"):
            spans.append((x, x + sizes[master][0]))
    if not spans:
        sys.exit("channel_areas: no macro in the DEF")
    pairs = []
    for low, high in sorted(spans):
        if pairs and low < pairs[-1][1] + 2 * args.halo:
            pairs[-1][1] = max(pairs[-1][1], high)
        else:
            pairs.append([low, high])
    edges = [die[0]]
    for low, high in pairs:
        edges += [low - args.halo, high + args.halo]
    edges.append(die[2])
    channels = [(edges[i], edges[i + 1]) for i in range(0, len(edges), 2)]
    middle = (die[1] + die[3]) / 2

    area = [[0.0, 0.0] for _ in channels]
    units = [{} for _ in channels]
    taps = 0.0
    for name, master, status, x, y, orient in cells:
        if master.startswith("fakeram") or PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"channel_areas: no LEF size for {master}")
        width, height = sizes[master]
        if TAP.match(master):
            taps += width * height
            continue
        centre = x + width / 2
        index = next((i for i, (low, high) in enumerate(channels) if centre < high), len(channels) - 1)
        band = 0 if y + height / 2 >= middle else 1
        area[index][band] += width * height
        unit = unit_of(name)
        units[index][unit] = units[index].get(unit, 0.0) + width * height

    total = sum(sum(pair) for pair in area)
    print(f"# channel areas of {args.def_file}: {total:.0f} um2 of cells, {taps:.0f} um2 of taps")
    print("channel\tleft\tright\twidth\tnorth_um2\tsouth_um2\tarea_um2\tshare\tdensity\tunits")
    for index, ((low, high), (north, south)) in enumerate(zip(channels, area)):
        width = high - low
        density = (north + south) / (width * (die[3] - die[1]))
        top = sorted(units[index].items(), key=lambda item: -item[1])[: args.top]
        listed = ", ".join(f"{unit} {value:.0f}" for unit, value in top)
        print(f"{index}\t{low:.2f}\t{high:.2f}\t{width:.2f}\t{north:.0f}\t{south:.0f}\t{north + south:.0f}\t"
              f"{(north + south) / total:.3f}\t{density:.3f}\t{listed}")


if __name__ == "__main__":
    main()
