#!/usr/bin/env python3
"""Compare the block's timing models with flat timing of the final layout, port by port."""

import argparse
import bisect
import math
import re
import sys


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == '':
                return
            line = text.count('\n', 0, position) + 1
            raise LibertyError(f'line {line}: cannot read "{text[position:position + 30]}"')
        position = match.end()
        comment, string, punct, _continued, word = match.groups()
        if comment is not None or _continued is not None:
            continue
        if string is not None:
            yield ('string', string[1:-1])
        elif punct is not None:
            yield (punct, punct)
        elif word is not None:
            yield ('word', word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise LibertyError('file ends inside a group')
        token = stream[position]
        if expected is not None and token[0] != expected:
            raise LibertyError(f'expected "{expected}", found "{token[1]}" (token {position})')
        position += 1
        return token

    def arguments():
        values = []
        take('(')
        while stream[position][0] != ')':
            kind, value = take()
            if kind in ('word', 'string'):
                values.append(value)
            elif kind != ',':
                raise LibertyError(f'unexpected "{value}" in an argument list (token {position})')
        take(')')
        return values

    def body(group):
        nonlocal position
        take('{')
        while stream[position][0] != '}':
            kind, name = take('word')
            if stream[position][0] == ':':
                take(':')
                value = []
                while stream[position][0] not in (';', '}'):
                    value.append(take()[1])
                if stream[position][0] == ';':
                    take(';')
                group.attributes[name] = ' '.join(value)
            elif stream[position][0] == '(':
                values = arguments()
                if position < len(stream) and stream[position][0] == '{':
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if position < len(stream) and stream[position][0] == ';':
                        take(';')
                    group.complex.setdefault(name, []).append(values)
            else:
                raise LibertyError(f'unexpected "{stream[position][1]}" after "{name}" (token {position})')
        take('}')

    kind, name = take('word')
    library = Group(name, arguments())
    body(library)
    if position != len(stream):
        raise LibertyError('text after the library group')
    return library


def numbers(text):
    return [float(value) for value in text.replace(',', ' ').split()]


class Table:
    def __init__(self, group, templates):
        self.variables = []
        self.indices = []
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != 'scalar' and template is None:
            raise LibertyError(f'table {group.kind} names the unknown template {group.args[0]}')
        for number in (1, 2):
            variable = (template.attributes.get(f'variable_{number}') if template else None)
            index = group.complex.get(f'index_{number}') or (template.complex.get(f'index_{number}') if template else None)
            if variable is None:
                break
            if not index:
                raise LibertyError(f'table {group.kind} has no index_{number}')
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0]))
        rows = [numbers(row) for row in group.complex.get('values', [[]])[0]]
        if not rows:
            raise LibertyError(f'table {group.kind} has no values')
        if len(self.variables) == 0:
            self.values = rows
            if len(rows) != 1 or len(rows[0]) != 1:
                raise LibertyError(f'scalar table {group.kind} holds {sum(map(len, rows))} values')
        elif len(self.variables) == 1:
            self.values = [value for row in rows for value in row]
            if len(self.values) != len(self.indices[0]):
                raise LibertyError(f'table {group.kind} has {len(self.values)} values for {len(self.indices[0])} points')
        else:
            self.values = rows
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise LibertyError(f'table {group.kind} does not fit its {len(self.indices[0])} x {len(self.indices[1])} index')

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        positions = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise LibertyError(f'no operating point given for {variable}')
            positions.append(segment(index, point[variable]))
        if len(self.variables) == 1:
            lower, weight = positions[0]
            return self.values[lower] * (1 - weight) + self.values[lower + 1] * weight if len(self.indices[0]) > 1 \
                else self.values[0]
        (row, row_weight), (column, column_weight) = positions
        rows = self.values
        def value(i, j):
            return rows[min(i, len(rows) - 1)][min(j, len(rows[0]) - 1)]
        top = value(row, column) * (1 - column_weight) + value(row, column + 1) * column_weight
        bottom = value(row + 1, column) * (1 - column_weight) + value(row + 1, column + 1) * column_weight
        return top * (1 - row_weight) + bottom * row_weight


