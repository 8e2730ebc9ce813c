#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter

POWER_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
UNIT_COLUMNS = ['instance', 'cell', 'unit', 'clock', 'gate', 'root']

UNITS = [
    ('chan', 'channelizer (``u_chan``)'),
    ('corr', 'correlator (``u_corr``)'),
    ('dec', 'decoder (``u_dec``)'),
    ('host', 'host (``u_host``)'),
    ('top', 'top level'),
    ('clock', 'clock tree: buffers and clock gates'),
    ('memory', 'memories at their Liberty figures'),
    ('memory_estimate', 'memories at their estimates'),
]
CLASSES = [
    ('register', 'registers'),
    ('clock_gate', 'clock gates'),
    ('clock_buffer', 'clock tree buffers'),
    ('hold_buffer', 'hold buffers (``hold*``)'),
    ('repair_buffer', 'other repair buffers'),
    ('logic', 'combinational logic'),
    ('memory', 'memories at their Liberty figures'),
    ('memory_estimate', 'memories at their estimates'),
]

PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')
REGISTER = re.compile(r'^(SDF|DFF|ASYNC_DFF)')
CLOCK_GATE = re.compile(r'^ICG')
BUFFER = re.compile(r'^(BUF|HB|INV|CKINV)')
MEMORY = re.compile(r'^fakeram')
# names that synthesis gives, against those of the layout's repair steps
SYNTHESIZED = re.compile(r'^(_\d+_|eco\d+_\d+|u_.*)$')
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


# an input that can't be read fails as a check that could not run
def fail(message):
    print(f'power-breakdown: FAIL, {message}')
    sys.exit(2)


ROUNDING_W = 1e-15


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f'{where}: {text!r} is not a number')
    # the power check's sums can leave a zero as a rounding error of either sign
    if math.isfinite(value) and -ROUNDING_W < value < 0:
        return 0.0
    if not math.isfinite(value) or value < 0:
        fail(f'{where}: {text!r} is not a finite figure of zero or more')
    return value


def read_table(path, columns):
    try:
        with open(path, newline='') as source:
            reader = csv.reader(source, delimiter='\t')
            header = next(reader, None)
            if header != columns:
                fail(f'{path}: header {header} is not {columns}')
            rows = []
            for line, fields in enumerate(reader, start=2):
                if len(fields) != len(columns):
                    fail(f'{path} line {line}: {len(fields)} fields, not {len(columns)}')
                rows.append(dict(zip(columns, fields)) | {'line': line})
    except (OSError, UnicodeDecodeError) as error:
        fail(f'{path}: {error}')
    if not rows:
        fail(f'{path} has no rows')
    return rows


def read_powers(path):
    powers = {}
    for row in read_table(path, POWER_COLUMNS):
        where = f'{path} line {row["line"]}'
        values = [number(row[f], where) for f in ('internal_w', 'switching_w', 'leakage_w')]
        if row['instance'] in powers:
            fail(f'{where}: instance {row["instance"]} is listed twice')
        powers[row['instance']] = (row['cell'], [1000 * value for value in values])
    return powers


def read_units(path):
    known = {key for key, _ in UNITS} | {'macro'}
    units = {}
    for row in read_table(path, UNIT_COLUMNS):
        where = f'{path} line {row["line"]}'
        if row['unit'] not in known or row['clock'] not in ('0', '1'):
            fail(f'{where}: unit {row["unit"]!r} or clock flag {row["clock"]!r} is not known')
        units[row['instance']] = row
    return units


# The activity file sets one entry a pin (INSTANCE.PIN) or port, in
# transitions a second and duty, and ends in the loop that applies them.
def read_activity(path):
    activity = {}
    ended = False
    try:
        with open(path) as source:
            for line_number, line in enumerate(source, start=1):
                line = line.rstrip('\n')
                if line.startswith('foreach '):
                    ended = True
                    break
                match = ACTIVITY.match(line)
                if not match:
                    fail(f'{path} line {line_number}: not an activity entry: {line[:80]}')
                name = re.sub(r'\\(.)', r'\1', match.group(1))
                where = f'{path} line {line_number}'
                duty = number(match.group(3), where)
                if duty > 1:
                    fail(f'{where}: duty {duty} is above 1')
                activity[name] = number(match.group(2), where)
    except (OSError, UnicodeDecodeError) as error:
        fail(f'{path}: {error}')
    if not ended:
        fail(f'{path} ends before the loop that applies it, so it is cut short')
    if not activity.get('clk'):
        fail(f'{path} gives clk no transitions')
    return activity


