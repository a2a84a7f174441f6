#!/usr/bin/env python3
"""Check that every library and structure date in a GDS file is zero."""

import argparse
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
NAMES = {BGNLIB: 'BGNLIB', BGNSTR: 'BGNSTR'}


class CheckError(Exception):
    pass


def dated_records(path):
    """Yield (record name, offset, twelve date fields) for each BGNLIB and BGNSTR record."""
    try:
        with open(path, 'rb') as handle:
            data = handle.read()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')
    if len(data) < 4 or data[2] != HEADER:
        raise CheckError(f'{path} does not start with a GDS HEADER record')
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise CheckError(f'record header cut off at byte {offset}')
        length, kind = struct.unpack_from('>HB', data, offset)
        if length < 4 or offset + length > len(data):
            raise CheckError(f'record of {length} bytes at byte {offset} runs past the file')
        if kind in NAMES:
            if length != 28:
                raise CheckError(f'{NAMES[kind]} at byte {offset} holds {length - 4} bytes, not 24')
            yield NAMES[kind], offset, struct.unpack_from('>12h', data, offset + 4)
        offset += length
        if kind == ENDLIB:
            return
    raise CheckError(f'{path} has no ENDLIB record')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds')
    options = parser.parse_args()

    counts = {'BGNLIB': 0, 'BGNSTR': 0}
    dated = []
    try:
        for name, offset, fields in dated_records(options.gds):
            counts[name] += 1
            if any(fields):
                dated.append((name, offset, fields))
    except CheckError as error:
        print(f'check_gds_dates: FAIL, {error}')
        return 1
    if counts['BGNLIB'] != 1 or counts['BGNSTR'] == 0:
        print(f'check_gds_dates: FAIL, {counts["BGNLIB"]} libraries and {counts["BGNSTR"]} structures in '
              f'{options.gds}')
        return 1
    for name, offset, fields in dated[:5]:
        modified = '{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}'.format(*fields[:6])
        print(f'  {name} at byte {offset}: modified {modified}')
    if dated:
        print(f'check_gds_dates: FAIL ({len(dated)} of {counts["BGNLIB"] + counts["BGNSTR"]} headers dated in '
              f'{options.gds})')
        return 1
    print(f'check_gds_dates: PASS (library and {counts["BGNSTR"]} structures, every date zero)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
