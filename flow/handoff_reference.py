#!/usr/bin/env python3
"""Reference registers of a hand-off SDC, chosen by the worst slacks they give at every corner.

The source SDCs count the port budgets from the register nearest the mean clock arrival. A timing session with one
corner loaded takes the register whose arrival, midway between early and late, lies nearest that corner's mean,
so each corner has its own. The hand-off SDC of a mode is one file for every corner, with one register for each
clock. The register nearest the mean at every corner at once can still differ from each corner's own by a few ps
in its early or late arrival, and every path from or to a budgeted port moves with it.

This script reads, for each corner, the figures of flow/handoff_reference.tcl on the SDC as first written: each
register's early and late clock arrival, and the worst setup and hold slack of the paths from the budgeted inputs,
to the budgeted outputs, and of all other paths. A reference register moves those paths by its arrival: inputs by
its late arrival in setup and its early arrival in hold, outputs the other way round. For each clock it takes the
register whose worst setup and hold at every corner come nearest those that the corner's own register gives, and
writes the SDC with it. Ties go to the register nearer the mean, then to the name.
"""

import argparse
import re
import sys


def read_figures(path):
    arrivals = {}
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "arrival" and len(words) == 5:
                arrivals.setdefault(words[1], {})[words[2]] = (float(words[3]), float(words[4]))
            elif words[0] == "worst" and len(words) == 5:
                worst[(words[1], words[2], words[3])] = float(words[4])
            else:
                sys.exit(f"handoff_reference: {path}:{number}: unread line: {line.rstrip()}")
    if not arrivals:
        sys.exit(f"handoff_reference: {path} holds no clock arrival")
    for check in ("max", "min"):
        if (check, "other", "-") not in worst:
            sys.exit(f"handoff_reference: {path} holds no worst {check} slack of the other paths")
    return arrivals, worst


def corner_register(arrivals):
    """The register whose arrival midway between early and late lies nearest the mean, ties by name."""
    middles = {pin: (early + late) / 2 for pin, (early, late) in arrivals.items()}
    mean = sum(middles.values()) / len(middles)
    return min(sorted(middles), key=lambda pin: abs(middles[pin] - mean)), middles, mean


def shifted_worst(worst, arrivals, written, choice):
    """Worst setup and hold with choice[clock] in place of written[clock] as each clock's reference register."""
    result = {}
    for check in ("max", "min"):
        values = [worst[(check, "other", "-")]]
        for (kind_check, kind, clock), slack in worst.items():
            if kind_check != check or kind == "other":
                continue
            early, late = arrivals[clock][choice[clock]]
            early_0, late_0 = arrivals[clock][written[clock]]
            late_shift = late - late_0
            early_shift = early - early_0
            if kind == "in":
                slack += -late_shift if check == "max" else early_shift
            else:
                slack += early_shift if check == "max" else -late_shift
            values.append(slack)
        result[check] = min(values)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="the mode's SDC as first written")
    parser.add_argument("--figures", action="append", required=True, metavar="CORNER:FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.sdc) as handle:
        lines = handle.read().splitlines()
    written = {}
    pattern = re.compile(r"-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]")
    for line in lines:
        found = pattern.search(line)
        if found:
            clock, pin = found.groups()
            if written.setdefault(clock, pin) != pin:
                sys.exit(f"handoff_reference: {args.sdc} gives {clock} two reference registers")
    if not written:
        sys.exit(f"handoff_reference: {args.sdc} names no reference register")

    corners = {}
    for item in args.figures:
        corner, _, path = item.partition(":")
        corners[corner] = read_figures(path)
    for corner, (arrivals, _) in corners.items():
        for clock, pin in written.items():
            if clock not in arrivals or pin not in arrivals[clock]:
                sys.exit(f"handoff_reference: no arrival of {clock} at {pin} at {corner}")

    # Each corner's own register, and the worst slacks that it gives
    own = {}
    target = {}
    middles = {}
    for corner, (arrivals, worst) in corners.items():
        own[corner] = {}
        for clock in written:
            own[corner][clock], middles[(corner, clock)], _ = corner_register(arrivals[clock])
        target[corner] = shifted_worst(worst, arrivals, written, own[corner])

    # One register for each clock, with every other clock on its corner's own register
    choice = {}
    for clock in written:
        pins = set.intersection(*(set(arrivals[clock]) for arrivals, _ in corners.values()))
        ranked = []
        for pin in sorted(pins):
            error = 0.0
            for corner, (arrivals, worst) in corners.items():
                trial = dict(own[corner])
                trial[clock] = pin
                slacks = shifted_worst(worst, arrivals, written, trial)
                error = max(error, *(abs(slacks[check] - target[corner][check]) for check in ("max", "min")))
            spread = max(abs(middles[(corner, clock)][pin] - sum(middles[(corner, clock)].values())
                             / len(middles[(corner, clock)])) for corner in corners)
            ranked.append((error, spread, pin))
        ranked.sort()
        choice[clock] = ranked[0][2]

    print("handoff_reference: corner, check, worst slack with each corner's own register, with the written one, "
          "with the chosen one (ps)")
    worst_error = 0.0
    for corner, (arrivals, worst) in corners.items():
        before = shifted_worst(worst, arrivals, written, written)
        after = shifted_worst(worst, arrivals, written, choice)
        for check in ("max", "min"):
            worst_error = max(worst_error, abs(after[check] - target[corner][check]))
            print(f"handoff_reference: {corner} {check} {target[corner][check]:.2f} {before[check]:.2f} "
                  f"{after[check]:.2f}")
    for clock in written:
        owns = ", ".join(f"{corner} {own[corner][clock]}" for corner in corners)
        print(f"handoff_reference: {clock}: written {written[clock]}; each corner's own: {owns}; "
              f"chosen {choice[clock]}")
    print(f"handoff_reference: chosen registers come within {worst_error:.2f} ps of each corner's own worst slacks")

    if not lines[1].startswith("# Port budgets count from"):
        sys.exit(f"handoff_reference: {args.sdc} lacks the line on the port budgets' reference")
    out = [lines[0],
           "# Port budgets count from the clock pin of the register whose arrival gives, at SS, TT and FF, the worst",
           "# setup and hold nearest those of the register nearest that corner's mean clock arrival"
           " (flow/handoff_reference.py)."]
    for line in lines[2:]:
        found = pattern.search(line)
        if found:
            clock, pin = found.groups()
            line = line.replace(f"-reference_pin [get_pins {{{pin}}}]", f"-reference_pin [get_pins {{{choice[clock]}}}]")
        out.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
