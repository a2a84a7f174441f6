#!/usr/bin/env python3
"""Hold a layout's LEF abstract and pin order to those of a reference release."""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from itertools import zip_longest

SHOWN = 30
SUPPLY_USES = ('POWER', 'GROUND')
FILE_STATEMENTS = ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR')
MACRO_STATEMENTS = ('CLASS', 'ORIGIN', 'FOREIGN', 'SIZE')


class CheckError(Exception):
    pass


def value(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        return word


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')


def read_lef(path):
    lef = {'header': {}, 'macro': None, 'pins': {}, 'obstructions': 0}
    state = 'file'
    pin = port = layer = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.replace(';', ' ; ').split()
        if not words or words[0].startswith('#'):
            continue
        head = words[0]
        ended = words[-1] == ';'
        fields = tuple(value(word) for word in words[1:-1]) if ended else ()

        # Every statement this check does not know stops it, so that nothing in a pin goes unread.
        if state == 'file' and ended and head in FILE_STATEMENTS:
            lef['header'][head] = fields
        elif state == 'file' and head == 'MACRO' and len(words) == 2 and lef['macro'] is None:
            lef['macro'] = words[1]
            state = 'macro'
        elif state == 'file' and words == ['END', 'LIBRARY']:
            state = 'library end'
        elif state == 'macro' and ended and head in MACRO_STATEMENTS and head not in lef['header']:
            lef['header'][head] = fields
        elif state == 'macro' and head == 'PIN' and len(words) == 2 and words[1] not in lef['pins']:
            pin = {'name': words[1], 'DIRECTION': None, 'USE': None, 'ports': []}
            state = 'pin'
        elif state == 'macro' and words == ['OBS']:
            state = 'obstructions'
        elif state == 'macro' and words == ['END', lef['macro']]:
            state = 'file'
        elif state == 'pin' and ended and head in ('DIRECTION', 'USE') and len(fields) == 1 and pin[head] is None:
            pin[head] = fields[0]
        elif state == 'pin' and words == ['PORT']:
            port = []
            layer = None
            state = 'port'
        elif state == 'pin' and words == ['END', pin['name']]:
            lef['pins'][pin['name']] = pin
            state = 'macro'
        elif state in ('port', 'obstructions') and ended and head == 'LAYER' and len(fields) == 1:
            layer = fields[0]
        elif state in ('port', 'obstructions') and ended and head == 'RECT' and layer is not None \
                and len(fields) == 4 and all(isinstance(field, Decimal) for field in fields):
            if state == 'port':
                port.append((layer, fields))
            else:
                lef['obstructions'] += 1
        elif state == 'port' and words == ['END']:
            pin['ports'].append(tuple(sorted(port)))
            state = 'pin'
        elif state == 'obstructions' and words == ['END']:
            state = 'macro'
        else:
            raise CheckError(f'{path} line {number}: cannot read "{line.strip()}" (in {state})')

    if state not in ('file', 'library end'):
        raise CheckError(f'{path}: ends inside the {state}')
    if lef['macro'] is None or 'SIZE' not in lef['header'] or not lef['pins']:
        raise CheckError(f'{path}: no macro, no size or no pins')
    return lef


def read_pins(path):
    # Lines compare with their spacing collapsed
    lines = [' '.join(line.split()) for line in read_lines(path)]
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        centre = [value(word) for word in fields[4:]]
        if len(fields) != 6 or not fields[2].isdigit() or not all(isinstance(field, Decimal) for field in centre):
            raise CheckError(f'{path} line {number}: cannot read "{line}"')
    if not any(line and not line.startswith('#') for line in lines):
        raise CheckError(f'{path}: no pins')
    return lines


def show(fields):
    return 'none' if fields is None else ' '.join(str(field) for field in fields)


def quoted(line):
    return 'end of file' if line is None else f'"{line}"'


def shapes(pin):
    return Counter(shape for port in pin['ports'] for shape in port)


def compare_lef(reference, lef, differences):
    # Macro header
    if lef['macro'] != reference['macro']:
        differences.append(f'macro {lef["macro"]}, reference {reference["macro"]}')
    for key in FILE_STATEMENTS + MACRO_STATEMENTS:
        if lef['header'].get(key) != reference['header'].get(key):
            differences.append(f'{key} {show(lef["header"].get(key))}, reference {show(reference["header"].get(key))}')

    # Pin set
    for name in reference['pins']:
        if name not in lef['pins']:
            differences.append(f'pin {name}: missing')
    for name in lef['pins']:
        if name not in reference['pins']:
            differences.append(f'pin {name}: not in the reference')

    # Direction, use and shapes, the supply straps included
    for name, want in reference['pins'].items():
        got = lef['pins'].get(name)
        if got is None:
            continue
        for key in ('DIRECTION', 'USE'):
            if got[key] != want[key]:
                differences.append(f'pin {name}: {key} {got[key]}, reference {want[key]}')
        lost = sorted((shapes(want) - shapes(got)).elements())
        new = sorted((shapes(got) - shapes(want)).elements())
        if len(lost) == 1 and len(new) == 1:
            differences.append(f'pin {name}: {new[0][0]} {show(new[0][1])}, reference {lost[0][0]} {show(lost[0][1])}')
        elif lost or new:
            example = (new or lost)[0]
            differences.append(f'pin {name}: {len(lost)} reference shapes missing, {len(new)} new '
                               f'(first {"new" if new else "missing"} {example[0]} {show(example[1])})')
        elif sorted(got['ports']) != sorted(want['ports']):
            differences.append(f'pin {name}: same shapes, grouped into other ports')


def compare_pins(reference, lines, path, differences):
    for number, (want, got) in enumerate(zip_longest(reference, lines), 1):
        if got != want:
            differences.append(f'{path} line {number}: {quoted(got)}, reference {quoted(want)}')


def describe(lef):
    supplies = [pin for pin in lef['pins'].values() if pin['USE'] in SUPPLY_USES]
    layers = Counter(layer for pin in supplies for layer, _ in shapes(pin).elements())
    straps = ', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))
    return (f'{len(lef["pins"]) - len(supplies)} signal pins, {len(supplies)} supply pins '
            f'({straps or "no shapes"}), SIZE {show(lef["header"]["SIZE"])}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for option in ('--reference-lef', '--reference-pins', '--lef', '--pins'):
        parser.add_argument(option, required=True)
    options = parser.parse_args()

    # Exit status 1 is a difference, 2 a check that could not run.
    try:
        reference = read_lef(options.reference_lef)
        lef = read_lef(options.lef)
        reference_pins = read_pins(options.reference_pins)
        pins = read_pins(options.pins)
    except CheckError as error:
        print(f'check_pin_match: FAIL, cannot run: {error}')
        return 2

    differences = []
    compare_lef(reference, lef, differences)
    compare_pins(reference_pins, pins, options.pins, differences)

    for difference in differences[:SHOWN]:
        print(f'  {difference}')
    if len(differences) > SHOWN:
        print(f'  and {len(differences) - SHOWN} more')
    print(f'reference {options.reference_lef}: {describe(reference)}')
    print(f'checked   {options.lef}: {describe(lef)}')
    print(f'pin order: {len(pins)} lines in {options.pins}, {len(reference_pins)} in {options.reference_pins}; '
          f'obstructions: {lef["obstructions"]} shapes read, not compared')
    if differences:
        plural = 's' if len(differences) > 1 else ''
        print(f'check_pin_match: FAIL ({len(differences)} difference{plural} from the reference)')
        return 1
    print('check_pin_match: PASS (header, pins, directions, uses, pin shapes, supply straps and pin order equal)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
