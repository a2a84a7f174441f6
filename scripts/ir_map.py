#!/usr/bin/env python3
"""Lay a static IR drop run of the block over its floorplan, with power and supply straps at the worst points."""

import argparse
import collections
import csv
import math
import re
import sys

GRID_LAYERS = ('M5', 'M6', 'M7', 'M8', 'M9')
VOLTAGE_HEADER = ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']
CURRENT_HEADER = ['Node0 Layer', 'Node0 X location', 'Node0 Y location', 'Node1 Layer', 'Node1 X location',
                  'Node1 Y location', 'Current']
POWER_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


class MapError(Exception):
    pass


def open_input(path):
    try:
        return open(path, newline='')
    except OSError as error:
        raise MapError(f'cannot read {path}: {error.strerror}')


def plain(name):
    return name.replace('\\', '')


def read_macro_sizes(path):
    sizes = {}
    macro = None
    with open_input(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
                sizes[macro] = (float(words[1]), float(words[3].rstrip(';')))
    if not sizes:
        raise MapError(f'{path}: no MACRO with a SIZE')
    return sizes


def read_def(path, macro_sizes):
    """Die, core rows, keep-out, regions, macros, supply pins and supply wires, in micrometres."""
    design = {'units': None, 'die': None, 'rows': [], 'keepout': None, 'regions': {}, 'macros': {},
              'pins': collections.defaultdict(list), 'wires': collections.defaultdict(list),
              'vias': collections.defaultdict(list)}
    section = None
    pin_net = None
    port_shapes = []
    wire_net = None
    wire_pattern = re.compile(r'(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) '
                              r'(?:\( (-?\d+) (-?\d+) \)|(\S+))')
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            where = f'{path} line {number}'
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                if section == 'SPECIALNETS':
                    break
                section = None
                continue
            if section is None:
                if words[0] == 'UNITS':
                    design['units'] = float(words[3])
                elif words[0] == 'DIEAREA':
                    design['die'] = [int(value) for value in re.findall(r'-?\d+', line)]
                elif words[0] == 'ROW':
                    design['rows'].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ('REGIONS', 'COMPONENTS', 'PINS', 'BLOCKAGES', 'SPECIALNETS'):
                    section = words[0]
                continue
            if section == 'REGIONS':
                match = re.match(r'\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
                if not match:
                    raise MapError(f'{where}: region not understood')
                design['regions'][match.group(1)] = tuple(map(int, match.groups()[1:]))
            elif section == 'COMPONENTS':
                if len(words) > 2 and words[2] in macro_sizes:
                    match = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', line)
                    if not match:
                        raise MapError(f'{where}: macro {words[1]} has no place')
                    design['macros'][plain(words[1])] = (words[2], int(match.group(1)), int(match.group(2)))
            elif section == 'BLOCKAGES':
                match = re.match(r'\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
                if match:
                    design['keepout'] = tuple(map(int, match.groups()))
            elif section == 'PINS':
                if words[0] == '-':
                    pin_net = words[1] if '+ USE POWER' in line or '+ USE GROUND' in line else None
                    port_shapes = []
                if pin_net is None:
                    continue
                for match in re.finditer(r'\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line):
                    port_shapes.append((match.group(1), *map(int, match.groups()[1:])))
                match = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', line)
                if match:
                    if match.group(3) != 'N':
                        raise MapError(f'{where}: supply pin of {pin_net} turned {match.group(3)}')
                    x, y = int(match.group(1)), int(match.group(2))
                    for layer, x0, y0, x1, y1 in port_shapes:
                        design['pins'][pin_net].append((layer, x + x0, y + y0, x + x1, y + y1))
                    port_shapes = []
            elif section == 'SPECIALNETS':
                if words[0] == '-':
                    wire_net = words[1]
                    continue
                if words[0] not in ('NEW', '+'):
                    continue
                match = wire_pattern.search(line)
                if not match:
                    raise MapError(f'{where}: supply wire not understood')
                layer, width, shape, x0, y0, x1, y1, via = match.groups()
                if shape == 'DRCFILL' or layer not in GRID_LAYERS:
                    continue
                if via:
                    design['vias'][wire_net].append((via, int(x0), int(y0)))
                else:
                    design['wires'][wire_net].append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    for key, text in (('units', 'UNITS'), ('die', 'DIEAREA'), ('rows', 'ROW'), ('macros', 'macro')):
        if not design[key]:
            raise MapError(f'{path}: no {text} found')
    if section != 'SPECIALNETS':
        raise MapError(f'{path}: no SPECIALNETS section')
    return design


def read_sources(path):
    points = []
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                points.append((words[0], words[1], float(words[2]), float(words[3])))
            except (IndexError, ValueError):
                raise MapError(f'{path} line {number}: not NET LAYER X Y')
    if not points:
        raise MapError(f'{path}: no feed points')
    return points


def read_power(path, macro_adders):
    power = {}
    with open_input(path) as handle:
        reader = csv.reader(handle, delimiter='\t')
        if next(reader, None) != POWER_HEADER:
            raise MapError(f'{path}: header is not {" ".join(POWER_HEADER)}')
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise MapError(f'{path} line {number}: {len(row)} fields, 6 expected')
            try:
                watts = float(row[5])
            except ValueError:
                raise MapError(f'{path} line {number}: power {row[5]!r} is not a number')
            power[plain(row[0])] = (row[1], watts + macro_adders.get(row[1], 0.0))
    if not power:
        raise MapError(f'{path}: no instances')
    return power


def read_voltage(path):
    nodes = {}
    with open_input(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            raise MapError(f'{path}: header is not {",".join(VOLTAGE_HEADER)}')
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise MapError(f'{path} line {number}: {len(row)} fields, 6 expected')
            try:
                nodes[plain(row[0])] = (row[2], float(row[3]), float(row[4]), float(row[5]))
            except ValueError:
                raise MapError(f'{path} line {number}: location or voltage is not a number')
    if not nodes:
        raise MapError(f'{path}: no nodes')
    return nodes


def read_currents(path):
    """Largest segment current by layer or via, with its place."""
    largest = {}
    with open_input(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != CURRENT_HEADER:
            raise MapError(f'{path}: header is not {",".join(CURRENT_HEADER)}')
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise MapError(f'{path} line {number}: {len(row)} fields, 7 expected')
            try:
                amps = abs(float(row[6]))
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            except ValueError:
                raise MapError(f'{path} line {number}: not a number')
            kind = row[0] if row[0] == row[3] else f'{row[0]}-{row[3]}'
            if amps > largest.get(kind, (0.0,))[0]:
                largest[kind] = (amps, (x0 + x1) / 2, (y0 + y1) / 2)
    if not largest:
        raise MapError(f'{path}: no segments')
    return largest


def floorplan_areas(design):
    """Named boxes in micrometres: flow regions, SRAM columns, tiles, strips and the core."""
    unit = design['units']
    areas = {}
    rows = design['rows']
    heights = sorted({row[1] for row in rows})
    pitch = heights[1] - heights[0] if len(heights) > 1 else 0
    core = (min(row[0] for row in rows) / unit, heights[0] / unit,
            max(row[0] + row[2] * row[3] for row in rows) / unit, (heights[-1] + pitch) / unit)
    areas['core'] = core
    for name, box in design['regions'].items():
        areas[f'region {name}'] = tuple(value / unit for value in box)
    columns = collections.defaultdict(list)
    tiles = collections.defaultdict(list)
    for name, (master, x, y) in design['macros'].items():
        width, height = design['macro_sizes'][master]
        box = (x / unit, y / unit, x / unit + width, y / unit + height)
        match = re.search(r'tile\D*(\d+)\D.*bank\D*(\d+)', name)
        if not match:
            raise MapError(f'cannot tell the tile and bank of macro {name}')
        tile, bank = int(match.group(1)), int(match.group(2)) % 4
        side = 'west' if bank < 2 else 'east'
        columns[(tile, side)].append(box)
        tiles[tile].append(box)
    for (tile, side), boxes in sorted(columns.items()):
        areas[f'sram column t{tile} {side}'] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                               max(b[2] for b in boxes), max(b[3] for b in boxes))
    for tile, boxes in sorted(tiles.items()):
        x0, x1 = min(b[0] for b in boxes), max(b[2] for b in boxes)
        areas[f'tile {tile}'] = (x0, core[1], x1, core[3])
        west = areas.get(f'sram column t{tile} west')
        east = areas.get(f'sram column t{tile} east')
        if west and east:
            areas[f'channel t{tile}'] = (west[2], core[1], east[0], core[3])
    first, last = min(tiles), max(tiles)
    areas['ingress strip'] = (core[0], core[1], areas[f'tile {first}'][0], core[3])
    areas['egress strip'] = (areas[f'tile {last}'][2], core[1], core[2], core[3])
    if design['keepout']:
        keepout = tuple(value / unit for value in design['keepout'])
        areas['keep-out'] = keepout
        areas['north strip'] = (keepout[0], keepout[3], keepout[2], core[3])
        areas['south strip'] = (keepout[0], core[1], keepout[2], keepout[1])
    return areas


def unit_of(name):
    """Top instance of the hierarchy, or the kind of cell that the flow added."""
    match = re.match(r'(u_[^.]+)\.', name)
    if match:
        return match.group(1)
    match = re.match(r'([A-Za-z][A-Za-z_]*?)_?\d', name)
    if match:
        return f'added {match.group(1)}'
    return 'flat logic'


def inside(box, x, y):
    # Nodes sit on the row and site grids, so an edge that falls on a grid line would take or drop a whole row by
    # rounding. Edges are taken as inside.
    slack = 1e-6
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def area_of(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def drop_of(net, volts, supply):
    return (supply - volts) if net == 'VDD' else volts


def window(x, y, side):
    return (x - side / 2, y - side / 2, x + side / 2, y + side / 2)


def cells_in(box, cells):
    return [cell for cell in cells if inside(box, cell['x'], cell['y'])]


def describe_point(label, x, y, design, cells, areas, supply, nets, side, reach, out):
    unit = design['units']
    here = [name for name, box in areas.items() if name != 'core' and inside(box, x, y)]
    out.append(f'{label} at ({x:.3f}, {y:.3f}) in: {", ".join(here) or "no named area"}')
    for net in nets:
        pins = [pin for pin in design['pins'].get(net, [])]
        if pins:
            best = None
            for layer, x0, y0, x1, y1 in pins:
                dx = max(x0 / unit - x, 0.0, x - x1 / unit)
                dy = max(y0 / unit - y, 0.0, y - y1 / unit)
                distance = math.hypot(dx, dy)
                if best is None or distance < best[0]:
                    best = (distance, layer, (x0 + x1) / 2 / unit)
            out.append(f'  {net} feed: nearest pin shape on {best[1]} at x {best[2]:.2f}, {best[0]:.2f} um away')
        points = [point for point in design.get('sources', []) if point[0] == net]
        if points:
            source = min(points, key=lambda point: math.hypot(point[2] - x, point[3] - y))
            out.append(f'  {net} bump point: nearest on {source[1]} at ({source[2]:.2f}, {source[3]:.2f}), '
                       f'{math.hypot(source[2] - x, source[3] - y):.2f} um away')
    box = window(x, y, side)
    near = cells_in(box, cells)
    watts = sum(cell['watts'] for cell in near if not cell['macro'])
    powered = sum(1 for cell in near if not cell['macro'] and cell['watts'] > 0)
    out.append(f'  {side:.1f} um window: {powered} cells with power, {watts * 1e3:.3f} mW, '
               f'{watts * 1e3 / area_of(box) * 1e3:.2f} W/mm2')
    closest = sorted((cell for cell in cells_in(window(x, y, 2 * reach), cells) if not cell['macro']),
                     key=lambda cell: -cell['watts'])
    out.append(f'  within {reach:.2f} um: {sum(cell["watts"] for cell in closest) * 1e6:.1f} uW')
    out.append(f'  largest cells within {reach:.2f} um (uW): ' +
               ', '.join(f'{cell["name"]} {cell["master"]} {cell["watts"] * 1e6:.1f}' for cell in closest[:5]))
    masters = collections.Counter()
    for cell in near:
        masters[cell['master']] += cell['watts']
    top = ', '.join(f'{master} {watts * 1e3:.3f}' for master, watts in masters.most_common(5))
    out.append(f'  largest masters there (mW): {top}')
    for net in nets:
        drops = [drop_of(net, cell['volts'][net], supply) for cell in near if net in cell['volts']]
        if drops:
            mean = sum(drops) / len(drops)
            out.append(f'  {net} drop there: worst {max(drops) * 1e3:.2f} mV, mean {mean * 1e3:.2f} mV')
        straps = []
        for layer in GRID_LAYERS:
            crossing = []
            for wire_layer, width, x0, y0, x1, y1 in design['wires'].get(net, []):
                if wire_layer != layer:
                    continue
                half = width / 2
                wire = (min(x0, x1) / unit - (half if x0 == x1 else 0) / unit,
                        min(y0, y1) / unit - (half if y0 == y1 else 0) / unit,
                        max(x0, x1) / unit + (half if x0 == x1 else 0) / unit,
                        max(y0, y1) / unit + (half if y0 == y1 else 0) / unit)
                if wire[0] <= box[2] and wire[2] >= box[0] and wire[1] <= box[3] and wire[3] >= box[1]:
                    vertical = x0 == x1
                    crossing.append(f'{"x" if vertical else "y"} {(x0 if vertical else y0) / unit:.2f}')
            crossing = sorted(set(crossing))
            straps.append(f'{layer} {len(crossing)}' + (f' ({"; ".join(crossing)})' if crossing else ''))
        vias = collections.Counter(via for via, vx, vy in design['vias'].get(net, [])
                                   if inside(box, vx / unit, vy / unit))
        out.append(f'  {net} straps in the window: ' + ', '.join(straps))
        out.append(f'  {net} grid vias in the window: ' + (', '.join(f'{via} {count}' for via, count in
                                                                      sorted(vias.items())) or 'none'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', required=True, help='LEF with the macros\' sizes')
    parser.add_argument('--power', required=True, help='instances.tsv of the power check')
    parser.add_argument('--voltage', action='append', required=True, metavar='NET=CSV')
    parser.add_argument('--current', action='append', default=[], metavar='NET=CSV')
    parser.add_argument('--sources', help='bump points of the grid stage, NET LAYER X Y a line')
    parser.add_argument('--supply', type=float, required=True, help='supply in volts')
    parser.add_argument('--macro-mw', action='append', default=[], metavar='MASTER=MW',
                        help='power added to each instance of a macro, as the power check adds it')
    parser.add_argument('--probe', action='append', default=[], metavar='X,Y')
    parser.add_argument('--window', type=float, default=21.6, help='side of the window around a point, um')
    parser.add_argument('--reach', type=float, default=2.7, help='half side of the box for the largest cells, um')
    parser.add_argument('--bin', type=float, default=10.8, help='side of the power density bins, um')
    parser.add_argument('--hot', type=int, default=8, help='hottest bins listed')
    args = parser.parse_args()

    try:
        adders = {}
        for item in args.macro_mw:
            master, _, value = item.partition('=')
            adders[master] = float(value) / 1e3
        macro_sizes = read_macro_sizes(args.lef)
        design = read_def(args.def_path, macro_sizes)
        design['macro_sizes'] = macro_sizes
        design['sources'] = read_sources(args.sources) if args.sources else []
        power = read_power(args.power, adders)
        nets = []
        voltages = {}
        for item in args.voltage:
            net, _, path = item.partition('=')
            if not path:
                raise MapError(f'--voltage {item}: give NET=CSV')
            nets.append(net)
            voltages[net] = read_voltage(path)
        currents = {}
        for item in args.current:
            net, _, path = item.partition('=')
            if not path:
                raise MapError(f'--current {item}: give NET=CSV')
            currents[net] = read_currents(path)
        probes = []
        for item in args.probe:
            try:
                probes.append(tuple(float(value) for value in item.split(',')))
            except ValueError:
                raise MapError(f'--probe {item}: give X,Y in um')

        first = voltages[nets[0]]
        cells = []
        missing = 0
        for name, (master, watts) in power.items():
            node = first.get(name)
            if node is None:
                if watts > 0:
                    missing += 1
                continue
            cells.append({'name': name, 'master': master, 'watts': watts, 'x': node[1], 'y': node[2],
                          'macro': name in design['macros'],
                          'volts': {net: voltages[net][name][3] for net in nets if name in voltages[net]}})
        if missing:
            raise MapError(f'{missing} instances with power have no node in {nets[0]}\'s voltage file')
        areas = floorplan_areas(design)
    except MapError as error:
        print(f'ir_map: {error}', file=sys.stderr)
        return 1

    out = []
    total = sum(cell['watts'] for cell in cells)
    macro = sum(cell['watts'] for cell in cells if cell['macro'])
    out.append(f'power: {total * 1e3:.2f} mW, macros {macro * 1e3:.2f} mW, cells {(total - macro) * 1e3:.2f} mW, '
               f'{len(cells)} instances')
    for net in nets:
        worst = max(cells, key=lambda cell: drop_of(net, cell['volts'].get(net, args.supply if net == 'VDD'
                                                                             else 0.0), args.supply))
        drop = drop_of(net, worst['volts'][net], args.supply)
        layer = voltages[net][worst['name']][0]
        out.append(f'worst {net}: {drop * 1e3:.2f} mV ({100 * drop / args.supply:.3f}%) at {worst["name"]} '
                   f'{worst["master"]} on {layer}')
        describe_point(f'  worst {net}', worst['x'], worst['y'], design, cells, areas, args.supply, nets,
                       args.window, args.reach, out)
    for x, y in probes:
        describe_point('probe', x, y, design, cells, areas, args.supply, nets, args.window, args.reach, out)

    out.append('')
    out.append('area | box (um) | cells | cell mW | macro mW | cell W/mm2 | ' +
               ' | '.join(f'{net} worst mV | {net} mean mV' for net in nets))
    for name, box in areas.items():
        members = cells_in(box, cells)
        cell_watts = sum(cell['watts'] for cell in members if not cell['macro'])
        macro_watts = sum(cell['watts'] for cell in members if cell['macro'])
        row = [name, '({:.2f} {:.2f}) ({:.2f} {:.2f})'.format(*box),
               str(sum(1 for cell in members if not cell['macro'] and cell['watts'] > 0)),
               f'{cell_watts * 1e3:.3f}', f'{macro_watts * 1e3:.3f}',
               f'{cell_watts * 1e3 / area_of(box) * 1e3:.2f}' if area_of(box) else 'n/a']
        for net in nets:
            drops = [drop_of(net, cell['volts'][net], args.supply) for cell in members if net in cell['volts']]
            row += [f'{max(drops) * 1e3:.2f}', f'{sum(drops) / len(drops) * 1e3:.2f}'] if drops else ['n/a', 'n/a']
        out.append(' | '.join(row))

    out.append('')
    out.append('unit | cells | mW')
    units = collections.defaultdict(lambda: [0, 0.0])
    for cell in cells:
        if cell['watts'] <= 0:
            continue
        unit = unit_of(cell['name'])
        units[unit][0] += 1
        units[unit][1] += cell['watts']
    for unit, (count, watts) in sorted(units.items(), key=lambda item: -item[1][1]):
        out.append(f'{unit} | {count} | {watts * 1e3:.3f}')

    out.append('')
    out.append(f'sram | x | y | mW | ' + ' | '.join(f'{net} drop mV' for net in nets))
    for cell in sorted((cell for cell in cells if cell['macro']), key=lambda cell: cell['name']):
        out.append(f'{cell["name"]} | {cell["x"]:.2f} | {cell["y"]:.2f} | {cell["watts"] * 1e3:.3f} | ' +
                   ' | '.join(f'{drop_of(net, cell["volts"][net], args.supply) * 1e3:.2f}' for net in nets
                              if net in cell['volts']))

    out.append('')
    out.append(f'hottest {args.bin:.1f} um bins | box (um) | cells | cell mW | W/mm2 | ' +
               ' | '.join(f'{net} worst mV' for net in nets))
    bins = collections.defaultdict(list)
    for cell in cells:
        if not cell['macro'] and cell['watts'] > 0:
            bins[(int(cell['x'] // args.bin), int(cell['y'] // args.bin))].append(cell)
    ranked = sorted(bins.items(), key=lambda item: -sum(cell['watts'] for cell in item[1]))
    for (column, row), members in ranked[:args.hot]:
        watts = sum(cell['watts'] for cell in members)
        box = (column * args.bin, row * args.bin, (column + 1) * args.bin, (row + 1) * args.bin)
        worst = []
        for net in nets:
            drops = [drop_of(net, cell['volts'][net], args.supply) for cell in members if net in cell['volts']]
            worst.append(f'{max(drops) * 1e3:.2f}' if drops else 'n/a')
        out.append('bin | ({:.1f} {:.1f}) ({:.1f} {:.1f}) | '.format(*box) + f'{len(members)} | {watts * 1e3:.3f} | '
                   f'{watts * 1e3 / (args.bin * args.bin) * 1e3:.2f} | ' + ' | '.join(worst))

    for net, largest in currents.items():
        out.append('')
        out.append(f'{net} largest segment current by layer (mA at x, y)')
        for kind, (amps, x, y) in sorted(largest.items()):
            out.append(f'  {kind}: {amps * 1e3:.3f} at ({x:.2f}, {y:.2f})')

    print('\n'.join(out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
