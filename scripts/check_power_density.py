#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import re
import sys

import numpy

SUPPLY_V = 0.7
SQUARE_UM = 40

# estimates of the specification, in mW a macro
MEMORY_MW = {'fakeram7_256x256': 3.0, 'fakeram7_2048x39': 2.0, 'fakeram7_64x256': 1.5}


# an input that can't be read fails as a check that could not run
def fail(message):
    print(f'power-density: FAIL, {message}')
    sys.exit(2)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as source:
            name = None
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
                    sizes[name] = (float(words[1]), float(words[3].rstrip(';')))
    return sizes


def read_def(path, sizes):
    with open(path) as source:
        text = source.read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M)
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not (units and die and section):
        fail(f'{path} has no units, die area or components')
    scale = float(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    cells = {}
    for entry in section.group(1).split(';'):
        words = entry.split()
        if not words:
            continue
        if words[0] != '-':
            fail(f'unparsed component entry: {entry.strip()[:80]}')
        name, master = words[1].replace('\\', ''), words[2]
        placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', entry)
        if not placed:
            fail(f'component {name} is not placed')
        if master not in sizes:
            fail(f'no LEF size for {master}')
        dx, dy = sizes[master]
        if placed.group(3) in ('E', 'W', 'FE', 'FW'):
            dx, dy = dy, dx
        cells[name] = (master, int(placed.group(1)) / scale, int(placed.group(2)) / scale, dx, dy)
    return cells, width, height


def read_powers(path):
    powers = {}
    with open(path) as source:
        reader = csv.DictReader(source, delimiter='\t')
        if not reader.fieldnames or 'instance' not in reader.fieldnames or 'total_w' not in reader.fieldnames:
            fail(f'{path} has no instance and total_w columns')
        for row in reader:
            try:
                powers[row['instance']] = float(row['total_w']) * 1000
            except (TypeError, ValueError):
                fail(f'unparsed power row in {path}: {row}')
    return powers


# total power over every 40 um square on a 1 um raster, memories spread over
# their area and cells at their centres
def power_grid(cells, powers, width, height):
    columns, rows = int(numpy.ceil(width)), int(numpy.ceil(height))
    grid = numpy.zeros((rows, columns))
    missing = []
    for name, (master, x, y, dx, dy) in cells.items():
        if master in MEMORY_MW:
            low_x, low_y = int(round(x)), int(round(y))
            high_x, high_y = int(round(x + dx)), int(round(y + dy))
            grid[low_y:high_y, low_x:high_x] += MEMORY_MW[master] / ((high_x - low_x) * (high_y - low_y))
        elif name in powers:
            grid[min(int(y + dy / 2), rows - 1), min(int(x + dx / 2), columns - 1)] += powers[name]
        else:
            missing.append(name)
    return grid, missing


def densest_square(grid):
    rows, columns = grid.shape
    sums = numpy.zeros((rows + 1, columns + 1))
    sums[1:, 1:] = grid.cumsum(0).cumsum(1)
    side = SQUARE_UM
    windows = sums[side:, side:] - sums[:-side, side:] - sums[side:, :-side] + sums[:-side, :-side]
    y, x = numpy.unravel_index(numpy.argmax(windows), windows.shape)
    return float(windows[y, x]), int(x), int(y), float(windows.mean())


# worst static drop of a rail inside a square and over the block, in mV,
# from the voltage of every supply pin that the drop analysis reports
def rail_drop(path, net, x, y):
    worst_square = None
    worst = None
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header is None or header[3:6] != ['X location', 'Y location', 'Voltage']:
            fail(f'{path} has an unknown header: {header}')
        for row in reader:
            try:
                px, py, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f'unparsed voltage row in {path}: {row}')
            drop = 1000 * (SUPPLY_V - volts if net == 'VDD' else volts)
            worst = drop if worst is None else max(worst, drop)
            if x <= px < x + SQUARE_UM and y <= py < y + SQUARE_UM:
                worst_square = drop if worst_square is None else max(worst_square, drop)
    if worst_square is None:
        fail(f'{path} has no {net} pin in the square at ({x}, {y}) um')
    return worst_square, worst


def main():
    parser = argparse.ArgumentParser(description='The densest 40 um square on the gate-level activity of a sign-off run.')
    parser.add_argument('def_file')
    parser.add_argument('signoff', help="a sign-off run's folder, with power/instances.tsv and ir/")
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--budget-mw', type=float, required=True)
    parser.add_argument('--limit-pct', type=float, default=3.0)
    parser.add_argument('--powers', help='per-instance power table in place of the run\'s')
    parser.add_argument('--run', default='')
    parser.add_argument('--json')
    parser.add_argument('--rst')
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    cells, width, height = read_def(options.def_file, sizes)
    powers = read_powers(options.powers or f'{options.signoff}/power/instances.tsv')
    grid, missing = power_grid(cells, powers, width, height)
    if missing:
        fail(f'{len(missing)} placed cells have no power in the table, such as {missing[0]}')
    peak, x, y, mean = densest_square(grid)
    limit_mv = 10 * options.limit_pct * SUPPLY_V
    drops = {net: rail_drop(f'{options.signoff}/ir/{net}.voltage.csv', net, x, y) for net in ('VDD', 'VSS')}
    margin = 100 * (options.budget_mw - peak) / options.budget_mw

    print(f'densest {SQUARE_UM} um square: {peak:.3f} mW at ({x}, {y}) um on the gate-level activity, '
          f'budget {options.budget_mw:.1f} mW, margin {margin:.1f}%; mean square {mean:.3f} mW')
    for net, (square, worst) in drops.items():
        print(f'  {net}: {square:.1f} mV in the square, {worst:.1f} mV over the block, limit {limit_mv:.0f} mV')

    figures = {
        'run': options.run,
        'signoff': options.signoff,
        'densest_square_mw': round(peak, 3),
        'densest_square_origin_um': [x, y],
        'mean_square_mw': round(mean, 3),
        'square_budget_mw': options.budget_mw,
        'margin_pct': round(margin, 2),
        'drop_in_square_mv': {net: round(value[0], 2) for net, value in drops.items()},
        'drop_worst_mv': {net: round(value[1], 2) for net, value in drops.items()},
        'drop_limit_mv': limit_mv,
    }
    if options.json:
        with open(options.json, 'w') as target:
            json.dump(figures, target, indent=1)
            target.write('\n')
    if options.rst:
        vdd, vss = drops['VDD'], drops['VSS']
        text = [f'.. Generated by scripts/check_power_density.py from run {options.run} (make power-density); not edited by hand.',
                '',
                '.. list-table::',
                '   :header-rows: 1',
                '',
                '   * - figure',
                f'     - run {options.run}',
                f'   * - densest {SQUARE_UM} um square on the gate-level activity',
                f'     - {peak:.2f} mW at ({x}, {y}) um',
                '   * - budget and margin',
                f'     - {options.budget_mw:.1f} mW, {margin:.1f}% to spare',
                '   * - mean square',
                f'     - {mean:.2f} mW',
                '   * - sign-off static drop in that square, VDD / VSS',
                f'     - {vdd[0]:.1f} / {vss[0]:.1f} mV against {limit_mv:.0f} mV',
                '   * - sign-off static drop over the block, VDD / VSS',
                f'     - {vdd[1]:.1f} / {vss[1]:.1f} mV against {limit_mv:.0f} mV',
                '']
        with open(options.rst, 'w') as target:
            target.write('\n'.join(text))

    if peak > options.budget_mw:
        print('power-density: FAIL, the densest square is over its budget')
        return 1
    print('power-density: PASS')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except OSError as error:
        fail(str(error))
