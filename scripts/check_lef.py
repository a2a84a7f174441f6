#!/usr/bin/env python3
"""Compare the block's LEF abstract and pin order with the final DEF."""

import argparse
import re
import sys

SIGNAL_LAYERS = ('M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7')
SUPPLY_LAYERS = ('M8', 'M9')
MONITOR_LAYERS = ('M1', 'M2', 'M3', 'M4', 'M5')


class CheckError(Exception):
    pass


def read_def(path):
    """Die, keep-out, pins and the supply straps on the grid layers, in database units."""
    design = {'pins': {}, 'supply_pins': {}, 'straps': {}, 'keepout': None, 'die': None, 'units': None}
    section = None
    pin = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    design['units'] = int(words[3])
                elif words[0] == 'DIEAREA':
                    points = [int(value) for value in re.findall(r'-?\d+', line)]
                    if len(points) != 4 or points[:2] != [0, 0]:
                        raise CheckError(f'{path} line {number}: die area is not a rectangle from the origin')
                    design['die'] = tuple(points)
                elif words[0] in ('PINS', 'BLOCKAGES', 'SPECIALNETS'):
                    section = words[0]
                elif words[0] in ('COMPONENTS', 'NETS'):
                    section = 'skip'
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] in ('PINS', 'BLOCKAGES', 'SPECIALNETS',
                                                                      'COMPONENTS', 'NETS'):
                section = None
                continue
            if section == 'PINS':
                if words[0] == '-':
                    pin = {'name': words[1], 'rects': [], 'direction': None, 'use': None, 'place': None}
                    pin['shapes'] = []
                if pin is None:
                    raise CheckError(f'{path} line {number}: pin data before a pin')
                match = re.search(r'\+ DIRECTION (\w+)', line)
                if match:
                    pin['direction'] = match.group(1)
                match = re.search(r'\+ USE (\w+)', line)
                if match:
                    pin['use'] = match.group(1)
                match = re.search(r'\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
                if match:
                    pin['shapes'].append((match.group(1), *map(int, match.groups()[1:])))
                match = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', line)
                if match:
                    if match.group(4) != 'N':
                        raise CheckError(f'{path} line {number}: pin {pin["name"]} has orientation '
                                         f'{match.group(4)}, which this check does not turn')
                    x, y = int(match.group(2)), int(match.group(3))
                    pin['rects'] = [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pin['shapes']]
                    pin['place'] = (x, y)
                if line.rstrip().endswith(';'):
                    if pin['place'] is None or not pin['rects'] or pin['direction'] is None:
                        raise CheckError(f'{path} line {number}: pin {pin["name"]} has no place, shape or direction')
                    target = 'supply_pins' if pin['use'] in ('POWER', 'GROUND') else 'pins'
                    design[target][pin['name']] = pin
                    pin = None
            elif section == 'BLOCKAGES':
                match = re.match(r'\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
                if match:
                    if design['keepout'] is not None:
                        raise CheckError(f'{path} line {number}: a second placement blockage')
                    design['keepout'] = tuple(map(int, match.groups()))
            elif section == 'SPECIALNETS':
                if words[0] == '-':
                    net = words[1]
                    continue
                match = re.match(r'\s*(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s*$',
                                 line)
                if match and match.group(1) in SUPPLY_LAYERS:
                    layer, width = match.group(1), int(match.group(2))
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == '*' else int(match.group(5))
                    y1 = y0 if match.group(6) == '*' else int(match.group(6))
                    half = width // 2
                    if y0 == y1:
                        rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    elif x0 == x1:
                        rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        raise CheckError(f'{path} line {number}: a diagonal strap')
                    design['straps'].setdefault((net, layer), set()).add(rect)
    for key in ('units', 'die', 'keepout'):
        if design[key] is None:
            raise CheckError(f'{path}: no {key}')
    if not design['pins']:
        raise CheckError(f'{path}: no signal pins')
    return design


def read_lef(path, units):
    macro = {'size': None, 'pins': {}, 'obstructions': {}, 'name': None}
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')
    lines = text.splitlines()
    if not lines or not lines[0].startswith('# Generated by '):
        raise CheckError(f'{path}: the first line does not name its generator')
    pin = None
    layer = None
    in_obs = False

    def dbu(value):
        return round(float(value) * units)

    for number, line in enumerate(lines, 1):
        words = line.replace(';', ' ; ').split()
        if not words or words[0] == '#':
            continue
        head = words[0]
        if head == 'MACRO':
            macro['name'] = words[1]
        elif head == 'SIZE':
            macro['size'] = (dbu(words[1]), dbu(words[3]))
        elif head == 'PIN':
            pin = {'name': words[1], 'direction': None, 'use': None, 'rects': []}
            layer = None
        elif head == 'OBS':
            in_obs = True
            layer = None
        elif head == 'DIRECTION' and pin is not None:
            pin['direction'] = words[1]
        elif head == 'USE' and pin is not None:
            pin['use'] = words[1]
        elif head == 'LAYER':
            layer = words[1]
        elif head == 'RECT':
            if layer is None:
                raise CheckError(f'{path} line {number}: a shape before its layer')
            rect = (layer, *(dbu(value) for value in words[1:5]))
            if in_obs:
                macro['obstructions'].setdefault(layer, []).append(rect[1:])
            elif pin is not None:
                pin['rects'].append(rect)
            else:
                raise CheckError(f'{path} line {number}: a shape outside a pin or the obstructions')
        elif head == 'END':
            if pin is not None and len(words) > 1 and words[1] == pin['name']:
                macro['pins'][pin['name']] = pin
                pin = None
            elif in_obs and len(words) == 1:
                in_obs = False
        elif head in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'CLASS', 'ORIGIN', 'FOREIGN', 'PORT'):
            continue
        else:
            raise CheckError(f'{path} line {number}: cannot read "{line.strip()}"')
    if macro['size'] is None or not macro['pins']:
        raise CheckError(f'{path}: no size or no pins')
    return macro


def side(rect, die):
    _, x0, y0, x1, y1 = rect
    sides = [name for name, touches in (('west', x0 == die[0]), ('east', x1 == die[2]),
                                        ('south', y0 == die[1]), ('north', y1 == die[3])) if touches]
    return sides[0] if len(sides) == 1 else None


def covered(region, rects):
    """Whether the rectangles cover the region, on the grid of all their edges inside it."""
    rx0, ry0, rx1, ry1 = region
    inside = [(max(x0, rx0), max(y0, ry0), min(x1, rx1), min(y1, ry1)) for x0, y0, x1, y1 in rects
              if x0 < rx1 and rx0 < x1 and y0 < ry1 and ry0 < y1]
    xs = sorted({rx0, rx1} | {x for r in inside for x in (r[0], r[2])})
    ys = sorted({ry0, ry1} | {y for r in inside for y in (r[1], r[3])})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            mx, my = (xa + xb) / 2, (ya + yb) / 2
            if not any(r[0] <= mx <= r[2] and r[1] <= my <= r[3] for r in inside):
                return False
    return True


def check(def_path, lef_path, pins_path):
    misses = []
    design = read_def(def_path)
    units = design['units']
    die = design['die']
    macro = read_lef(lef_path, units)

    # Size
    if macro['size'] != (die[2], die[3]):
        misses.append(f'size {macro["size"]} against the die {die[2:]}')

    # Signal pins
    lef_signals = {name: pin for name, pin in macro['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    for name in sorted(set(design['pins']) - set(lef_signals)):
        misses.append(f'pin {name} is in the DEF, not in the LEF')
    for name in sorted(set(lef_signals) - set(design['pins'])):
        misses.append(f'pin {name} is in the LEF, not in the DEF')
    sides = {}
    for name in sorted(set(design['pins']) & set(lef_signals)):
        placed = design['pins'][name]
        abstract = lef_signals[name]
        if placed['direction'] != abstract['direction']:
            misses.append(f'pin {name}: direction {abstract["direction"]}, placed {placed["direction"]}')
        if sorted(placed['rects']) != sorted(abstract['rects']):
            misses.append(f'pin {name}: shape {abstract["rects"]}, placed {placed["rects"]}')
        placed_sides = {side(rect, die) for rect in placed['rects']}
        abstract_sides = {side(rect, die) for rect in abstract['rects']}
        if len(placed_sides) != 1 or None in placed_sides:
            misses.append(f'pin {name} is placed on no single edge')
        elif placed_sides != abstract_sides:
            misses.append(f'pin {name}: edge {abstract_sides} in the LEF, placed on {placed_sides}')
        sides[name] = placed_sides.pop() if len(placed_sides) == 1 else None

    # Supply pins: the straps on the grid layers, and every placed supply pin shape inside them
    for net, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        abstract = macro['pins'].get(net)
        if abstract is None or abstract['use'] != use:
            misses.append(f'supply pin {net} missing or not {use}')
            continue
        for layer in SUPPLY_LAYERS:
            lef_rects = {rect[1:] for rect in abstract['rects'] if rect[0] == layer}
            def_rects = design['straps'].get((net, layer), set())
            if not def_rects:
                misses.append(f'{net} has no straps on {layer} in the DEF')
            if lef_rects != def_rects:
                misses.append(f'{net} on {layer}: {len(lef_rects)} LEF shapes against {len(def_rects)} straps, '
                              f'{len(lef_rects ^ def_rects)} differ')
        if {rect[0] for rect in abstract['rects']} - set(SUPPLY_LAYERS):
            misses.append(f'{net} has pin shapes below the grid layers')
        placed = design['supply_pins'].get(net)
        if placed is None:
            misses.append(f'{net} is not a pin in the DEF')
            continue
        for layer, x0, y0, x1, y1 in placed['rects']:
            if not any(rect[0] == layer and rect[1] <= x0 and rect[2] <= y0 and rect[3] >= x1 and rect[4] >= y1
                       for rect in abstract['rects']):
                misses.append(f'{net} pin shape on {layer} at ({x0} {y0}) lies outside the LEF pin')
                break

    # Obstructions: every signal layer outside the keep-out, the monitor's layers open over it, nothing on the
    # grid layers
    kx0, ky0, kx1, ky1 = design['keepout']
    outside = [(0, 0, die[2], ky0), (0, ky1, die[2], die[3]), (0, ky0, kx0, ky1), (kx1, ky0, die[2], ky1)]
    for layer in SIGNAL_LAYERS:
        rects = macro['obstructions'].get(layer, [])
        if not all(covered(region, rects) for region in outside):
            misses.append(f'{layer}: obstructions leave part of the block outside the keep-out open')
        if layer in MONITOR_LAYERS and any(x0 < kx1 and kx0 < x1 and y0 < ky1 and ky0 < y1 for x0, y0, x1, y1 in rects):
            misses.append(f'{layer}: obstructions reach into the keep-out')
    for layer in SUPPLY_LAYERS:
        if macro['obstructions'].get(layer):
            misses.append(f'{layer}: obstructions on a grid layer')
    extra = set(macro['obstructions']) - set(SIGNAL_LAYERS) - set(SUPPLY_LAYERS)
    if extra:
        misses.append(f'obstructions on {sorted(extra)}, above or beside the routing layers')

    # Pin order
    try:
        handle = open(pins_path)
    except OSError as error:
        raise CheckError(f'cannot read {pins_path}: {error.strerror}')
    with handle:
        rows = handle.read().splitlines()
    if not rows or not rows[0].startswith('# Generated by '):
        raise CheckError(f'{pins_path}: the first line does not name its generator')
    expected = {}
    for edge in ('west', 'north', 'east', 'south'):
        along = sorted((((r[2] + r[4]) if edge in ('west', 'east') else (r[1] + r[3])), name)
                       for name in design['pins'] if sides.get(name) == edge
                       for r in design['pins'][name]['rects'][:1])
        for order, (_, name) in enumerate(along, 1):
            expected[name] = (edge, order)
    seen = set()
    for number, row in enumerate(rows, 1):
        fields = row.split()
        if not fields or fields[0].startswith('#'):
            continue
        if len(fields) != 6 or not fields[2].isdigit():
            raise CheckError(f'{pins_path} line {number}: cannot read "{row}"')
        name, edge, order, layer, x, y = fields
        if name in seen:
            misses.append(f'pin order: {name} listed twice')
            continue
        seen.add(name)
        placed = design['pins'].get(name)
        if placed is None:
            misses.append(f'pin order: {name} is not a pin in the DEF')
            continue
        rect = placed['rects'][0]
        centre = ((rect[1] + rect[3]) / 2 / units, (rect[2] + rect[4]) / 2 / units)
        if expected.get(name) != (edge, int(order)):
            misses.append(f'pin order: {name} is {edge} {order}, placed {expected.get(name)}')
        if layer != rect[0]:
            misses.append(f'pin order: {name} on {layer}, placed on {rect[0]}')
        if abs(float(x) - centre[0]) > 0.5 / units or abs(float(y) - centre[1]) > 0.5 / units:
            misses.append(f'pin order: {name} at ({x} {y}), placed at ({centre[0]:.4f} {centre[1]:.4f})')
    for name in sorted(set(design['pins']) - seen):
        misses.append(f'pin order: {name} is missing')
    summary = (f'{len(design["pins"])} signal pins, {sum(len(v) for v in design["straps"].values())} grid straps, '
               f'die {die[2] / units:g} x {die[3] / units:g} um')
    return misses, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--pins', required=True)
    options = parser.parse_args()
    try:
        misses, summary = check(options.def_path, options.lef, options.pins)
    except (CheckError, ValueError, IndexError) as error:
        print(f'check_lef: FAIL, {error}')
        return 1
    for miss in misses[:30]:
        print(f'  {miss}')
    if len(misses) > 30:
        print(f'  and {len(misses) - 30} more')
    if misses:
        print(f'check_lef: FAIL ({len(misses)} differences from the final DEF; {summary})')
        return 1
    print(f'check_lef: PASS ({summary}: size, pins, supply straps, obstructions and pin order agree)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