# The sign-off configuration gives each memory an estimate, in mW, which
# the power check adds to the figure of its Liberty view.
def read_estimates(path):
    try:
        with open(path, 'rb') as source:
            estimates = tomllib.load(source)['power']['macro_mw']
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f'{path}: no memory estimates under [power] macro_mw ({error})')
    return {cell: number(str(value), path) for cell, value in estimates.items()}


def add_estimates(cells, estimates):
    added = []
    for cell in cells:
        if cell['class'] != 'memory':
            continue
        if cell['cell'] not in estimates:
            fail(f'memory {cell["name"]} ({cell["cell"]}) has no estimate')
        added.append({'name': cell['name'] + ' (estimate)', 'cell': cell['cell'], 'class': 'memory_estimate',
                      'unit': 'memory_estimate', 'gate': '', 'root': '',
                      'power': [estimates[cell['cell']], 0.0, 0.0]})
    return added


def class_of(name, cell, clock):
    if MEMORY.match(cell):
        return 'memory'
    if REGISTER.match(cell):
        return 'register'
    if CLOCK_GATE.match(cell):
        return 'clock_gate'
    if clock:
        return 'clock_buffer'
    if name.startswith('hold'):
        return 'hold_buffer'
    if BUFFER.match(cell) and not SYNTHESIZED.match(name):
        return 'repair_buffer'
    return 'logic'


# Synthesis names a register by its RTL bit and the kind of flop that it
# inferred, and an E in that kind marks a load enable (a recirculating
# multiplexer, unless a clock gate took its place in the RTL).
def has_enable(name):
    return '$_' in name and 'E' in name.rpartition('$_')[2].split('_')[0]


def group_of(name):
    return re.sub(r'\[\d+\]', '[]', name.split('$')[0])


def join_tables(powers, units):
    cells = []
    for name, (cell, power) in powers.items():
        if name not in units:
            if PHYSICAL.match(cell) and not any(power):
                continue
            fail(f'instance {name} ({cell}) of the power table is not in the unit table')
        row = units[name]
        if row['cell'] != cell:
            fail(f'instance {name} is {cell} in the power table and {row["cell"]} in the unit table')
        clock = row['clock'] == '1'
        kind = class_of(name, cell, clock)
        unit = 'memory' if kind == 'memory' else 'clock' if clock else row['unit']
        cells.append({'name': name, 'cell': cell, 'class': kind, 'unit': unit, 'gate': row['gate'],
                      'root': row['root'], 'power': power})
    missing = set(units) - set(powers)
    if missing:
        fail(f'{len(missing)} instances of the unit table are not in the power table, such as {sorted(missing)[0]}')
    return cells


def sums(cells, key):
    groups = {}
    for cell in cells:
        entry = groups.setdefault(cell[key], {'cells': 0, 'internal_mw': 0.0, 'switching_mw': 0.0, 'leakage_mw': 0.0})
        entry['cells'] += 1
        for field, value in zip(('internal_mw', 'switching_mw', 'leakage_mw'), cell['power']):
            entry[field] += value
    for entry in groups.values():
        entry['total_mw'] = entry['internal_mw'] + entry['switching_mw'] + entry['leakage_mw']
    return groups


# Rates are counted against the register's own clock at the port, so a
# register that loads on every edge has a load rate of 1.
def register_groups(cells, activity):
    groups = {}
    for cell in cells:
        if cell['class'] != 'register':
            continue
        name = cell['name']
        if name + '.CLK' not in activity:
            fail(f'register {name} has no activity on its clock pin')
        root = cell['root'] or 'clk'
        if not activity.get(root):
            fail(f'register {name} is clocked from {root}, which has no activity')
        outputs = [activity[name + pin] for pin in ('.Q', '.QN') if name + pin in activity]
        if not outputs:
            fail(f'register {name} has no activity on its output')
        edges = activity[root]
        entry = groups.setdefault(group_of(name), {'registers': 0, 'total_mw': 0.0, 'loads': 0.0, 'changes': 0.0,
                                                   'enables': 0, 'units': Counter(), 'gates': Counter(),
                                                   'roots': Counter()})
        entry['registers'] += 1
        entry['enables'] += has_enable(name)
        entry['total_mw'] += sum(cell['power'])
        entry['loads'] += activity[name + '.CLK'] / edges
        entry['changes'] += max(outputs) / (edges / 2)
        entry['units'][cell['unit']] += 1
        entry['gates'][cell['gate']] += 1
        entry['roots'][root] += 1
    result = {}
    for name, entry in groups.items():
        count = entry['registers']
        gated = count - entry['gates'].get('', 0)
        result[name] = {
            'unit': entry['units'].most_common(1)[0][0],
            'registers': count,
            'total_mw': entry['total_mw'],
            'uw_per_register': 1000 * entry['total_mw'] / count,
            'load_rate': entry['loads'] / count,
            'change_rate': entry['changes'] / count,
            'gated_registers': gated,
            'enable_registers': entry['enables'],
            'gates': sorted(gate for gate in entry['gates'] if gate),
            'clocks': sorted(entry['roots']),
        }
    return result


