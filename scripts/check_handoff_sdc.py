#!/usr/bin/env python3
"""Judge the hand-off SDCs: plain SDC, read cleanly, nothing untimed, and sign-off's worst slacks."""

import argparse
import json
import math
import os
import re
import sys

# SDC 2.1 commands, with the object queries and the Tcl commands that the format allows
SDC_COMMANDS = {
    'all_clocks', 'all_inputs', 'all_outputs', 'all_registers', 'create_clock', 'create_generated_clock',
    'create_voltage_area', 'current_design', 'current_instance', 'expr', 'get_cells', 'get_clocks',
    'get_lib_cells', 'get_lib_pins', 'get_libs', 'get_nets', 'get_pins', 'get_ports', 'group_path', 'list',
    'sdc_version', 'set', 'set_case_analysis', 'set_clock_gating_check', 'set_clock_groups', 'set_clock_latency',
    'set_clock_sense', 'set_clock_transition', 'set_clock_uncertainty', 'set_data_check', 'set_disable_timing',
    'set_drive', 'set_driving_cell', 'set_false_path', 'set_fanout_load', 'set_hierarchy_separator',
    'set_ideal_latency', 'set_ideal_network', 'set_ideal_transition', 'set_input_delay', 'set_input_transition',
    'set_level_shifter_strategy', 'set_level_shifter_threshold', 'set_load', 'set_logic_dc', 'set_logic_one',
    'set_logic_zero', 'set_max_area', 'set_max_capacitance', 'set_max_delay', 'set_max_dynamic_power',
    'set_max_fanout', 'set_max_leakage_power', 'set_max_time_borrow', 'set_max_transition',
    'set_min_capacitance', 'set_min_delay', 'set_min_pulse_width', 'set_multicycle_path',
    'set_operating_conditions', 'set_output_delay', 'set_port_fanout_number', 'set_propagated_clock',
    'set_resistance', 'set_sense', 'set_timing_derate', 'set_units', 'set_voltage',
    'set_wire_load_min_block_size', 'set_wire_load_mode', 'set_wire_load_model', 'set_wire_load_selection_group',
}
READERS = {'source', 'read_sdc', 'include'}
CONTINUED = '\x00'
SHOWN = 8


class SdcError(Exception):
    pass


def commands(text, line=1):
    """Yield (line, words) for each command of a Tcl script; words keep their braces and brackets."""
    text = text.replace('\\\n', CONTINUED)
    position = 0
    length = len(text)
    while position < length:
        while position < length and text[position] in ' \t\n;' + CONTINUED:
            if text[position] in '\n' + CONTINUED:
                line += 1
            position += 1
        if position >= length:
            return
        if text[position] == '#':
            while position < length and text[position] != '\n':
                position += 1
            continue
        start_line = line
        words = []
        word = ''
        depth_brace = depth_bracket = 0
        quoted = False
        while position < length:
            char = text[position]
            if char == '\\' and position + 1 < length:
                word += text[position:position + 2]
                position += 2
                continue
            if char in '\n' + CONTINUED:
                line += 1
            if char == CONTINUED and not depth_brace:
                char = ' '
            if depth_brace:
                depth_brace += {'{': 1, '}': -1}.get(char, 0)
            elif char == '{' and not quoted and not depth_bracket and not word:
                depth_brace = 1
            elif char == '[':
                depth_bracket += 1
            elif char == ']' and depth_bracket:
                depth_bracket -= 1
            elif char == '"' and not depth_bracket:
                quoted = not quoted
            elif not depth_bracket and not quoted and char in ' \t\n;':
                if word:
                    words.append(word)
                    word = ''
                if char in '\n;':
                    position += 1
                    break
                position += 1
                continue
            word += char
            position += 1
        if depth_brace or depth_bracket or quoted:
            raise SdcError(f'line {start_line}: a brace, bracket or quote is left open')
        if word:
            words.append(word)
        if words:
            yield start_line, words


