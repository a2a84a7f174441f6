#!/usr/bin/env python3
"""Split the hold gap between the flow's and sign-off's readings by extraction and by timer, stage by stage."""

import argparse
import re
import sys

ROW = re.compile(r'^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)')
TOTAL = re.compile(r'^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library hold time)')
SLACK = re.compile(r'^\s+(-?\d+\.\d+)\s+slack')
MARK = re.compile(r'^hold_(?:readings|gap): path to (\S+?)(?: in (\S+))?$')


def paths(log, scene):
    """Each endpoint's hold path in the log: launch and capture rows as (pin, cap, delay, time), and the terms."""
    found = {}
    current = None
    for line in open(log):
        line = line.rstrip('\n')
        mark = MARK.match(line)
        if mark:
            endpoint, where = mark.groups()
            current = None
            if where in (None, scene):
                current = found.setdefault(endpoint, {'launch': [], 'capture': [], 'terms': {}})
                side = 'launch'
            continue
        if current is None:
            continue
        if 'data arrival time' in line and not current['capture']:
            side = 'capture'
            continue
        row = ROW.match(line)
        if row:
            cap, _slew, delay, time, pin = row.groups()
            current[side].append((pin, float(cap) if cap else None, float(delay), float(time)))
            continue
        total = TOTAL.match(line)
        if total:
            current['terms'][total.group(3)] = float(total.group(1))
            continue
        slack = SLACK.match(line)
        if slack:
            current['slack'] = float(slack.group(1))
            current = None
    return found


def split(path):
    """Launch clock to the register's clock pin, data from there, capture clock, and the check's terms."""
    launch = path['launch']
    clock_pin = next(index for index, row in enumerate(launch) if row[0].endswith('/CLK'))
    latency = launch[clock_pin][3]
    return {
        'launch clock': latency,
        'data path': launch[-1][3] - latency,
        'capture clock': path['capture'][-1][3],
        'uncertainty': path['terms'].get('clock uncertainty', 0.0),
        'CRPR': path['terms'].get('clock reconvergence pessimism', 0.0),
        'library hold': path['terms'].get('library hold time', 0.0),
    }


def spef_nets(path, pins):
    """Total capacitance (fF) and summed resistance (ohm) of the nets on the given pins, and of every net."""
    names = {}
    wanted = {}
    nets = {}
    totals = [0.0, 0.0, 0]
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*D_NET'):
                _, index, cap = line.split()
                net = {'cap': float(cap) * 1000, 'res': 0.0, 'name': names.get(index, index)}
                totals[0] += net['cap']
                totals[2] += 1
                section = None
                continue
            if line.startswith('*NAME_MAP'):
                section = 'names'
                continue
            if section == 'names':
                words = line.split()
                if len(words) == 2 and words[0].startswith('*'):
                    names[words[0]] = words[1].replace('\\', '')
                    continue
                if line.strip():
                    section = None
            if net is None:
                continue
            if line.startswith('*CONN') or line.startswith('*CAP') or line.startswith('*RES'):
                section = line.strip()
                continue
            if line.startswith('*END'):
                net = None
                continue
            words = line.split()
            if section == '*CONN' and words and words[0] in ('*I', '*P'):
                node = words[1]
                if ':' in node and words[0] == '*I':
                    index, pin = node.rsplit(':', 1)
                    node = f'{names.get(index, index)}/{pin}'
                else:
                    node = names.get(node, node)
                if node in pins:
                    wanted[node] = net
            elif section == '*RES' and len(words) == 4:
                net['res'] += float(words[3])
                totals[1] += float(words[3])
    for pin, found in wanted.items():
        nets[pin] = found
    return nets, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--reading', action='append', required=True,
                        help='LABEL:SCENE:LOG, the first the flow as it stands and the second sign-off as it stands')
    parser.add_argument('--flow-spef', required=True)
    parser.add_argument('--signoff-spef', required=True)
    parser.add_argument('--stage-ps', type=float, default=0.3, help='smallest stage difference listed')
    options = parser.parse_args()

    readings = []
    for entry in options.reading:
        label, scene, log = entry.split(':', 2)
        readings.append((label, paths(log, scene or None)))
    endpoints = list(readings[0][1])

    print('Slack by timer and extraction (ps)')
    print('endpoint ' + ' | '.join(label for label, _ in readings))
    for endpoint in endpoints:
        values = [found.get(endpoint, {}).get('slack') for _, found in readings]
        print(endpoint + ' ' + ' | '.join('-' if value is None else f'{value:+.2f}' for value in values))

    flow, signoff = readings[0][1], readings[1][1]
    pins = set()
    for found in (flow, signoff):
        for path in found.values():
            for side in ('launch', 'capture'):
                for index, row in enumerate(path[side]):
                    if row[1] is not None or row[0].endswith('(in)'):
                        pins.add(row[0])
                    pins.add(row[0])
    flow_nets, flow_totals = spef_nets(options.flow_spef, pins)
    signoff_nets, signoff_totals = spef_nets(options.signoff_spef, pins)
    print()
    print(f'Every net: flow {flow_totals[0]:.1f} fF and {flow_totals[1] / 1000:.1f} kohm over {flow_totals[2]} nets, '
          f'sign-off {signoff_totals[0]:.1f} fF and {signoff_totals[1] / 1000:.1f} kohm over {signoff_totals[2]} nets '
          f'({100 * (flow_totals[0] / signoff_totals[0] - 1):+.1f}% capacitance, '
          f'{100 * (flow_totals[1] / signoff_totals[1] - 1):+.1f}% resistance in the flow)')

    for endpoint in endpoints:
        if endpoint not in signoff:
            continue
        ours, theirs = split(flow[endpoint]), split(signoff[endpoint])
        print()
        print(f'{endpoint}: slack {flow[endpoint]["slack"]:+.2f} flow, {signoff[endpoint]["slack"]:+.2f} sign-off')
        for term in ours:
            print(f'  {term}: flow {ours[term]:.2f}, sign-off {theirs[term]:.2f}, difference {theirs[term] - ours[term]:+.2f}')
        for side in ('launch', 'capture'):
            theirs_rows = {row[0]: row for row in signoff[endpoint][side]}
            previous = None
            for row in flow[endpoint][side]:
                other = theirs_rows.get(row[0])
                if other is None:
                    previous = row
                    continue
                difference = other[2] - row[2]
                if abs(difference) >= options.stage_ps:
                    if row[1] is None and previous is not None:
                        kind, driver = 'wire', previous[0]
                    else:
                        kind, driver = 'cell', row[0]
                    net_ours, net_theirs = flow_nets.get(driver), signoff_nets.get(driver)
                    nets = ''
                    if net_ours and net_theirs:
                        nets = (f'; net {net_ours["name"]} {net_ours["cap"]:.2f} / {net_theirs["cap"]:.2f} fF, '
                                f'{net_ours["res"]:.1f} / {net_theirs["res"]:.1f} ohm')
                    print(f'  {side} {kind} {row[0]}: {row[2]:.2f} flow, {other[2]:.2f} sign-off, '
                          f'{difference:+.2f} ps{nets}')
                previous = row
    return 0


if __name__ == '__main__':
    sys.exit(main())
