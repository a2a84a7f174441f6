#!/usr/bin/env python3
"""Power of a layout stage by group and by unit, from the per-cell table of power_report.tcl."""

import argparse
import sys
import tomllib

GROUPS = ("sram", "clock", "registers", "hold", "logic")
TERMS = ("internal_w", "switching_w", "leakage_w", "total_w")
HEADER = ["instance", "cell"] + list(TERMS) + ["group", "unit"]
# Rounding of the report's six digits, relative to the total
TOTAL_TOLERANCE = 1e-4
CLOCK_TOLERANCE = 1e-3


class InputError(Exception):
    pass


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    facts = {}
    clocks = {}
    rows = []
    header_seen = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            words = line[1:].split()
            if len(words) == 3 and words[0] == "clock":
                clocks[words[1]] = parse_number(words[2], where)
            elif len(words) == 2 and words[0] in ("stage", "pins", "annotated", "window_ns"):
                facts[words[0]] = words[1]
            else:
                raise InputError(f"{where}: cannot read '{line}'")
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != HEADER:
                raise InputError(f"{where}: expected the header {' '.join(HEADER)}")
            header_seen = True
            continue
        if len(fields) != len(HEADER):
            raise InputError(f"{where}: {len(fields)} fields, expected {len(HEADER)}")
        row = dict(zip(HEADER, fields))
        for term in TERMS:
            row[term] = parse_number(row[term], where)
            if row[term] < 0:
                raise InputError(f"{where}: negative {term}")
        if row["group"] not in GROUPS:
            raise InputError(f"{where}: unknown group '{row['group']}'")
        if not row["unit"]:
            raise InputError(f"{where}: no unit")
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(parts - row["total_w"]) > TOTAL_TOLERANCE * max(row["total_w"], 1e-9):
            raise InputError(f"{where}: the terms add up to {parts:.6e} W, the total says {row['total_w']:.6e} W")
        rows.append(row)
    if not header_seen:
        raise InputError(f"{path}: no header")
    if not rows:
        raise InputError(f"{path}: no cells")
    for fact in ("stage", "pins", "annotated", "window_ns"):
        if fact not in facts:
            raise InputError(f"{path}: no '# {fact}' line")
    return facts, clocks, rows


def parse_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number")
    if value != value or value in (float("inf"), float("-inf")):
        raise InputError(f"{where}: '{text}' is no finite number")
    return value