def substitutions(word):
    """The bracketed commands of a word, outside braces."""
    if word.startswith('{') and word.endswith('}'):
        return []
    found = []
    depth = 0
    start = 0
    for index, char in enumerate(word):
        if char == '[':
            if depth == 0:
                start = index + 1
            depth += 1
        elif char == ']' and depth:
            depth -= 1
            if depth == 0:
                found.append(word[start:index])
    return found


def sdc_findings(path, handoff_dir):
    """Every command that is not plain SDC, and every file that the SDC would read."""
    try:
        text = open(path).read()
    except OSError as error:
        return [f'cannot read {path}: {error.strerror}']
    findings = []
    handoff = os.path.realpath(handoff_dir)

    def visit(line, words):
        name = words[0]
        if name in READERS:
            target = words[-1].strip('{}"')
            where = os.path.realpath(target)
            if os.path.commonpath([where, handoff]) != handoff:
                findings.append(f'line {line}: {name} {target} reads a file outside the hand-off set')
            else:
                findings.append(f'line {line}: {name} {target} is not an SDC command')
        elif name not in SDC_COMMANDS:
            findings.append(f'line {line}: {name} is not an SDC command')
        for word in words:
            if word.startswith('{*}'):
                findings.append(f'line {line}: {word} expands a Tcl list, which SDC has no form for')
            for inner in substitutions(word):
                for _inner_line, inner_words in commands(inner, line):
                    visit(line, inner_words)

    try:
        for line, words in commands(text):
            visit(line, words)
    except SdcError as error:
        findings.append(str(error))
    return findings


MARK_READING = 'check_handoff_sdc: reading '
MARK_READ = 'check_handoff_sdc: read'
GAP = re.compile(r'^check_handoff_sdc: gap (\d+) (.*)$')
GAP_MEMBER = re.compile(r'^check_handoff_sdc: gap_member \{(.*)\} (\S+) (\S+)$')
MESSAGE = re.compile(r'warning|error', re.I)
WORST = re.compile(r'^worst slack (max|min) (\S+)$')


