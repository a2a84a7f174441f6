#!/usr/bin/env python3
"""Pin plan of the square derivative, checked on the block's LEF abstract."""

import argparse
import re
import sys

PRINT_LIMIT = 20


def read_abstract(path):
    """Returns the macro's size and, by pin, its direction, use and rectangles as (layer, x0, y0, x1, y1)."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pins[pin]["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None or not pins:
        raise ValueError(f"{path} gives no macro size or no pins")
    return size, pins


def bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def expected_edge(name):
    if name.startswith("ing_"):
        return "west"
    if name.startswith("egr_"):
        return "east"
    if name.startswith("qm_"):
        return "north"
    return "south"


def lane_order(kind):
    """Ingress or egress pins from the top of the west or east edge down: lane 0 first, its control pins, then its
    data bits in order."""
    names = []
    for lane in range(4):
        if kind == "ing":
            names += [f"ing_valid[{lane}]", f"ing_last[{lane}]", f"ing_ready[{lane}]"]
        else:
            names.append(f"egr_valid[{lane}]")
        names += [f"{kind}_data[{128 * lane + index}]" for index in range(128)]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("--reference", default="views/pbuf.lef", help="release 1.0's abstract")
    parser.add_argument("--band", nargs=2, type=float, default=(86.160, 171.936), metavar=("Y0", "Y1"),
                        help="middle band between the macro rows, in um")
    args = parser.parse_args()

    try:
        (width, height), pins = read_abstract(args.lef)
        _, reference = read_abstract(args.reference)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_pin_plan: cannot read the abstracts: {error}")
        return 2

    failures = []
    printed = {}

    def fail(kind, message):
        failures.append(message)
        printed[kind] = printed.get(kind, 0) + 1
        if printed[kind] <= PRINT_LIMIT:
            print(f"FAIL: {message}")

    # Names, directions and layers against release 1.0
    for name in sorted(set(reference) - set(pins)):
        fail("missing", f"release 1.0 pin {name} is missing")
    for name in sorted(set(pins) - set(reference)):
        fail("extra", f"pin {name} is not a pin of release 1.0")
    boxes = {}
    for name, pin in pins.items():
        if name not in reference:
            continue
        expected = reference[name]
        if pin["direction"] != expected["direction"]:
            fail("direction", f"pin {name} is {pin['direction']}, release 1.0 has {expected['direction']}")
        layers = sorted({rect[0] for rect in pin["rects"]})
        expected_layers = sorted({rect[0] for rect in expected["rects"]})
        if layers != expected_layers:
            fail("layer", f"pin {name} is on {', '.join(layers) or 'no layer'}, release 1.0 has "
                 f"{', '.join(expected_layers)}")
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        boxes[name] = pin["rects"][0][1:]

    # Edges and the middle band
    counts = {"west": 0, "east": 0, "north": 0, "south": 0}
    band_y0, band_y1 = args.band
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 <= 0.0005:
            edge = "west"
        elif x1 >= width - 0.0005:
            edge = "east"
        elif y1 >= height - 0.0005:
            edge = "north"
        elif y0 <= 0.0005:
            edge = "south"
        else:
            edge = "inside"
        expected = expected_edge(name)
        if edge != expected:
            fail("edge", f"pin {name} is on the {edge} edge, not the {expected}")
            continue
        counts[edge] += 1
        if edge in ("west", "east") and not band_y0 <= (y0 + y1) / 2 <= band_y1:
            fail("band", f"pin {name} at y {(y0 + y1) / 2:.3f} is outside the middle band "
                 f"({band_y0:.3f} to {band_y1:.3f})")
    print(f"pins: {len(boxes)} signal pins on a {width:.3f} x {height:.3f} um block, "
          + ", ".join(f"{edge} {count}" for edge, count in counts.items()))

    # Bit order
    # Ingress and egress run down their edge in lane order, the north and south buses west to east by bit index.
    def centre(name, axis):
        x0, y0, x1, y1 = boxes[name]
        return (x0 + x1) / 2 if axis == "x" else (y0 + y1) / 2

    def check_order(label, names, axis):
        present = [name for name in names if name in boxes]
        for previous, name in zip(present, present[1:]):
            before, after = centre(previous, axis), centre(name, axis)
            if (after >= before) if axis == "y" else (after <= before):
                where = "below" if axis == "y" else "east of"
                fail("order", f"{label} pin {name} at {axis} {after:.3f} is not {where} {previous} at {before:.3f}")
                return False
        return True

    in_order = 0
    lanes = {"ingress": lane_order("ing"), "egress": lane_order("egr")}
    for label, names in lanes.items():
        in_order += check_order(label, names, "y")
    in_lanes = set(lanes["ingress"]) | set(lanes["egress"])
    buses = {}
    for name in boxes:
        if name.startswith(("ing_", "egr_")):
            if name not in in_lanes:
                fail("lane", f"pin {name} belongs to no ingress or egress lane")
            continue
        base, index = bit(name)
        if index is not None:
            buses.setdefault(base, []).append((index, name))
    for base, bits in sorted(buses.items()):
        in_order += check_order(f"bus {base}", [name for _, name in sorted(bits)], "x")
    print(f"order: {in_order} of {len(lanes) + len(buses)} buses in bit order")

    for kind, count in printed.items():
        if count > PRINT_LIMIT:
            print(f"... and {count - PRINT_LIMIT} more {kind} failures")
    if failures:
        print(f"check_pin_plan: FAIL ({len(failures)})")
        return 1
    print("check_pin_plan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
