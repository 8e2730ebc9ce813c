#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

SETTINGS = ['libraries', 'floorplan', 'scan', 'place', 'spares']
CELL_LEFS = ['asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
             'fakeram7_64x256.lef', 'fakeram7_256x256.lef', 'fakeram7_2048x39.lef']
ORIENTATIONS = {'R0': 'N', 'MY': 'FN', 'MX': 'FS', 'R180': 'S'}
# The outline's height rounds up to a 2.16 um step, which can leave the
# utilization 1.2% under target; taps add about 0.4%.
UTILIZATION_TOLERANCE = 0.015
TOP_LAYER = 'M7'


def read_settings(paths, overrides):
    settings = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, braced, plain in re.findall(r'^set (\w+) (?:\{(.*?)\}|(\S+))\s*$', text, re.M | re.S):
            settings[name] = braced if braced else plain
    for override in overrides:
        name, value = override.split('=', 1)
        settings[name] = value
    return settings


def read_lef_cells(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, body in re.findall(r'^MACRO (\S+)\n(.*?)^END \1', text, re.M | re.S):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r'PIN (\S+)\n(.*?)END \1', body, re.S):
                if 'DIRECTION OUTPUT' in pin_body:
                    outputs[name].add(pin)
    return sizes, outputs


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {'units': float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1)), 'path': path}
    scale = design['units']
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()
    design['die'] = [int(v) / scale for v in die]

    def section(name):
        match = re.search(rf'^{name} \d+ ;\n(.*?)^END {name}', text, re.M | re.S)
        return match.group(1) if match else ''

    design['rows'] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
                      for x, y, count, step in re.findall(
                          r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0', text, re.M)]
    design['tracks'] = set(re.findall(r'^TRACKS [XY] -?\d+ DO \d+ STEP \d+ LAYER (\S+)', text, re.M))
    components = {}
    for entry in section('COMPONENTS').split(';'):
        match = re.search(r'- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orient)
        elif entry.strip():
            name, master = entry.split()[1:3]
            components[name] = (master, None, None, None)
    design['components'] = components
    pins = {}
    for entry in section('PINS').split(';'):
        match = re.search(r'- (\S+) .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry, re.S)
        if match:
            name, layer, x, y = match.groups()
            pins[name] = (layer, int(x) / scale, int(y) / scale)
    design['pins'] = pins
    design['nets'] = read_nets(section('NETS'))
    return design


# Each net's pins, as (component, pin), from a placed or a routed DEF. The
# pins come before the first option of the net, and a routed net's wiring
# after it holds points in the same brackets.
def read_nets(text):
    nets = {}
    for entry in text.split(';'):
        match = re.match(r'\s*- (\S+)(.*?)(?:\s\+ [A-Z]|$)', entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r'\( (\S+) (\S+) \)', match.group(2))
    return nets


# loads of every net of a DEF
def read_net_loads(path):
    with open(path) as source:
        text = source.read()
    match = re.search(r'^NETS \d+ ;\n(.*?)^END NETS', text, re.M | re.S)
    if not match:
        sys.exit(f'check_floorplan: {path} has no NETS section')
    return {name: len([pin for pin in pins if pin[0] != 'PIN']) - 1 for name, pins in read_nets(match.group(1)).items()}


def unescape(name):
    return name.replace('\\', '')


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, label, passed, detail):
        print(f'check_floorplan: {label}: {detail}: {"PASS" if passed else "FAIL"}')
        if not passed:
            self.failures += 1


def plan_transform(settings, macro_sizes, die_width, die_height):
    # the floorplan stage stretches the free columns between macros and
    # keeps macros flush with the north edge
    plan = settings['macro_plan'].split()
    plan_width = float(settings['plan_width'])
    plan_height = float(settings['plan_height'])
    macros = []
    for index in range(0, len(plan), 4):
        name, x, y, orientation = plan[index:index + 4]
        width, height = macro_sizes.get(name, (0.0, 0.0))
        macros.append((name, float(x), float(y), orientation, width, height))
    columns = sorted((x, x + width) for _, x, _, _, width, _ in macros)

    def covered(position):
        total, reach = 0.0, 0.0
        for low, high in columns:
            start, stop = max(low, reach), min(high, position)
            if stop > start:
                total += stop - start
            reach = max(reach, high)
        return total

    plan_covered = covered(plan_width)
    stretch = (die_width - plan_covered) / (plan_width - plan_covered)

    def plan_x(position):
        inside = covered(position)
        return inside + stretch * (position - inside)

    def plan_y(position, height):
        if position == 0:
            return 0.0
        if abs(position + height - plan_height) < 1e-3:
            return die_height - height
        return round(position * die_height / plan_height / 0.048) * 0.048

    return macros, plan_x, plan_y


def read_mix(text, base=None):
    mix = dict(base or {})
    fields = text.split()
    for index in range(0, len(fields), 2):
        mix[fields[index]] = mix.get(fields[index], 0) + int(fields[index + 1])
    return mix


# the port strips, as boxes in um beyond the halos of their memories
def port_strips(settings, design, sizes):
    halo = float(settings['macro_halo'])
    _, _, die_x, die_y = design['die']
    boxes = defaultdict(list)
    fields = settings['spare_port_strips'].split()
    for edge, memory in zip(fields[::2], fields[1::2]):
        found = [(x - halo, y - halo, x + sizes[master][0] + halo, y + sizes[master][1] + halo)
                 for name, (master, x, y, _) in design['components'].items()
                 if master.startswith('fakeram') and unescape(name).split('.')[0] == memory and x is not None]
        if not found:
            sys.exit(f'check_floorplan: no memory {memory} for the {edge} strip')
        boxes[edge] += found
    strips = {}
    for edge, found in boxes.items():
        low_x, low_y = min(box[0] for box in found), min(box[1] for box in found)
        high_x, high_y = max(box[2] for box in found), max(box[3] for box in found)
        if edge == 'north':
            strips[edge] = (low_x, high_y, die_x, die_y)
        elif edge == 'east':
            strips[edge] = (high_x, low_y, die_x, die_y)
        else:
            sys.exit(f'check_floorplan: no rule for a port strip on the {edge} edge')
    return strips


# Spare groups (the floorplan chapter, section Spare cells): the count, each
# group's mix by its strip, fixed places and ties, the reach from every
# register to its nearest group, and the revision's tie pairs.
def check_spares(settings, design, sizes, outputs, listed, flops, report, taken=()):
    components = design['components']
    taken = set(taken)
    prefix = settings['spare_prefix']
    mix = read_mix(settings['spare_mix'], {settings['spare_tie_low']: 1, settings['spare_tie_high']: 1})
    port_mix = read_mix(settings['spare_port_mix'], mix)
    strips = port_strips(settings, design, sizes)
    with open(design['path']) as source:
        text = source.read()
    fixed = set(re.findall(r'- (' + re.escape(prefix) + r'\S+) \S+ .*?\+ FIXED', text))
    groups = defaultdict(list)
    for name, (master, x, y, _) in components.items():
        match = re.match(re.escape(prefix) + r'(g\d+)_', name)
        if match:
            groups[match.group(1)].append((name, master, x, y))
    expected = int(settings['spare_groups'])
    pins_of = {}
    for net, connections in design['nets'].items():
        for component, pin in connections:
            pins_of[(component, pin)] = net
    faults = []
    centres = {}
    in_strips = {}
    for group, members in sorted(groups.items()):
        xs = [x + sizes[master][0] / 2 for _, master, x, _ in members]
        ys = [y + sizes[master][1] / 2 for _, master, _, y in members]
        centres[group] = (sum(xs) / len(xs), sum(ys) / len(ys))
        cx, cy = centres[group]
        strip = next((edge for edge, (x0, y0, x1, y1) in strips.items() if x0 <= cx < x1 and y0 <= cy < y1), None)
        if strip:
            in_strips[group] = strip
        wanted = port_mix if strip else mix
        counts = defaultdict(int)
        for name, master, x, y in members:
            counts[master] += 1
        if dict(counts) != wanted:
            where = f'in the {strip} strip' if strip else 'outside the port strips'
            differences = ', '.join(f'{counts.get(master, 0)} {master} for {wanted.get(master, 0)}'
                                    for master in sorted(set(counts) | set(wanted))
                                    if counts.get(master, 0) != wanted.get(master, 0))
            faults.append(f'{group} {where} holds {differences}')
            continue
        low_net = f'{prefix}{group}_low'
        for name, master, x, y in members:
            if name not in fixed:
                faults.append(f'{name} is not fixed')
        for name, master, x, y in members:
            if master.startswith('TIE') or name in taken:
                continue
            lef_outputs = outputs.get(master, set())
            for (component, pin), net in [(key, value) for key, value in pins_of.items() if key[0] == name]:
                if pin in lef_outputs and len(design['nets'].get(net, [])) > 1:
                    faults.append(f'{name}/{pin} drives {net}')
                elif pin not in lef_outputs and net != low_net:
                    faults.append(f'{name}/{pin} is on {net}, not tied low')
        spread = max(max(xs) - min(xs), max(ys) - min(ys))
        if spread > float(settings['spare_group_span']):
            faults.append(f'{group} spreads over {spread:.1f} um')
    on_chains = sorted(name for name in listed if name.startswith(prefix) and name not in taken)
    if on_chains:
        faults.append(f'{len(on_chains)} spare flops on scan chains, such as {unescape(on_chains[0])}')
    expected_ports = int(settings['spare_port_groups'])
    report.item('spare groups', len(groups) == expected and len(in_strips) == expected_ports and not faults,
                f'{len(groups)} groups ({expected} expected), {len(in_strips)} in the port strips ({expected_ports} '
                f'expected) with {sum(port_mix.values())} cells each ({" ".join(sorted(in_strips)) or "none"}), '
                f'the others with {sum(mix.values())}'
                + (f', {len(taken)} spares taken by an ECO' if taken else '')
                + (f', {len(faults)} fault{"s" if len(faults) > 1 else ""}, such as {faults[0]}' if faults else ''))

    # every register's distance to the nearest group, centre to centre
    reach = float(settings['spare_reach'])
    worst, worst_name = 0.0, None
    for name in flops:
        master, x, y, _ = components[name]
        cx, cy = x + sizes[master][0] / 2, y + sizes[master][1] / 2
        nearest = min((((cx - gx) ** 2 + (cy - gy) ** 2) ** 0.5 for gx, gy in centres.values()), default=float('inf'))
        if nearest > worst:
            worst, worst_name = nearest, name
    report.item('spare reach', centres and worst <= reach,
                f'every one of {len(flops)} registers within {worst:.1f} um of a group (at most {reach:.0f} um)'
                + (f', the farthest {unescape(worst_name)}' if worst_name else ''))

    # the revision: a TIEHI and a TIELO a bit, side by side, one of them
    # joined to the bit's loads
    pairs = defaultdict(dict)
    for name, (master, x, y, _) in components.items():
        match = re.match(r'u_host\.u_regs\.u_revision\.g_bit\\?\[(\d)\\?\]\.u_(hi|lo)$', name)
        if match:
            pairs[int(match.group(1))][match.group(2)] = (name, master, x, y)
    problems = []
    widest = 0.0
    for bit in range(8):
        pair = pairs.get(bit, {})
        if set(pair) != {'hi', 'lo'}:
            problems.append(f'bit {bit} lacks a tie cell')
            continue
        (_, _, hx, hy), (_, _, lx, ly) = pair['hi'], pair['lo']
        widest = max(widest, abs(hx - lx) + abs(hy - ly))
        joined = [kind for kind, (name, master, *_) in pair.items()
                  if len(design['nets'].get(pins_of.get((name, 'H' if kind == 'hi' else 'L')), [])) > 1]
        if len(joined) != 1:
            problems.append(f'bit {bit} is joined to {len(joined)} tie cells')
    report.item('revision ties', not problems and widest <= float(settings['revision_pair_span']),
                f'{len(pairs)} bits, tie pairs at most {widest:.2f} um apart (at most {settings["revision_pair_span"]} um)'
                + (f', {problems[0]}' if problems else ''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('placed_def')
    parser.add_argument('scan_chains')
    parser.add_argument('--floorplan', help='the floorplan DEF (default: floorplan.def beside the placed DEF)')
    parser.add_argument('--settings', default='flow/settings')
    parser.add_argument('--reset-flops', help='flops known after a reset, on which every chain must end')
    parser.add_argument('--fanout-reference', metavar='DEF',
                        help='a layout whose scan enable nets may keep their loads above the fanout limit')
    parser.add_argument('--spares-used', metavar='FILE',
                        help='spare cells that a metal-only ECO took, one a line: their ties and chains are not judged')
    parser.add_argument('--set', action='append', default=[], metavar='NAME=VALUE',
                        help='replace a setting, to see the check fail on a wrong target')
    args = parser.parse_args()
    if args.floorplan is None:
        args.floorplan = os.path.join(os.path.dirname(args.placed_def), 'floorplan.def')

    settings = read_settings([os.path.join(args.settings, f'{name}.tcl') for name in SETTINGS], args.set)
    kit = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    sizes, outputs = read_lef_cells([os.path.join(kit, name) for name in CELL_LEFS])
    design = read_def(args.placed_def)
    report = Report()
    x0, y0, x1, y1 = design['die']
    width, height = x1 - x0, y1 - y0
    components = design['components']

    # starting utilization: synthesized cells, taps and macros over the core
    start = read_def(args.floorplan)
    cell_area = macro_area = 0.0
    for master, *_ in start['components'].values():
        area = sizes[master][0] * sizes[master][1]
        if master.startswith('fakeram'):
            macro_area += area
        else:
            cell_area += area
    start_width = start['die'][2] - start['die'][0]
    start_height = start['die'][3] - start['die'][1]
    target = float(settings['core_utilization'])
    utilization = (cell_area + macro_area) / (start_width * start_height)
    report.item('utilization', abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f'cells and taps {cell_area:.0f} um2 and macros {macro_area:.0f} um2 over '
                f'{start_width:.3f} x {start_height:.3f} um is {100 * utilization:.1f}%, '
                f'target {100 * target:.0f}% +-{100 * UTILIZATION_TOLERANCE:.1f}')
    shape = width / height
    aspect = 1 / float(settings['aspect_ratio'])
    report.item('shape', abs(shape - aspect) < 0.05 * aspect, f'width over height {shape:.3f}, target {aspect:.1f}')

    # macros against the plan
    placed_macros = {unescape(name).split('.')[0]: (master, x, y, orient)
                     for name, (master, x, y, orient) in components.items() if master.startswith('fakeram')}
    macro_sizes = {name: sizes[master] for name, (master, *_) in placed_macros.items()}
    macros, plan_x, plan_y = plan_transform(settings, macro_sizes, width, height)
    macro_boxes = []
    for name, x, y, orientation, macro_width, macro_height in macros:
        if name not in placed_macros:
            report.item(f'macro {name}', False, 'not in the layout')
            continue
        _, placed_x, placed_y, orient = placed_macros[name]
        expected = (plan_x(x), plan_y(y, macro_height))
        where = abs(placed_x - expected[0]) < 0.01 and abs(placed_y - expected[1]) < 0.01
        report.item(f'macro {name}', where and orient == ORIENTATIONS[orientation],
                    f'at {placed_x:.3f} {placed_y:.3f} {orient}, '
                    f'plan {expected[0]:.3f} {expected[1]:.3f} {ORIENTATIONS[orientation]}')
        macro_boxes.append((placed_x, placed_y, placed_x + macro_width, placed_y + macro_height))

    # keep-outs: halos, and no row too short for a tap
    halo = float(settings['macro_halo'])
    intruders = []
    for name, (master, x, y, _) in components.items():
        if master.startswith('fakeram') or x is None:
            continue
        cell_width, cell_height = sizes[master]
        for left, bottom, right, top in macro_boxes:
            if x < right + halo - 1e-6 and x + cell_width > left - halo + 1e-6 \
                    and y < top + halo - 1e-6 and y + cell_height > bottom - halo + 1e-6:
                intruders.append(unescape(name))
    report.item('macro halos', not intruders,
                f'{len(intruders)} cells within {halo} um of a macro' + (f', such as {intruders[0]}' if intruders else ''))
    row_min = float(settings['row_min_width'])
    short_rows = [row for row in design['rows'] if row[2] < row_min - 1e-6]
    report.item('slivers', not short_rows,
                f'{len(short_rows)} of {len(design["rows"])} rows shorter than {row_min} um')

    # pins on their edges
    pin_plan = settings['pin_plan'].split()
    misplaced = []
    checked = 0
    for index in range(0, len(pin_plan), 4):
        pattern, edge, start, end = pin_plan[index:index + 4]
        if edge in ('left', 'right'):
            low, high = plan_y(float(start), 0), plan_y(float(end), 0)
        else:
            low, high = plan_x(float(start)), plan_x(float(end))
        expression = re.compile('^' + re.escape(pattern).replace(r'\*', '.*') + r'(\[\d+\])?$')
        for name, (layer, x, y) in design['pins'].items():
            if not expression.match(name):
                continue
            checked += 1
            on_edge = {'left': abs(x - x0) < 0.5, 'right': abs(x - x1) < 0.5,
                       'bottom': abs(y - y0) < 0.5, 'top': abs(y - y1) < 0.5}[edge]
            along = y if edge in ('left', 'right') else x
            layer_ok = layer == settings['pin_hor_layer' if edge in ('left', 'right') else 'pin_ver_layer']
            if not (on_edge and low - 0.5 <= along <= high + 0.5 and layer_ok):
                misplaced.append(f'{name} ({layer} {x:.2f} {y:.2f})')
    signal_pins = len(design['pins'])
    report.item('pin sides', not misplaced and checked == signal_pins,
                f'{checked} of {signal_pins} pins checked, {len(misplaced)} off their edge, span or layer'
                + (f', such as {misplaced[0]}' if misplaced else ''))

    # routing layers
    layers = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
    above = sorted(layer for layer in design['tracks'] if layer not in layers)
    report.item('routing layers',
                settings['min_routing_layer'] == 'M2' and settings['max_routing_layer'] == TOP_LAYER and not above,
                f'signals on {settings["min_routing_layer"]} to {settings["max_routing_layer"]}, '
                f'tracks above {TOP_LAYER}: {", ".join(above) if above else "none"}')

    # scan chains
    pins_of = {}
    for net, connections in design['nets'].items():
        for component, pin in connections:
            pins_of[(component, pin)] = net
    port_net = {name: net for net, connections in design['nets'].items()
                for component, name in connections if component == 'PIN'}
    driver = {}
    for net, connections in design['nets'].items():
        for component, pin in connections:
            if component == 'PIN':
                driver.setdefault(net, ('PIN', pin))
            elif pin in outputs.get(components[component][0], ()):
                driver[net] = (component, pin)

    def trace(net, stop):
        # back through buffers, inverters and clock gates to a port or register
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            component, pin = source
            if component == 'PIN' or stop(components[component][0]):
                return source
            master = components[component][0]
            input_pin = 'CLK' if master.startswith('ICG') else 'A'
            if not re.match(r'(BUF|INV|CKINV|HB|ICG)', master) or (component, input_pin) not in pins_of:
                return source
            net = pins_of[(component, input_pin)]
        return None

    def is_flop(master):
        return master.startswith('SDFH')

    reset_flops = None
    if args.reset_flops:
        with open(args.reset_flops) as source:
            reset_flops = set(source.read().split())
    chains = defaultdict(list)
    with open(args.scan_chains) as source:
        for line in source:
            index, clock, name = line.split()
            chains[int(index)].append((clock, name))
    spare_prefix = settings['spare_prefix']
    taken = []
    if args.spares_used:
        with open(args.spares_used) as source:
            taken = source.read().split()
    flops = {name for name, (master, *_) in components.items()
             if is_flop(master) and (not name.startswith(spare_prefix) or name in taken)}
    listed = [name for chain in chains.values() for _, name in chain]
    report.item('scan coverage', sorted(listed) == sorted(flops),
                f'{len(set(listed))} of {len(flops)} scan flops in chains, {len(listed) - len(set(listed))} twice')

    clock_count = dict(zip(settings['scan_chains'].split()[::2], map(int, settings['scan_chains'].split()[1::2])))
    expected_clocks = [clock for clock, count in clock_count.items() for _ in range(count)]
    asynchronous = settings['asynchronous_inputs'].split()
    for index, clock in enumerate(expected_clocks):
        chain = chains.get(index, [])
        problems = []
        for chain_clock, name in chain:
            root = trace(pins_of.get((name, 'CLK')), lambda master: False)
            if chain_clock != clock or root != ('PIN', clock):
                problems.append(f'{unescape(name)} on {root[1] if root else "no clock"}')
                break
        previous = ('PIN', f'scan_in[{index}]')
        for _, name in chain:
            if trace(pins_of.get((name, 'SI')), is_flop) != previous:
                problems.append(f'{unescape(name)} SI not fed by the previous stage')
                break
            previous = (name, 'QN')
        out_source = trace(port_net.get(f'scan_out[{index}]'), is_flop)
        if chain and out_source != (chain[-1][1], 'QN'):
            problems.append('scan_out is not driven by the last stage')
        if chain:
            last = chain[-1][1]
            source = trace(pins_of.get((last, 'D')), is_flop)
            first_stage = source is not None and (
                (source[0] == 'PIN' and source[1] in asynchronous)
                or (source[0] != 'PIN' and is_flop(components[source[0]][0])
                    and trace(pins_of.get((source[0], 'CLK')), lambda master: False)
                    != trace(pins_of.get((last, 'CLK')), lambda master: False)))
            if first_stage:
                problems.append(f'ends on the synchronizer first stage {unescape(last)}')
            if reset_flops is not None and unescape(last) not in reset_flops:
                problems.append(f'ends on {unescape(last)}, which is unknown after a reset')
        report.item(f'scan chain {index}', chain and not problems,
                    f'{len(chain)} flops on {clock}' + (f', {problems[0]}' if problems else ''))
    # a metal-only ECO's flops join the chains of their clock nets, so the
    # balance is that of the base's flops, and the ECO's are counted apart
    for clock in clock_count:
        indexes = [index for index, chain_clock in enumerate(expected_clocks) if chain_clock == clock]
        lengths = [len([name for _, name in chains[index] if name not in taken]) for index in indexes]
        added = {index: len([name for _, name in chains[index] if name in taken]) for index in indexes}
        added = {index: count for index, count in added.items() if count}
        report.item(f'scan balance {clock}', max(lengths) - min(lengths) <= 2,
                    f'chains of {min(lengths)} to {max(lengths)} flops'
                    + (', and the ECO adds ' + ', '.join(f'{count} to chain {index}' for index, count in added.items())
                       if added else ''))
    extra = sorted(set(chains) - set(range(len(expected_clocks))))
    report.item('scan chain count', not extra, f'{len(expected_clocks)} chains expected, extra: {extra or "none"}')

    # scan enable tree, where a net of the reference layout may keep the
    # loads that it has there
    fanout_limit = int(settings['max_fanout'])
    reference = read_net_loads(args.fanout_reference) if args.fanout_reference else {}
    tree = [port_net.get('scan_en')]
    widest = 0
    over = []
    while tree:
        net = tree.pop()
        fanout = 0
        for component, pin in design['nets'].get(net, []):
            if component == 'PIN' or pin in outputs.get(components[component][0], ()):
                continue
            fanout += 1
            master = components[component][0]
            if re.match(r'(BUF|INV|HB)', master):
                tree.extend(pins_of[(component, out)] for out in outputs[master] if (component, out) in pins_of)
        widest = max(widest, fanout)
        if fanout > max(fanout_limit, reference.get(net, 0)):
            over.append(f'{unescape(net)} drives {fanout}')
    if args.fanout_reference:
        report.item('scan enable tree', not over,
                    f'widest net of the scan_en tree drives {widest} pins (at most {fanout_limit}, or a net\'s '
                    f'loads in {args.fanout_reference})' + (f', over: {", ".join(over[:3])}' if over else ''))
    else:
        report.item('scan enable tree', widest <= fanout_limit,
                    f'widest net of the scan_en tree drives {widest} pins (at most {fanout_limit})')

    check_spares(settings, design, sizes, outputs, listed, flops, report, taken)

    print(f'check_floorplan: {"FAIL" if report.failures else "PASS"}, {report.failures} failed')
    return 1 if report.failures else 0


if __name__ == '__main__':
    sys.exit(main())
