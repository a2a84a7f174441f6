#!/usr/bin/env python3
"""Clock sink arrivals of two layouts compared, with the SRAM leads before and after."""

import argparse
import re
import sys
from statistics import mean

# The SRAM lead window of the clock check at the slow corner
LEAD_PS = 40.0
LEAD_TOLERANCE_PS = 10.0


def read_sinks(path):
    sinks = {}
    with open(path) as text:
        for line in text:
            if line.startswith("# Clock sinks of "):
                sinks["layout"] = line.split()[4]
                continue
            if line.startswith("#") or not line.strip():
                continue
            pin, clock, master, arrival = line.split()
            sinks[pin] = (clock, master, float(arrival))
    layout = sinks.pop("layout", path)
    if not sinks:
        sys.exit(f"clock_sinks_compare: no sinks in {path}")
    return layout, sinks


def tile_of(pin):
    found = re.match(r"^u_tile_(\d+)[./]", pin.replace("\\", ""))
    return int(found.group(1)) if found else None


def leads(sinks, sram_master):
    """Lead of each SRAM clock pin over the mean arrival of its tile's clk registers, as the clock check has it."""
    registers = {}
    srams = {}
    for pin, (clock, master, arrival) in sinks.items():
        tile = tile_of(pin)
        if clock != "clk" or tile is None or master.startswith("ICG"):
            continue
        if master == sram_master:
            srams[pin] = (tile, arrival)
        else:
            registers.setdefault(tile, []).append(arrival)
    return {pin: (tile, arrival, mean(registers[tile]) - arrival) for pin, (tile, arrival) in srams.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--sram-master", required=True)
    args = parser.parse_args()

    first, before = read_sinks(args.before)
    second, after = read_sinks(args.after)
    common = sorted(set(before) & set(after))
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    if not common:
        sys.exit("clock_sinks_compare: the two layouts share no clock sink")

    print(f"Clock sinks at the slow corner (ps), first {first}, second {second}")
    print(f"{'sinks in both':<28} {len(common):6d}")
    print(f"{'sinks only in the second':<28} {len(added):6d}")
    print(f"{'sinks only in the first':<28} {len(removed):6d}")
    for label, pins, sinks in (("only in the second", added, after), ("only in the first", removed, before)):
        for pin in pins:
            clock, master, arrival = sinks[pin]
            print(f"  {label}: {pin} {clock} {master} {arrival:.2f}")

    changes = {pin: after[pin][2] - before[pin][2] for pin in common}
    largest = max(common, key=lambda pin: abs(changes[pin]))
    print()
    print(f"Change of arrival over the {len(common)} common sinks")
    print(f"{'largest':<28} {changes[largest]:8.2f}  at {largest}")
    print(f"{'mean':<28} {mean(changes.values()):8.2f}")
    print(f"{'mean of the magnitude':<28} {mean(abs(value) for value in changes.values()):8.2f}")
    for clock in ("clk", "ring_clk"):
        values = [changes[pin] for pin in common if after[pin][0] == clock]
        if values:
            print(f"{clock + ', min to max':<28} {min(values):8.2f} {max(values):8.2f}")

    lead_before = leads(before, args.sram_master)
    lead_after = leads(after, args.sram_master)
    print()
    print(f"SRAM lead over its tile's mean register arrival, window {LEAD_PS:.0f} +- {LEAD_TOLERANCE_PS:.0f} ps")
    print(f"{'tile':<4} {'sram clock pin':<48} {'arrival':>8} {'lead':>7} {'arrival':>8} {'lead':>7} {'change':>7}")
    print(f"{'':<4} {'':<48} {'first':>8} {'first':>7} {'second':>8} {'second':>7}")
    misses = 0
    for pin in sorted(set(lead_before) | set(lead_after)):
        if pin not in lead_before or pin not in lead_after:
            print(f"     {pin} is an SRAM clock pin of one layout only")
            misses += 1
            continue
        tile, arrival_before, before_lead = lead_before[pin]
        _, arrival_after, after_lead = lead_after[pin]
        verdict = "  miss" if abs(after_lead - LEAD_PS) > LEAD_TOLERANCE_PS else ""
        misses += bool(verdict)
        print(f"{tile:<4} {pin:<48} {arrival_before:8.1f} {before_lead:7.1f} {arrival_after:8.1f} {after_lead:7.1f} "
              f"{after_lead - before_lead:7.1f}{verdict}")
    print(f"{len(lead_after)} SRAM clock pins, {misses} outside the window in the second layout")


if __name__ == "__main__":
    main()
