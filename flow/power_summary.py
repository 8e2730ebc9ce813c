#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

import numpy

SUPPLY_V = 0.7
SQUARE_UM = 40

# estimates of the specification, in mW a macro
MEMORY_MW = {'fakeram7_256x256': 3.0, 'fakeram7_2048x39': 2.0, 'fakeram7_64x256': 1.5}

UNITS = [
    ('chan', 'channelizer (``u_chan``)'),
    ('corr', 'correlator (``u_corr``)'),
    ('dec', 'decoder (``u_dec``)'),
    ('host', 'host (``u_host``)'),
    ('top', 'top level: reset synchronizers, reset and scan enable trees, scan path buffers'),
    ('clock', 'clock tree: buffers and clock gates'),
]
MEMORIES = [
    ('fakeram7_256x256', 'memories 256x256 (``u_dly_ram0`` to ``u_dly_ram5``)'),
    ('fakeram7_64x256', 'memories 64x256 (``u_pfb_ram``, ``u_ctx_ram``)'),
    ('fakeram7_2048x39', 'memories 2048x39 (``u_sym_ram``, ``u_prev_ram``)'),
]


def read_cells(path):
    with open(path) as source:
        return list(csv.DictReader(source, delimiter='\t'))


def read_die(def_path):
    with open(def_path) as source:
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('DIEAREA'):
                numbers = [float(n) / units for n in re.findall(r'-?\d+', line)]
                return numbers[2], numbers[3]
    sys.exit('power_summary: no DIEAREA in ' + def_path)


def read_feeds(path):
    with open(path) as source:
        text = source.read()
    return {net: re.findall(r'\["M7", ([\d.]+), ([\d.]+)\]', body)
            for net, body in re.findall(r'sources\.(\w+) = \[(.*)\]', text)}


def read_log(path):
    with open(path) as source:
        text = source.read()
    drops = {}
    for net, block in re.findall(r'Net\s+: (\w+)(.*?)####', text, re.S):
        drops[net] = float(re.search(r'Worstcase IR drop: (\S+)', block).group(1)) * 1000
    origins = {origin: int(count) for origin, count in re.findall(r'activity from (\S+): (\d+) pins', text)}
    return drops, origins


# power of each group in mW: internal, switching, leakage, and cell count
def group_power(cells):
    groups = {}
    for cell in cells:
        if cell['unit'] == 'macro':
            key = cell['cell']
            power = [MEMORY_MW[key], 0.0, 0.0]
        else:
            key = 'clock' if cell['clock'] == '1' else cell['unit']
            power = [float(cell[f]) * 1000 for f in ('internal_w', 'switching_w', 'leakage_w')]
        entry = groups.setdefault(key, [0.0, 0.0, 0.0, 0])
        for index in range(3):
            entry[index] += power[index]
        entry[3] += 1
    return groups


# the same cells at the powers of another per-instance table, such as that
# of a sign-off run, matched by instance name
def with_powers(cells, path):
    powers = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter='\t'):
            powers[row['instance']] = [row['internal_w'], row['switching_w'], row['leakage_w']]
    matched = []
    missing = 0
    for cell in cells:
        if cell['unit'] != 'macro':
            if cell['instance'] not in powers:
                missing += 1
                continue
            cell = dict(cell, **dict(zip(('internal_w', 'switching_w', 'leakage_w'), powers[cell['instance']])))
        matched.append(cell)
    return matched, missing


# total power over every 40 um square on a 1 um raster, memories spread over
# their area and cells at their centres
def densest_square(cells, width, height):
    columns, rows = int(numpy.ceil(width)), int(numpy.ceil(height))
    grid = numpy.zeros((rows, columns))
    for cell in cells:
        x, y = float(cell['x_um']), float(cell['y_um'])
        dx, dy = float(cell['width_um']), float(cell['height_um'])
        if cell['unit'] == 'macro':
            low_x, low_y = int(round(x)), int(round(y))
            high_x, high_y = int(round(x + dx)), int(round(y + dy))
            area = (high_x - low_x) * (high_y - low_y)
            grid[low_y:high_y, low_x:high_x] += MEMORY_MW[cell['cell']] / area
        else:
            power = sum(float(cell[f]) for f in ('internal_w', 'switching_w', 'leakage_w')) * 1000
            grid[min(int(y + dy / 2), rows - 1), min(int(x + dx / 2), columns - 1)] += power
    sums = numpy.zeros((rows + 1, columns + 1))
    sums[1:, 1:] = grid.cumsum(0).cumsum(1)
    side = SQUARE_UM
    windows = sums[side:, side:] - sums[:-side, side:] - sums[side:, :-side] + sums[:-side, :-side]
    y, x = numpy.unravel_index(numpy.argmax(windows), windows.shape)
    return float(windows[y, x]), int(x), int(y), float(windows.mean())