def segment(index, x):
    """Lower point and weight of x between two index points, extrapolating linearly past either end."""
    if len(index) == 1:
        return 0, 0.0
    lower = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    return lower, (x - index[lower]) / (index[lower + 1] - index[lower])


# Kinds of figure, and the Liberty timing types that carry them
CHECKS = {'setup_rising': 'setup', 'hold_rising': 'hold'}
CLOCK_PIN_TYPES = {'min_pulse_width', 'minimum_period', 'min_clock_tree_path', 'max_clock_tree_path'}


def model_figures(path, point):
    """{(port, clock, kind): (rise, fall)} of a model, and the cell's name.

    Setup and hold hold the block's derates already. The chip derates the clock-to-output arcs as it does every
    cell's delay, so they are taken here with the flat run's cell derates.
    """
    try:
        with open(path) as handle:
            library = parse(handle.read())
    except OSError as error:
        raise LibertyError(f'cannot read {path}: {error.strerror}')
    if library.attributes.get('time_unit', '').strip('"') != '1ps':
        raise LibertyError(f'{path}: time unit {library.attributes.get("time_unit")}, expected 1ps')
    if library.complex.get('capacitive_load_unit') != [['1', 'fF']]:
        raise LibertyError(f'{path}: capacitive load unit is not 1 fF')
    templates = {group.args[0]: group for group in library.children('lu_table_template')}
    cells = library.children('cell')
    if len(cells) != 1:
        raise LibertyError(f'{path}: {len(cells)} cells, expected one')
    cell = cells[0]
    figures = {}
    pins = []
    for child in cell.groups:
        if child.kind == 'pin':
            pins.append(child)
        elif child.kind == 'bus':
            pins.extend(child.children('pin'))
        elif child.kind not in ('pg_pin', 'leakage_power', 'internal_power'):
            raise LibertyError(f'{path}: unexpected group {child.kind} in the cell')
    for pin in pins:
        name = pin.args[0]
        direction = pin.attributes.get('direction')
        try:
            capacitance = float(pin.attributes.get('capacitance', ''))
        except ValueError:
            raise LibertyError(f'{path}: pin {name} has no capacitance')
        for timing in pin.children('timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            if kind in CLOCK_PIN_TYPES:
                continue
            related = timing.attributes.get('related_pin', '').strip('"')
            if kind in CHECKS and direction == 'input':
                tables = [timing.children('rise_constraint'), timing.children('fall_constraint')]
                figure = CHECKS[kind]
                variables = {'related_pin_transition': point['point_clock_slew'],
                             'constrained_pin_transition': point['point_input_slew']}
                scale = 1.0
            elif kind == 'rising_edge' and direction == 'output':
                tables = [timing.children('cell_rise'), timing.children('cell_fall')]
                figure = 'early' if 'sdf_cond' in timing.attributes else 'late'
                # The output pin's capacitance stands for the block's own wire to the port, and the timer adds
                # it to the load.
                variables = {'input_net_transition': point['point_clock_slew'],
                             'total_output_net_capacitance': point['point_load'] + capacitance}
                scale = point[f'derate_{figure}']
            else:
                raise LibertyError(f'{path}: pin {name} has a {kind} arc on {direction} that this check does not read')
            if any(len(table) != 1 for table in tables):
                raise LibertyError(f'{path}: pin {name}, {kind} from {related}: not one rise and one fall table')
            values = tuple(scale * Table(table[0], templates).at(variables) for table in tables)
            key = (name, related, figure)
            if key in figures:
                raise LibertyError(f'{path}: pin {name} has two {figure} arcs from {related}')
            figures[key] = values
    return cell.args[0], figures


def flat_figures(path):
    """{(port, clock, kind): (rise, fall)}, and the operating point and cell derates of a flat timing table."""
    point = {}
    figures = {}
    try:
        handle = open(path)
    except OSError as error:
        raise LibertyError(f'cannot read {path}: {error.strerror}')
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == '#':
                if len(fields) == 4 and fields[1] in ('point', 'derate'):
                    point[f'{fields[1]}_{fields[2]}'] = float(fields[3])
                continue
            if len(fields) != 5 or fields[2] not in ('setup', 'hold', 'late', 'early'):
                raise LibertyError(f'{path} line {number}: cannot read "{line.strip()}"')
            values = tuple(None if value == 'none' else float(value) for value in fields[3:])
            if values != (None, None):
                figures[(fields[0], fields[1], fields[2])] = values
    for name in ('point_clock_slew', 'point_input_slew', 'point_load', 'derate_early', 'derate_late'):
        if name not in point:
            raise LibertyError(f'{path}: no {name.replace("_", " ")}')
    if not figures:
        raise LibertyError(f'{path}: no figures')
    return point, figures


# A model is pessimistic where it asks more setup or hold than flat timing, or gives a later late arrival or an
# earlier early one at an output.
PESSIMISTIC_SIGN = {'setup': 1, 'hold': 1, 'late': 1, 'early': -1}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--tolerance-ps', type=float, required=True)
    parser.add_argument('pairs', nargs='+', metavar='MODEL.lib:FLAT.txt')
    options = parser.parse_args()

    failed = 0
    checked_all = 0
    for pair in options.pairs:
        model_path, _, flat_path = pair.partition(':')
        try:
            point, flat = flat_figures(flat_path)
            cell, model = model_figures(model_path, point)
        except LibertyError as error:
            print(f'FAIL {model_path}: {error}')
            failed += 1
            continue
        misses = []
        worst = {'optimistic': (0.0, None), 'pessimistic': (0.0, None)}
        checked = 0
        for key in sorted(set(flat) | set(model)):
            if key not in model:
                misses.append(f'{key[0]} {key[2]} from {key[1]}: in flat timing, not in the model')
                continue
            if key not in flat:
                misses.append(f'{key[0]} {key[2]} from {key[1]}: in the model, not in flat timing')
                continue
            for edge, model_value, flat_value in zip(('rise', 'fall'), model[key], flat[key]):
                if flat_value is None:
                    continue
                checked += 1
                excess = (model_value - flat_value) * PESSIMISTIC_SIGN[key[2]]
                side = 'pessimistic' if excess > 0 else 'optimistic'
                if abs(excess) > worst[side][0]:
                    worst[side] = (abs(excess), f'{key[0]} {key[2]} {edge} from {key[1]}')
                if abs(excess) > options.tolerance_ps or math.isnan(excess):
                    misses.append(f'{key[0]} {key[2]} {edge} from {key[1]}: model {model_value:.2f}, flat '
                                  f'{flat_value:.2f} ps')
        checked_all += checked
        label = f'{model_path} ({cell})'
        extremes = ', '.join(f'worst {side} {value:.2f} ps ({where})' if where else f'none {side}'
                             for side, (value, where) in worst.items())
        if misses or not checked:
            failed += 1
            print(f'FAIL {label}: {len(misses)} of {checked} figures off, {extremes}'
                  + ('' if checked else ', nothing compared'))
            for miss in misses[:20]:
                print(f'  {miss}')
            if len(misses) > 20:
                print(f'  and {len(misses) - 20} more')
        else:
            print(f'ok {label}: {checked} figures, {extremes}')

    tolerance = f'{options.tolerance_ps:g} ps'
    if failed:
        print(f'check_timing_model: FAIL ({failed} of {len(options.pairs)} views, tolerance {tolerance})')
        return 1
    print(f'check_timing_model: PASS ({len(options.pairs)} views, {checked_all} figures within {tolerance})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