def table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append('   * - ' + str(row[0]))
        lines.extend('     - ' + str(value) for value in row[1:])
    return '\n'.join(lines) + '\n'


def share_text(count, whole):
    if count == 0:
        return 'no'
    if count == whole:
        return 'yes'
    return f'{count} of {whole}'


def read_compare(path):
    try:
        with open(path) as source:
            other = json.load(source)
        for key in ('run', 'total_mw', 'units', 'classes', 'register_groups'):
            other[key]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f'{path}: not a breakdown to compare with ({error})')
    return other


def change(after, before):
    return f'{after - before:+.2f}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('signoff_out', help='sign-off run folder with power/instances.tsv and activity/activity.tcl')
    parser.add_argument('cell_units', help='unit, clock flag and clock gate of each instance (flow/cell_units.tcl)')
    parser.add_argument('--run', required=True)
    parser.add_argument('--limits', default='signoff/bss_top.limits.toml',
                        help='sign-off configuration with the memory estimates')
    parser.add_argument('--compare', help='breakdown JSON of another run, for before and after columns')
    parser.add_argument('--groups', type=int, default=40, help='register groups listed in the table')
    parser.add_argument('--json')
    parser.add_argument('--rst')
    options = parser.parse_args()

    powers = read_powers(os.path.join(options.signoff_out, 'power', 'instances.tsv'))
    activity = read_activity(os.path.join(options.signoff_out, 'activity', 'activity.tcl'))
    units = read_units(options.cell_units)
    estimates = read_estimates(options.limits)
    other = read_compare(options.compare) if options.compare else None

    cells = join_tables(powers, units)
    cells += add_estimates(cells, estimates)
    by_unit = sums(cells, 'unit')
    by_class = sums(cells, 'class')
    groups = register_groups(cells, activity)
    hold = [cell for cell in cells if cell['class'] == 'hold_buffer']
    hold_units = sums(hold, 'unit')
    total = sum(entry['total_mw'] for entry in by_unit.values())
    placed = sum(1 for cell in cells if cell['class'] != 'memory_estimate')
    clock_hz = activity['clk'] / 2

    figures = {
        'run': options.run,
        'signoff_out': options.signoff_out,
        'total_mw': total,
        'clock_mhz': clock_hz / 1e6,
        'units': by_unit,
        'classes': by_class,
        'hold_buffers': {'cells': len(hold), 'total_mw': sum(sum(cell['power']) for cell in hold),
                         'units': hold_units},
        'register_groups': groups,
    }
    if options.json:
        os.makedirs(os.path.dirname(options.json) or '.', exist_ok=True)
        with open(options.json, 'w') as target:
            json.dump(figures, target, indent=1, sort_keys=True)
            target.write('\n')

    before = other['run'] if other else ''
    empty = {'cells': 0, 'total_mw': 0.0}

    text = [f'.. Generated by flow/power_breakdown.py from sign-off run {options.run} (make power-breakdown); '
            f'not edited by hand.', '']
    estimate_mw = by_unit.get('memory_estimate', empty)['total_mw']
    text.append(f'Power at TT on the gate-level activity of the workload, as the sign-off power check of run '
                f'{options.run} gives it for each placed cell, is {total:.2f} mW. Like the power check, the table '
                f'counts each memory twice: at the figure of its Liberty view and at its estimate in the sign-off '
                f'configuration ({estimate_mw:.1f} mW in all). Each cell has '
                f'the unit of its name, or else of the named cells that it drives, and every cell that drives a '
                f'clock net counts as clock tree.')
    text.append('')

    header = ['unit', 'cells', 'internal (mW)', 'switching (mW)', 'leakage (mW)', 'total (mW)', 'share']
    if other:
        header += [f'run {before} (mW)', 'change (mW)']
    rows = []
    for key, label in UNITS:
        entry = by_unit.get(key, empty | {'internal_mw': 0.0, 'switching_mw': 0.0, 'leakage_mw': 0.0})
        parts = [f'{entry["internal_mw"]:.2f}', f'{entry["switching_mw"]:.2f}', f'{entry["leakage_mw"]:.3f}']
        if key == 'memory_estimate':
            parts = ['', '', '']
        row = [label, f'{entry["cells"]:,}', *parts, f'{entry["total_mw"]:.2f}',
               f'{100 * entry["total_mw"] / total:.1f}%']
        if other:
            was = other['units'].get(key, empty)['total_mw']
            row += [f'{was:.2f}', change(entry['total_mw'], was)]
        rows.append(row)
    row = ['total', f'{placed:,}', '', '', '', f'{total:.2f}', '100%']
    if other:
        row += [f'{other["total_mw"]:.2f}', change(total, other['total_mw'])]
    rows.append(row)
    text.append(table(header, rows))

    header = ['class', 'cells', 'total (mW)', 'share']
    if other:
        header += [f'cells in run {before}', f'run {before} (mW)', 'change (mW)']
    rows = []
    for key, label in CLASSES:
        entry = by_class.get(key, empty)
        row = [label, f'{entry["cells"]:,}', f'{entry["total_mw"]:.2f}', f'{100 * entry["total_mw"] / total:.1f}%']
        if other:
            was = other['classes'].get(key, empty)
            row += [f'{was["cells"]:,}', f'{was["total_mw"]:.2f}', change(entry['total_mw'], was['total_mw'])]
        rows.append(row)
    text.append(table(header, rows))

    hold_mw = figures['hold_buffers']['total_mw']
    spread = ', '.join(f'{hold_units[key]["cells"]:,} in {key}' for key, _ in UNITS if key in hold_units)
    text.append(f'The {len(hold):,} hold buffers draw {hold_mw:.2f} mW ({spread}, by the unit of their loads). '
                f'Repair buffers are the buffers and inverters that the layout steps added, and combinational '
                f'logic includes the buffers and inverters of synthesis.')
    text.append('')

    registers = by_class.get('register', empty)['cells']
    text.append(f'The {registers:,} registers fall into {len(groups):,} groups, named by their instances with the '
                f'bit indices removed. The load rate is the share of clock cycles in which the register clock pin '
                f'sees a rising edge, and the change rate the mean number of output transitions a cycle, both '
                f'against the register clock at the port ({clock_hz / 1e6:.2f} MHz for ``clk``). A group has a load '
                f'enable where synthesis built its registers with one, and it is gated where its clock pin lies '
                f'behind a clock gate. The {options.groups} groups of highest power are '
                f'listed.')
    text.append('')
    other_groups = other['register_groups'] if other else {}
    order = sorted(set(groups) | set(other_groups),
                   key=lambda name: -max(groups.get(name, empty)['total_mw'],
                                         other_groups.get(name, empty)['total_mw']))
    header = ['register group', 'unit', 'registers', 'total (mW)', 'uW a register', 'load rate', 'change rate',
              'load enable', 'gated']
    if other:
        header += [f'run {before} (mW)', f'load rate in run {before}']
    rows = []
    shown_mw = 0.0
    for name in order[:options.groups]:
        group = groups.get(name)
        if group:
            shown_mw += group['total_mw']
            row = [f'``{name}``', group['unit'], group['registers'], f'{group["total_mw"]:.3f}',
                   f'{group["uw_per_register"]:.2f}', f'{group["load_rate"]:.4f}', f'{group["change_rate"]:.4f}',
                   share_text(group['enable_registers'], group['registers']),
                   share_text(group['gated_registers'], group['registers'])]
        else:
            row = [f'``{name}``', 'not present', '', '', '', '', '', '', '']
        if other:
            was = other_groups.get(name)
            row += [f'{was["total_mw"]:.3f}', f'{was["load_rate"]:.4f}'] if was else ['not present', '']
        rows.append(row)
    rest = [name for name in order[options.groups:] if name in groups]
    if rest:
        rest_registers = sum(groups[name]['registers'] for name in rest)
        rest_mw = sum(groups[name]['total_mw'] for name in rest)
        row = [f'{len(rest)} further groups', '', rest_registers, f'{rest_mw:.3f}',
               f'{1000 * rest_mw / rest_registers:.2f}', '', '', '', '']
        if other:
            row += ['', '']
        rows.append(row)
    text.append(table(header, rows))

    if options.rst:
        os.makedirs(os.path.dirname(options.rst) or '.', exist_ok=True)
        with open(options.rst, 'w') as target:
            target.write('\n'.join(text) + '\n')

    print(f'power breakdown of run {options.run}: {total:.2f} mW at TT on the gate-level activity')
    for key, _ in UNITS:
        print(f'  unit  {key:14s} {by_unit.get(key, empty)["total_mw"]:8.2f} mW')
    for key, _ in CLASSES:
        entry = by_class.get(key, empty)
        print(f'  class {key:14s} {entry["total_mw"]:8.2f} mW  {entry["cells"]:7,} cells')
    print(f'  {len(groups)} register groups, {len(hold)} hold buffers at {hold_mw:.2f} mW')
    return 0


if __name__ == '__main__':
    sys.exit(main())