def session(path):
    """Messages while reading, the gaps that check_setup names, and the worst slacks, from one session's log."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SdcError(f'cannot read {path}: {error.strerror}')
    if not any(line.startswith(MARK_READING) for line in lines):
        raise SdcError(f'{path}: the session ended before it read the SDC: {" | ".join(lines[-3:])}')
    start = next(index for index, line in enumerate(lines) if line.startswith(MARK_READING))
    if MARK_READ not in lines[start + 1:]:
        raise SdcError(f'{path}: the session stopped while reading the SDC: {" | ".join(lines[start + 1:][-3:])}')
    end = lines.index(MARK_READ, start + 1)
    messages = [line for line in lines[start + 1:end] if MESSAGE.search(line)]
    gaps = []
    members = {}
    worst = {}
    for line in lines[end + 1:]:
        if line.startswith('check_handoff_sdc: setup_line '):
            gaps.append(('unread', line.split(' ', 2)[2], 0))
        elif GAP.match(line):
            count, kind = GAP.match(line).groups()
            gaps.append(('gap', kind, int(count)))
        elif GAP_MEMBER.match(line):
            kind, name, slack = GAP_MEMBER.match(line).groups()
            members.setdefault(kind, []).append((name, None if slack == 'none' else float(slack)))
        elif WORST.match(line):
            side, value = WORST.match(line).groups()
            worst[side] = float(value)
    for side in ('max', 'min'):
        if side not in worst or not math.isfinite(worst[side]):
            raise SdcError(f'{path}: no worst {side} slack')
    return messages, gaps, members, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', required=True, help="sign-off's report.json")
    parser.add_argument('--handoff', required=True, help='folder of the hand-off views')
    parser.add_argument('--tolerance-ps', type=float, required=True)
    parser.add_argument('--mode', action='append', required=True, help='MODE:SDC')
    parser.add_argument('--log', action='append', required=True, help='session log named MODE_CORNER.log')
    options = parser.parse_args()

    failures = []
    try:
        figures = json.load(open(options.report))['figures']
    except (OSError, ValueError, KeyError) as error:
        print(f'check_handoff_sdc: FAIL, cannot read the figures of {options.report}: {error}')
        return 1

    sdcs = dict(entry.split(':', 1) for entry in options.mode)
    for mode, sdc in sdcs.items():
        findings = sdc_findings(sdc, options.handoff)
        for finding in findings[:SHOWN]:
            print(f'{mode} sdc: {sdc} {finding}')
        if len(findings) > SHOWN:
            print(f'{mode} sdc: and {len(findings) - SHOWN} more')
        if findings:
            failures.append(f'{mode}: {len(findings)} findings in {sdc}, which is not plain SDC')
        else:
            print(f'{mode} sdc: {sdc} holds SDC commands only and reads no other file')

    for log in options.log:
        mode, corner = os.path.basename(log)[:-len('.log')].rsplit('_', 1)
        if mode not in sdcs:
            failures.append(f'{log}: no --mode {mode}')
            continue
        try:
            messages, gaps, members, worst = session(log)
        except SdcError as error:
            print(f'{mode} {corner}: {error}')
            failures.append(f'{mode} {corner}: the session did not run to its end')
            continue

        for message in messages[:SHOWN]:
            print(f'{mode} {corner} read: {message}')
        if messages:
            failures.append(f'{mode} {corner}: {len(messages)} messages while reading the SDC')
        else:
            print(f'{mode} {corner} read: no warning or error')

        untimed = []
        bounded = []
        for kind, text, count in gaps:
            if kind == 'unread':
                untimed.append(f'check_setup said "{text}"')
                continue
            listed = members.get(text, [])
            if len(listed) != count:
                untimed.append(f'check_setup counts {count} {text} and names {len(listed)}')
            for name, slack in listed:
                if slack is None:
                    untimed.append(f'{name} ({text}) has no setup slack')
                else:
                    bounded.append((slack, name, text))
        for finding in untimed[:SHOWN]:
            print(f'{mode} {corner} constrained: {finding}')
        if untimed:
            failures.append(f'{mode} {corner}: {len(untimed)} untimed')
        elif bounded:
            counts = ', '.join(f'{count} {text}' for kind, text, count in gaps)
            slack, name, _text = min(bounded)
            print(f'{mode} {corner} constrained: check_setup names {counts}, each timed by a bound alone '
                  f'(worst setup slack {slack:.1f} ps, {name})')
        else:
            print(f'{mode} {corner} constrained: check_setup is clean')

        for side, check in (('max', 'setup'), ('min', 'hold')):
            key = f'{check}_slack_{mode}_{corner}_ns'
            if key not in figures:
                print(f'{mode} {corner} {check}: no figure {key} in {options.report}')
                failures.append(f'{mode} {corner}: no sign-off {check} figure')
                continue
            signed = figures[key] * 1000 if not isinstance(figures[key], dict) else figures[key]['value'] * 1000
            difference = worst[side] - signed
            verdict = 'ok' if abs(difference) <= options.tolerance_ps else 'OFF'
            print(f'{mode} {corner} {check}: {worst[side]:.4f} ps, sign-off {signed:.4f} ps, '
                  f'difference {difference:+.4f} ps {verdict}')
            if verdict != 'ok':
                failures.append(f'{mode} {corner} {check} {difference:+.2f} ps from sign-off')

    if failures:
        print(f'check_handoff_sdc: FAIL ({"; ".join(failures)})')
        return 1
    print(f'check_handoff_sdc: PASS ({len(sdcs)} modes, {len(options.log)} sessions, '
          f'worst slacks within {options.tolerance_ps:g} ps of sign-off)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
