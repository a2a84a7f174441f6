#!/usr/bin/env python3
"""Copies of a final DEF with one fault in its spare cells, which the spare check must fail on."""

import argparse
import re
import sys

from spares_view import Layout, Regions, macro_sizes, spare_key, spares


def connection(name, pin):
    return re.compile(r"\( " + re.escape(name) + " " + re.escape(pin) + r" \)")


def drop(lines, names):
    """Lines of the DEF without the named components and their connections."""
    tokens = re.compile(r" ?\( (" + "|".join(re.escape(name) for name in names) + r") \S+ \)")
    section = None
    kept = []
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if section == "COMPONENTS" and words[:1] == ["-"]:
            skipping = words[1] in names
        if section == "COMPONENTS" and skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        if words[:1] == ["COMPONENTS"]:
            line = f"COMPONENTS {int(words[1]) - len(names)} ;\n"
        elif section == "NETS":
            line = tokens.sub("", line)
        kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--drop-region", help="region whose spares are deleted, as the view names it (channel_1)")
    fault.add_argument("--load-output", action="store_true",
                       help="connect the first spare inverter's output to the input net of a logic inverter")
    args = parser.parse_args()

    layout = Layout(args.def_path)
    with open(args.def_path) as text:
        lines = text.readlines()
    found = sorted(spares(layout), key=lambda component: spare_key(component[0]))

    if args.drop_region:
        regions = Regions(layout, macro_sizes(args.lef))
        names = {name for name, master, x, y, orient in found if regions.region(x, y) == args.drop_region}
        if not names:
            sys.exit(f"spares_fault: no spare in {args.drop_region}")
        lines = drop(lines, names)
        print(f"spares_fault: {len(names)} spares of {args.drop_region} deleted")
    else:
        spare = next((name for name, master, *_ in found if master.startswith("INV")), None)
        logic = next((name for name, master, *_ in layout.components
                      if master.startswith("INVx") and not name.startswith("spare_")), None)
        if spare is None or logic is None:
            sys.exit("spares_fault: no spare or logic inverter")
        own = connection(spare, "Y")
        load = connection(logic, "A")
        section = None
        net = None
        for index, line in enumerate(lines):
            words = line.split()
            if words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:1] == ["END"]:
                section = None
            elif section == "NETS":
                lines[index] = line = own.sub("", line)
                if words[:1] == ["-"]:
                    entry = index
                if net is None and load.search(line):
                    net = lines[entry].split()[1]
                    lines[entry] = lines[entry].replace(f"- {net} ", f"- {net} ( {spare} Y ) ", 1)
        if net is None:
            sys.exit(f"spares_fault: no net on {logic}/A")
        print(f"spares_fault: {spare}/Y connected to net {net}")

    with open(args.out, "w") as copy:
        copy.writelines(lines)


if __name__ == "__main__":
    main()