def table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append('   * - ' + row[0])
        lines.extend('     - ' + str(value) for value in row[1:])
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cells')
    parser.add_argument('log')
    parser.add_argument('def_file')
    parser.add_argument('--run', required=True)
    parser.add_argument('--sources', default='signoff/bss_top.sources.toml')
    parser.add_argument('--compare', help='per-instance power table to set beside this one')
    parser.add_argument('--compare-run', default='')
    parser.add_argument('--json')
    parser.add_argument('--rst')
    options = parser.parse_args()

    cells = read_cells(options.cells)
    drops, origins = read_log(options.log)
    width, height = read_die(options.def_file)
    groups = group_power(cells)

    if options.compare:
        other, missing = with_powers(cells, options.compare)
        other_groups = group_power(other)
        other_peak, other_x, other_y, _ = densest_square(other, width, height)
        other_total = sum(sum(g[:3]) for g in other_groups.values())

    rows = []
    total = 0.0
    for key, label in UNITS + MEMORIES:
        internal, switching, leakage, count = groups.get(key, [0.0, 0.0, 0.0, 0])
        power = internal + switching + leakage
        total += power
        if key in MEMORY_MW:
            rows.append([label, count, '', '', '', f'{power:.2f}'])
        else:
            rows.append([label, count, f'{internal:.2f}', f'{switching:.2f}', f'{leakage:.3f}', f'{power:.2f}'])
    for row, (key, _) in zip(rows, UNITS + MEMORIES):
        row.append(f'{100 * float(row[5]) / total:.1f}%')
        if options.compare:
            row.append(f'{sum(other_groups.get(key, [0, 0, 0])[:3]):.2f}')
    cell_count = sum(g[3] for k, g in groups.items() if k not in MEMORY_MW)
    rows.append(['total', cell_count + 10, '', '', '', f'{total:.2f}', '100%'] +
                ([f'{other_total:.2f}'] if options.compare else []))

    peak, x, y, mean = densest_square(cells, width, height)
    current = total / SUPPLY_V
    feeds = read_feeds(options.sources)
    rail_rows = []
    for net in ('VDD', 'VSS'):
        drop = drops.get(net)
        rail_rows.append([net, f'{total:.2f}', f'{current:.1f}', len(feeds[net]), f'{current / len(feeds[net]):.2f}',
                          f'{drop:.1f} ({100 * drop / 1000 / SUPPLY_V:.2f}%)' if drop is not None else 'not run'])

    pins = sum(origins.values())
    figures = {
        'run': options.run,
        'total_mw': round(total, 3),
        'groups_mw': {k: round(sum(g[:3]), 4) for k, g in groups.items()},
        'supply_current_ma': round(current, 2),
        'ir_drop_mv': drops,
        'densest_square_mw': round(peak, 3),
        'densest_square_origin_um': [x, y],
        'mean_square_mw': round(mean, 3),
        'activity_pins': origins,
    }
    if options.compare:
        figures['compare'] = {'run': options.compare_run, 'table': options.compare, 'missing_cells': missing,
                              'total_mw': round(other_total, 3),
                              'groups_mw': {k: round(sum(g[:3]), 4) for k, g in other_groups.items()},
                              'densest_square_mw': round(other_peak, 3), 'densest_square_origin_um': [other_x, other_y]}
    if options.json:
        with open(options.json, 'w') as target:
            json.dump(figures, target, indent=1)
            target.write('\n')

    text = [f'.. Generated by flow/power_summary.py from run {options.run} (make power-report); not edited by hand.', '']
    text.append(f'Power at TT (0.7 V, 25 C) on the workload, measured on the final layout in run {options.run}. '
                f'The memories stand at their estimates, in place of their Liberty figures.')
    text.append('')
    header = ['unit', 'cells', 'internal (mW)', 'switching (mW)', 'leakage (mW)', 'total (mW)', 'share']
    if options.compare:
        header.append(f'total on the gate-level activity of run {options.compare_run} (mW)')
    text.append(table(header, rows))
    text.append(table(['rail', 'power (mW)', 'current (mA)', 'feed points', 'mean current a point (mA)',
                       'static drop, mV'], rail_rows))
    text.append(f'On this activity, which overstates the arithmetic, the densest {SQUARE_UM} um square, with its '
                f'south-west corner at ({x}, {y}) um, draws {peak:.2f} mW ({1000 * peak / SQUARE_UM ** 2:.2f} uW/um2). '
                f'A square draws {mean:.2f} mW on average. '
                f'Of the {pins:,} cell pins, the workload set the activity of {origins.get("user", 0):,}, '
                f'the clocks that of {origins.get("clock", 0):,}, and the timer propagated it to '
                f'{origins.get("propagated", 0):,}.')
    if options.compare:
        text.append('')
        text.append(f'The last column takes each cell at the power that run {options.compare_run} computed from the '
                    f'gate-level activity of the same workload, matched by instance name ({missing:,} cells of this '
                    f'layout have no match there and count as zero). On those powers the densest square, at '
                    f'({other_x}, {other_y}) um, draws {other_peak:.2f} mW.')
    if options.rst:
        with open(options.rst, 'w') as target:
            target.write('\n'.join(text) + '\n')

    print(f'power: {total:.2f} mW at TT, {current:.1f} mA a rail')
    for key, label in UNITS + MEMORIES:
        print(f'  {key:18s} {sum(groups.get(key, [0, 0, 0])[:3]):8.2f} mW')
    print(f'densest {SQUARE_UM} um square on the RTL activity, which overstates it: {peak:.2f} mW at ({x}, {y}) um')
    if options.compare:
        print(f'compare: {options.compare}, {missing} cells not found there, {other_total:.2f} mW in all, '
              f'densest square {other_peak:.2f} mW at ({other_x}, {other_y}) um')
    return 0


if __name__ == '__main__':
    sys.exit(main())
