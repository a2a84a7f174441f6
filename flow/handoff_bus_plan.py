#!/usr/bin/env python3
"""Table of the placed buses beside the plan, from the bus plan check's log."""

import argparse
import re
import sys

STATION = re.compile(r'(ingress station \d|request station|egress station \d)')


def settings(path):
    """The plan's figures that the check holds the layout to, from the flow's settings."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*set\s+(bus_width|repeater_budget|track_budget|repeater_spacing|fanout_levels)\s+'
                             r'(\{[^}]*\}|\S+)\s*$', line)
            if match:
                text = match.group(2).strip('{}').split()
                values[match.group(1)] = dict(zip(text[::2], text[1::2])) if len(text) > 1 else text[0]
    for name in ('bus_width', 'repeater_budget', 'track_budget', 'repeater_spacing', 'fanout_levels'):
        if name not in values:
            raise ValueError(f'{path} sets no {name}')
    return values


def read_log(path, plan):
    stations = {}
    hops = []
    buses = []
    places = []
    layers = []
    verdict = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith('check_bus_plan: '):
            verdict = line[len('check_bus_plan: '):]
            continue
        match = re.match(r'(ok|FAIL): (.*)$', line)
        if not match:
            continue
        result, text = match.groups()
        result = 'met' if result == 'ok' else 'missed'
        patterns = [
            (r'(.+) has (\d+) registers, the plan has (\d+)$', 'count'),
            (r'(.+): (\d+) registers outside \(([-\d.]+) ([-\d.]+)\) \(([-\d.]+) ([-\d.]+)\)$', 'outside'),
            (r'(.+), (\d+) registers and its late reset in \(([-\d.]+) ([-\d.]+)\) \(([-\d.]+) ([-\d.]+)\)$',
             'inside'),
            (r'(.+) has (\d+) late reset registers, the plan has 1$', 'reset_count'),
            (r'(\w+), (.+): (\d+) repeaters on the paths of (\d+) wires$', 'hop'),
            (r'(\w+), (.+): (\d+) wires hold more repeaters than their length allows$', 'hop_over'),
            (r'(\w+) bus holds (\d+) repeaters(?: of a budget of|, its budget is) (\d+)$', 'bus'),
            (r'(\d+) nets cross the keep-out on M6, (?:of|the plan allows \d+ of) (\d+) tracks$', 'keepout'),
            (r'(\d+) guides cross the keep-out below M6$', 'low_layers'),
            (r"(\d+) nets run over the (\w+) row's macros on M6 at macro \d+, \d+ nets over any of them, "
             r'(?:of (\d+) tracks, budget \d+|the plan allows \d+ of (\d+) tracks)$', 'row'),
            (r"tile 0's egress lanes pass the keep-out column in the north and south strips, (\d+) guides$",
             'lanes'),
            (r"(\d+) guides of tile 0's egress lanes cross the keep-out or leave the strips' horizontal layers$",
             'lanes_out'),
            (r'egress lane \d: (\d+) lane registers and their merge gates in place$', 'place'),
            (r'egress lane \d: (\d+) lane registers or merge gates stand outside .*$', 'place'),
            (r'egress lane \d: no path from (\S+) to (\S+)$', 'place'),
            (r'handle port (\S+) is not driven by a register through repeaters$', 'place'),
            (r'(.+ registers?) (?:in|stand outside) (.+)$', 'place'),
            (r'no global route guides in (.+)$', 'no_guides'),
            (r'(\d+) halves of (\d+) banks, (\w+), channels (.+)$', 'halves'),
        ]
        for pattern, kind in patterns:
            found = re.match(pattern, text)
            if found:
                break
        else:
            raise ValueError(f'{path} line {number}: cannot read "{line}"')
        groups = found.groups()
        if kind == 'reset_count':
            places.append((text, result))
            continue
        if kind in ('count', 'outside', 'inside'):
            name = groups[0]
            if not STATION.fullmatch(name):
                raise ValueError(f'{path} line {number}: unknown station "{name}"')
            entry = stations.setdefault(name, {'count': None, 'plan': None, 'outside': 0, 'box': None})
            if kind == 'count':
                entry['count'], entry['plan'] = int(groups[1]), int(groups[2])
            elif kind == 'outside':
                entry['outside'] = int(groups[1])
                entry['box'] = groups[2:]
            else:
                entry['box'] = groups[2:]
                if entry['count'] is None:
                    entry['count'] = int(groups[1])
        elif kind == 'hop':
            hops.append((groups[0], groups[1], groups[2], groups[3], result))
        elif kind == 'hop_over':
            hops.append((groups[0], groups[1], f'{groups[2]} wires over', '', result))
        elif kind == 'bus':
            buses.append((groups[0], groups[1], groups[2], result))
        elif kind == 'keepout':
            layers.append(('nets over the keep-out on M6', f'at most {plan["track_budget"]["keepout_m6"]}',
                           f'{groups[0]} of {groups[1]} tracks', result))
        elif kind == 'row':
            budget = plan['track_budget'][f'{groups[1]}_row_m6']
            layers.append((f"nets over the {groups[1]} row's busiest macro on M6", f'at most {budget}',
                           f'{groups[0]} of {groups[2] or groups[3]} tracks', result))
        elif kind == 'low_layers':
            layers.append(('guides over the keep-out below M6', 'none', groups[0], result))
        elif kind == 'lanes':
            layers.append(("tile 0's egress lanes past the keep-out", 'north and south strips, M2, M4 and M6',
                           f'all {groups[0]} guides', result))
        elif kind == 'lanes_out':
            layers.append(("tile 0's egress lanes past the keep-out", 'north and south strips, M2, M4 and M6',
                           f'{groups[0]} guides outside', result))
        elif kind == 'no_guides':
            layers.append(('global route guides', 'read', 'missing', result))
        else:
            places.append((text, result))
    if verdict is None:
        raise ValueError(f'{path} has no verdict line')
    # The check names guides below M6 over the keep-out only when it finds some.
    rules = [layer[0] for layer in layers]
    if 'nets over the keep-out on M6' in rules and 'guides over the keep-out below M6' not in rules:
        layers.insert(0, ('guides over the keep-out below M6', 'none', 'none', 'met'))
    for name, entry in stations.items():
        width = plan['bus_width'][name.split()[0]]
        if entry['plan'] is None:
            entry['plan'] = int(width)
            if entry['count'] is None:
                entry['count'] = entry['plan']
        if entry['box'] is None:
            raise ValueError(f'{path} gives no place for {name}')
    return stations, hops, buses, places, layers, verdict


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ['  '.join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip()]
    lines.append('  '.join('-' * width for width in widths))
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--plan', default='Chuzhou-PBUF bus plan')
    options = parser.parse_args()
    try:
        plan = settings(options.settings)
        stations, hops, buses, places, layers, verdict = read_log(options.log, plan)
    except (OSError, ValueError) as error:
        print(f'handoff_bus_plan: {error}', file=sys.stderr)
        return 1
    if not stations or not hops or not buses or not layers:
        print('handoff_bus_plan: the log lacks stations, hops, buses or layers', file=sys.stderr)
        return 1

    spacing = float(plan['repeater_spacing'])
    out = ['# Generated by make handoff (flow/handoff_bus_plan.py) from the bus plan check of the placed layout',
           '',
           f'Placed buses against {options.plan}',
           '',
           'The bus plan check reads the placed DEF and its global route guides, and the planned figures are those of',
           f'the flow settings that it holds the layout to. Check result: {verdict}.',
           '',
           'Stations (registers, and the place that the plan gives them, die coordinates in um)',
           '']
    rows = []
    for name in sorted(stations):
        entry = stations[name]
        x0, y0, x1, y1 = entry['box']
        result = 'met' if entry['count'] == entry['plan'] and entry['outside'] == 0 else 'missed'
        rows.append((name, entry['plan'], entry['count'], f'({x0} {y0}) ({x1} {y1})', entry['outside'], result))
    out += table(('station', 'planned', 'placed', 'place', 'outside', 'result'), rows)
    out += ['', f'Repeaters by hop (at most one a wire for each {spacing:g} um of the hop, '
            f'{plan["fanout_levels"]} more on a fan-out tree)', '']
    out += table(('bus', 'hop', 'repeaters', 'wires', 'result'), hops)
    out += ['', 'Repeaters by bus (every wire\'s path, a fan-out tree counted once)', '']
    rows = [(bus, plan['repeater_budget'].get(bus, budget), count, result) for bus, count, budget, result in buses]
    out += table(('bus', 'budget', 'placed', 'result'), rows)
    out += ['', 'Layers', '']
    out += table(('rule', 'planned', 'placed', 'result'), layers)
    if places:
        out += ['', 'Registers at the bus ends', '']
        out += table(('finding', 'result'), places)
    with open(options.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