def read_reference(path):
    """Per-instance watts of another run: instance, cell and the four terms."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER[:6]:
        raise InputError(f"{path}: expected the header {' '.join(HEADER[:6])}")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6")
        found[fields[0]] = [parse_number(text, f"{path}:{number}") for text in fields[2:]]
    return found


def macro_term_of(path, cell):
    try:
        with open(path, "rb") as limits:
            power = tomllib.load(limits).get("power", {})
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    value = power.get("macro_mw", {}).get(cell)
    if not isinstance(value, (int, float)):
        raise InputError(f"{path}: no [power] macro_mw.{cell}")
    return float(value)


def add(sums, key, row):
    totals = sums.setdefault(key, [0.0] * len(TERMS) + [0])
    for index, term in enumerate(TERMS):
        totals[index] += row[term]
    totals[-1] += 1


def print_table(title, sums, order):
    print(f"{title:<16} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}")
    for key in order:
        if key in sums:
            *watts, cells = sums[key]
            print(f"{key:<16} {cells:>7} " + " ".join(f"{watt * 1e3:>10.3f}" for watt in watts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="per-cell power table")
    parser.add_argument("--macro-cell", default="fakeram_256x128", help="SRAM macro that carries an extra term")
    term = parser.add_mutually_exclusive_group(required=True)
    term.add_argument("--macro-mw", type=float, help="extra power of each macro in mW")
    term.add_argument("--limits", help="sign-off limits that give the extra power of each macro")
    parser.add_argument("--min-annotated", type=float, default=0.95, help="least share of pins with activity")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=RATE",
                        help="transitions per second that a clock's activity must show")
    parser.add_argument("--reference", help="per-instance power of another run of the same layout, to compare by group")
    args = parser.parse_args()

    try:
        facts, clocks, rows = read_table(args.table)
        pins = int(facts["pins"])
        annotated = int(facts["annotated"])
        if pins <= 0 or annotated < 0 or annotated > pins:
            raise InputError(f"{args.table}: {annotated} of {pins} pins annotated")
        expected_clocks = {}
        for text in args.clock:
            name, _, rate = text.partition("=")
            expected_clocks[name] = parse_number(rate, f"--clock {text}")
        reference = read_reference(args.reference) if args.reference else None
        if args.limits:
            args.macro_mw = macro_term_of(args.limits, args.macro_cell)
    except (InputError, ValueError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    by_group = {}
    by_unit = {}
    for row in rows:
        add(by_group, row["group"], row)
        add(by_unit, row["unit"], row)
    add_all = [sum(row[term] for row in rows) for term in TERMS]
    macros = sum(1 for row in rows if row["cell"] == args.macro_cell)

    print(f"stage {facts['stage']}, {len(rows)} cells, activity over {float(facts['window_ns']):.1f} ns, "
          f"{annotated} of {pins} pins annotated ({100.0 * annotated / pins:.2f}%)")
    for name, rate in clocks.items():
        print(f"clock {name}: {rate:.4e} transitions/s")
    print()
    print("power in mW")
    print_table("group", by_group, GROUPS)
    print()
    print_table("unit", by_unit, sorted(by_unit, key=lambda unit: (unit == "top", unit)))
    print()
    print(f"{'all cells':<16} {len(rows):>7} " + " ".join(f"{watt * 1e3:>10.3f}" for watt in add_all))
    macro_term = macros * args.macro_mw
    print(f"{args.macro_cell} term: {macros} x {args.macro_mw:.2f} mW = {macro_term:.2f} mW")
    print(f"power with the SRAM term: {add_all[3] * 1e3 + macro_term:.2f} mW")

    if reference is not None:
        print()
        print(f"against {args.reference}, by this table's groups, in mW")
        print(f"{'group':<16} {'this':>10} {'reference':>10} {'ratio':>8}")
        other = {}
        unmatched = 0
        for row in rows:
            if row["instance"] in reference:
                other[row["group"]] = other.get(row["group"], 0.0) + reference[row["instance"]][3]
            else:
                unmatched += 1
        for group in GROUPS:
            mine = by_group.get(group, [0.0] * 5)[3] * 1e3
            theirs = other.get(group, 0.0) * 1e3
            ratio = f"{mine / theirs:8.3f}" if theirs else f"{'-':>8}"
            print(f"{group:<16} {mine:>10.3f} {theirs:>10.3f} {ratio}")
        leakage = sum(values[2] for values in reference.values()) * 1e3
        total = sum(values[3] for values in reference.values()) * 1e3
        print(f"{'leakage':<16} {add_all[2] * 1e3:>10.3f} {leakage:>10.3f} {add_all[2] * 1e3 / leakage:8.3f}")
        print(f"{'total':<16} {add_all[3] * 1e3:>10.3f} {total:>10.3f} {add_all[3] * 1e3 / total:8.3f}")
        print(f"{unmatched} cells of this table are not in the reference, "
              f"{len(reference) - (len(rows) - unmatched)} of the reference not in this table")

    status = 0
    if annotated < args.min_annotated * pins:
        print(f"power_groups: only {100.0 * annotated / pins:.2f}% of pins have activity, "
              f"{100.0 * args.min_annotated:.0f}% are needed", file=sys.stderr)
        status = 1
    for name, rate in expected_clocks.items():
        if name not in clocks:
            print(f"power_groups: no activity of clock {name}", file=sys.stderr)
            status = 1
        elif abs(clocks[name] - rate) > CLOCK_TOLERANCE * rate:
            print(f"power_groups: clock {name} toggles {clocks[name]:.4e} times/s, {rate:.4e} expected",
                  file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
