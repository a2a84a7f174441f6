#!/usr/bin/env python3
"""Spare cells of a final DEF with their type, position and region, one line each."""

import argparse
import os
import re
import sys

SPARE = re.compile(r"^spare_(.+?)_(tie_)?(\d+)$")
PLACED = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def macro_sizes(lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and name:
                    blocks.add(name)
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return {name: size for name, size in sizes.items() if name in blocks}


class Layout:
    """Components, rows and the placement blockage of a DEF, positions in DEF units."""

    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.components = []
        self.rows = []
        self.keepouts = []
        section = None
        entry = ""
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "ROW":
                    self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] == "END" and words[1:2] == [section]:
                    section = None
                elif section == "COMPONENTS":
                    entry = line if words[0] == "-" else entry + line
                    if entry.rstrip().endswith(";"):
                        parts = entry.split()
                        placed = PLACED.search(entry)
                        if placed:
                            x, y, orient = placed.groups()
                            self.components.append((parts[1], parts[2], int(x), int(y), orient))
                        entry = ""
                elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"] and "SOFT" not in words \
                        and "PARTIAL" not in words:
                    rect = RECT.search(line)
                    if rect:
                        self.keepouts.append(tuple(int(value) for value in rect.groups()))

    def um(self, value):
        return value / self.units


class Regions:
    """Tile channels and strips from the macro columns and the keep-out, as the spare check derives them."""

    def __init__(self, layout, sizes):
        spans = []
        self.macro_top = None
        self.macro_bottom = None
        for name, master, x, y, orient in layout.components:
            if master not in sizes:
                continue
            width, height = (round(value * layout.units) for value in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            spans.append((x, x + width))
            self.macro_top = y + height if self.macro_top is None else max(self.macro_top, y + height)
            self.macro_bottom = y if self.macro_bottom is None else min(self.macro_bottom, y)
        if not spans or len(layout.keepouts) != 1:
            sys.exit(f"spares_view: {len(spans)} macros and {len(layout.keepouts)} placement blockages in "
                     f"{layout.path}, one blockage expected")
        self.keepout = layout.keepouts[0]
        core_x0 = min(row[0] for row in layout.rows)
        core_x1 = max(row[0] + row[2] * row[4] for row in layout.rows)

        merged = []
        for x0, x1 in sorted(spans):
            if merged and x0 <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], x1)
            else:
                merged.append([x0, x1])
        edges = [core_x0] + [value for span in merged for value in span] + [core_x1]
        gaps = [(edges[index], edges[index + 1]) for index in range(0, len(edges), 2) if edges[index + 1] > edges[index]]

        keepout_x = (self.keepout[0] + self.keepout[2]) / 2
        self.gaps = []
        channel = 0
        for x0, x1 in gaps:
            if x0 == core_x0:
                self.gaps.append(("west_strip", x0, x1))
            elif x1 == core_x1:
                self.gaps.append(("east_strip", x0, x1))
            elif x0 < keepout_x < x1:
                self.gaps.append(("north_strip", x0, x1))
                self.gaps.append(("south_strip", x0, x1))
            else:
                self.gaps.append((f"channel_{channel}", x0, x1))
                channel += 1
        self.channels = channel

    def region(self, x, y):
        for name, x0, x1 in self.gaps:
            if x < x0 or x > x1:
                continue
            if name == "north_strip" and y < self.keepout[3]:
                continue
            if name == "south_strip" and y > self.keepout[1]:
                continue
            return name
        if y >= self.macro_top:
            return "band_above_macros"
        if y <= self.macro_bottom:
            return "band_below_macros"
        return "none"


def spare_key(name):
    cluster, tie, index = SPARE.match(name).groups()
    cluster_key = [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", cluster) if part]
    return (cluster_key, 1 if tie else 0, int(index))


def spares(layout):
    return [component for component in layout.components if SPARE.match(component[0])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_path)
    regions = Regions(layout, macro_sizes(args.lef))
    found = sorted(spares(layout), key=lambda component: spare_key(component[0]))
    if not found:
        sys.exit(f"spares_view: no spare cell in {args.def_path}")
    strays = [name for name, master, x, y, orient in found if regions.region(x, y) == "none"]
    if strays:
        sys.exit(f"spares_view: {len(strays)} spares lie in no channel or strip, first {strays[0]}")

    with open(args.out + ".new", "w") as view:
        view.write(f"# Spare cells of {os.path.basename(args.def_path)}, generated by scripts/spares_view.py "
                   f"(name, cell, lower-left x and y in um, orientation, region)\n")
        for name, master, x, y, orient in found:
            view.write(f"{name} {master} {layout.um(x):.3f} {layout.um(y):.3f} {orient} {regions.region(x, y)}\n")
    os.replace(args.out + ".new", args.out)
    print(f"spares_view: {len(found)} spares in {args.out}")


if __name__ == "__main__":
    main()
