#!/usr/bin/env python3
"""Map a metal-only ECO's gate-level patch onto the base's free spare cells.

Reads the routed base (a dump of flow/eco/dump.tcl), the spare groups, the
scan chains, the patch module's netlist and the ECO's binding of the patch
ports to the base, and writes the edits that flow/eco/metal_edit.tcl makes,
the ECO's scan chains and a report.
"""
import argparse
import math
import re
import sys
from collections import defaultdict

# spare masters that can take a patch cell's function, with the pins of the
# patch cell in the spare's terms and the spare's other inputs tied high
SUBSTITUTES = {
    'NAND2x1_ASAP7_75t_R': [('NAND2x1_ASAP7_75t_R', {'A': 'A', 'B': 'B'}, []),
                            ('AOI21x1_ASAP7_75t_R', {'A': 'A1', 'B': 'A2'}, []),
                            ('AOI22x1_ASAP7_75t_R', {'A': 'A1', 'B': 'A2'}, [])],
    'NOR2x1_ASAP7_75t_R': [('NOR2x1_ASAP7_75t_R', {'A': 'A', 'B': 'B'}, []),
                           ('OAI21x1_ASAP7_75t_R', {'A': 'A1', 'B': 'A2'}, ['B'])],
    'INVx1_ASAP7_75t_R': [('INVx1_ASAP7_75t_R', {'A': 'A'}, []), ('INVx2_ASAP7_75t_R', {'A': 'A'}, [])],
    'INVx2_ASAP7_75t_R': [('INVx2_ASAP7_75t_R', {'A': 'A'}, []), ('INVx1_ASAP7_75t_R', {'A': 'A'}, [])],
    'BUFx2_ASAP7_75t_R': [('BUFx2_ASAP7_75t_R', {'A': 'A'}, []), ('BUFx4_ASAP7_75t_R', {'A': 'A'}, [])],
    'BUFx4_ASAP7_75t_R': [('BUFx4_ASAP7_75t_R', {'A': 'A'}, []), ('BUFx2_ASAP7_75t_R', {'A': 'A'}, [])],
    'AOI21x1_ASAP7_75t_R': [('AOI21x1_ASAP7_75t_R', {'A1': 'A1', 'A2': 'A2', 'B': 'B'}, [])],
    'OAI21x1_ASAP7_75t_R': [('OAI21x1_ASAP7_75t_R', {'A1': 'A1', 'A2': 'A2', 'B': 'B'}, [])],
    'AOI22x1_ASAP7_75t_R': [('AOI22x1_ASAP7_75t_R', {'A1': 'A1', 'A2': 'A2', 'B1': 'B1', 'B2': 'B2'}, [])],
    'XOR2x1_ASAP7_75t_R': [('XOR2x1_ASAP7_75t_R', {'A': 'A', 'B': 'B'}, [])],
}
# a substitute costs this much more than the same master, um
SUBSTITUTE_COST = 3.0
FLOP_MASTER = 'SDFHx1_ASAP7_75t_R'
OUTPUT_PINS = {'Y', 'QN', 'H', 'L'}


def read_dump(path):
    cells, pins, ports = {}, {}, {}
    net_pins = defaultdict(list)
    units = 1000.0
    current = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == 'I':
                current = fields[1]
                cells[current] = {'master': fields[2], 'x': int(fields[3]), 'y': int(fields[4]),
                                  'status': fields[5], 'dont_touch': fields[6] == '1'}
            elif fields[0] == 'P':
                pins[(current, fields[1])] = fields[3]
                net_pins[fields[3]].append((current, fields[1], fields[2]))
            elif fields[0] == 'B':
                ports[fields[1]] = (fields[2], fields[3])
                if fields[3] != '-':
                    net_pins[fields[3]].append(('PIN', fields[1], fields[2]))
            elif fields[0] == 'U':
                units = float(fields[1])
    for cell in cells.values():
        cell['x'] /= units
        cell['y'] /= units
    return cells, pins, ports, net_pins


def read_patch(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{index}]'] = direction
            else:
                ports[name] = direction
    cells = []
    for master, name, body in re.findall(r'^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);', text, re.M | re.S):
        connections = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        cells.append({'name': name, 'master': master, 'pins': connections})
    if re.search(r'^\s*assign\b', text, re.M):
        sys.exit('metal_patch: the patch netlist holds an assign, which no spare can carry')
    return ports, cells


def read_spares(path):
    spares = {}
    group = None
    with open(path) as source:
        for line in source:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if not line.startswith(' '):
                group = fields[0]
            else:
                spares[fields[0]] = {'group': group, 'master': fields[1], 'x': float(fields[2]), 'y': float(fields[3])}
    return spares


# The base's wires: the nets with wires above the top layer of the touched
# nets, each net's horizontal M2 segments, and every M3 shape and V2 cut,
# from which a tap onto a kept wire is chosen.
def read_wires(path, max_layer):
    via_m3 = {'VIA23': (9, 14), 'VIA34': (9, 17)}
    via_m4 = {'VIA34': (20, 12), 'VIA45': (20, 12)}
    top = int(max_layer.lstrip('M'))
    upper, m2, m3, cuts, own_cuts = set(), defaultdict(list), [], [], defaultdict(list)
    m3_runs, m4, cuts3 = defaultdict(list), [], []
    section = None
    net = None
    point = re.compile(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)')
    with open(path) as source:
        for line in source:
            if section is None:
                for name in ('VIAS', 'SPECIALNETS', 'NETS'):
                    if line.startswith(name + ' '):
                        section = name
                continue
            if line.startswith('END '):
                if section == 'NETS':
                    break
                section = None
                continue
            if section == 'VIAS':
                via = re.match(r'\s*- (\S+)', line)
                rect = re.search(r'RECT M3 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
                if via and rect:
                    x1, y1, x2, y2 = map(int, rect.groups())
                    via_m3[via.group(1)] = (max(-x1, x2), max(-y1, y2))
                rect4 = re.search(r'RECT M4 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
                if via and rect4:
                    x1, y1, x2, y2 = map(int, rect4.groups())
                    via_m4[via.group(1)] = (max(-x1, x2), max(-y1, y2))
                continue
            stripped = line.strip()
            if stripped.startswith('- '):
                net = stripped.split()[1]
                continue
            if section == 'SPECIALNETS':
                match = re.match(r'(?:\+ ROUTED|NEW) (M\d) (\d+)(.*)', stripped)
                width = int(match.group(2)) if match else 0
            else:
                match = re.match(r'(?:\+ ROUTED|NEW) (M\d)()\s+(.*)', stripped)
                width = 18
            if not match:
                continue
            layer, _, rest = match.groups()
            if section == 'NETS' and int(layer[1:]) > top:
                upper.add(net.replace('\\', ''))
            points = point.findall(rest)
            tail = rest.rstrip(' ;').split(')')[-1].strip()
            if len(points) == 1 and tail and not tail.startswith('RECT'):
                x, y = int(points[0][0]), int(points[0][1])
                if tail in via_m3 or tail.startswith('VIA23') or tail.startswith('VIA34'):
                    hx, hy = via_m3.get(tail, (45, 17))
                    m3.append((net, x - hx, y - hy, x + hx, y + hy))
                    if tail.startswith('VIA23'):
                        cuts.append((net, x - hx, y - 9, x + hx, y + 9))
                if tail.startswith('VIA34') or tail.startswith('VIA45'):
                    hx, hy = via_m4.get(tail, (52, 12))
                    m4.append((net, x - hx, y - hy, x + hx, y + hy))
                    if tail.startswith('VIA34'):
                        cuts3.append((net, x - hx, y - 12, x + hx, y + 12))
                if section == 'NETS' and (tail.startswith('VIA12') or tail.startswith('VIA23') or tail.startswith('via1')):
                    own_cuts[net].append((x, y))
                continue
            if len(points) < 2:
                continue
            (ax, ay), (bx, by) = points[0], points[1]
            ax, ay = int(ax), int(ay)
            bx = ax if bx == '*' else int(bx)
            by = ay if by == '*' else int(by)
            half = width // 2
            if section == 'NETS' and layer == 'M2' and ay == by:
                m2[net].append((min(ax, bx), max(ax, bx), ay))
            elif layer == 'M3':
                m3.append((net, min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
                if section == 'NETS' and ax == bx:
                    m3_runs[net].append((min(ay, by), max(ay, by), ax))
            elif layer == 'M4':
                half = 12 if section == 'NETS' else half
                m4.append((net, min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
    if section != 'NETS':
        sys.exit(f'metal_patch: {path} has no NETS section')
    return upper, m2, m3, cuts, own_cuts, m3_runs, m4, cuts3


def expand(lines):
    # a line that ends in a range FIRST..LAST stands for one line an index,
    # with {i} replaced by the index
    for fields in lines:
        match = re.fullmatch(r'(\d+)\.\.(\d+)', fields[-1])
        if match:
            for index in range(int(match.group(1)), int(match.group(2)) + 1):
                yield [field.replace('{i}', str(index)) for field in fields[:-1]]
        else:
            yield fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('layout', help='dump of the routed base')
    parser.add_argument('spares', help='the spare groups of the floorplan')
    parser.add_argument('chains', help='the base scan chains')
    parser.add_argument('patch', help='the patch module, synthesized onto spare masters')
    parser.add_argument('binding', help='patch ports against the base')
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--base-def', required=True, help='the routed base, for the layers of each net')
    parser.add_argument('--max-layer', required=True, help='the top layer of the touched nets')
    parser.add_argument('--max-fanout', type=int, default=32, help='the placement stage\'s fanout limit')
    parser.add_argument('--lef', action='append', default=[], help='cell LEFs, for the cells\' sizes')
    parser.add_argument('--port-weight', type=float, default=16.0,
                        help='weight of the nets in the fan-in of an output port that the patch drives')
    parser.add_argument('--buffer-span', type=float, default=40.0,
                        help='a patch net over this span (um, x plus y) gets a spare buffer')
    parser.add_argument('--buffer-reach', type=float, default=20.0,
                        help='how far from the driver that buffer may lie (um)')
    parser.add_argument('--span-penalty', type=float, default=4.0,
                        help='extra annealing cost for each um by which a net spans more than --buffer-span')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--chains-out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells, pins, ports, net_pins = read_dump(args.layout)
    sizes = {}
    for path in args.lef:
        for name, width, height in re.findall(r'^MACRO (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)', open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    upper, base_m2, base_m3, base_cuts, own_cuts, base_m3_runs, base_m4, base_cuts3 = read_wires(args.base_def, args.max_layer)
    units = 1000.0
    spares = read_spares(args.spares)

    def binned(entries):
        bins = defaultdict(list)
        for entry in entries:
            for column in range(entry[1] // 500, entry[3] // 500 + 1):
                bins[column].append(entry)
        return bins

    m3_bins, cut_bins = binned(base_m3), binned(base_cuts)
    m4_bins, cut3_bins = binned(base_m4), binned(base_cuts3)

    def clear(bins, x1, y1, x2, y2):
        for column in range(x1 // 500 - 1, x2 // 500 + 2):
            for _, a1, b1, a2, b2 in bins[column]:
                if a1 < x2 and a2 > x1 and b1 < y2 and b2 > y1:
                    return False
        return True

    # a tap on M2 is a VIA23 under a pin on M3; on M3, a VIA34 under a pin on M4
    def tap_free(net, layer, x, y):
        if layer == 'M2':
            return clear(m3_bins, x - 9 - 36, y - 14 - 72, x + 9 + 36, y + 14 + 72) \
                and clear(cut_bins, x - 9 - 54, y - 9 - 54, x + 9 + 54, y + 9 + 54) \
                and all(abs(cx - x) >= 72 or abs(cy - y) >= 72 for cx, cy in own_cuts[net])
        return clear(m4_bins, x - 20 - 72, y - 12 - 36, x + 20 + 72, y + 12 + 36) \
            and clear(cut3_bins, x - 9 - 54, y - 12 - 54, x + 9 + 54, y + 12 + 54)

    def best_tap(net, centre):
        candidates = []
        for x1, x2, y in base_m2.get(net, []):
            first = 9 + 36 * math.ceil((x1 + 40 - 9) / 36)
            for x in range(first, x2 - 40 + 1, 36):
                candidates.append((math.hypot(x - centre[0], y - centre[1]), 'M2', x, y))
        for y1, y2, x in base_m3_runs.get(net, []):
            first = 12 + 48 * math.ceil((y1 + 40 - 12) / 48)
            for y in range(first, y2 - 40 + 1, 48):
                candidates.append((math.hypot(x - centre[0], y - centre[1]), 'M3', x, y))
        for cost, layer, x, y in sorted(candidates):
            if tap_free(net, layer, x, y):
                return cost, (layer, x, y)
        return None

    patch_ports, patch_cells = read_patch(args.patch)
    with open(args.binding) as source:
        binding = list(expand(line.split() for line in source if line.strip() and not line.startswith('#')))

    plain_names = {name.replace('\\', ''): name for name in cells}

    def find_pin(pattern):
        instance, pin = pattern.rsplit('/', 1)
        expression = re.compile('.*'.join(re.escape(part) for part in instance.split('*')))
        found = [name for plain, name in plain_names.items() if expression.fullmatch(plain)]
        if len(found) != 1:
            sys.exit(f'metal_patch: {pattern} matches {len(found)} cells')
        return found[0], pin

    def port_driver_input(port):
        # the input pin of the cell that drives an output port
        net = ports[port][1]
        for cell, pin, direction in net_pins[net]:
            if cell != 'PIN' and direction == 'OUTPUT':
                inputs = [p for (c, p), n in pins.items() if c == cell and p not in OUTPUT_PINS]
                if len(inputs) != 1:
                    sys.exit(f'metal_patch: port {port} is driven by {cell}, which is no buffer')
                return cell, inputs[0]
        sys.exit(f'metal_patch: no cell drives port {port}')

    def gate_ahead(port):
        buffer_cell, buffer_input = port_driver_input(port)
        net = pins[(buffer_cell, buffer_input)]
        source = driver_of(net)
        if source is None:
            sys.exit(f'metal_patch: no gate ahead of the buffer of port {port}')
        return source[0], net

    def driver_of(net):
        for cell, pin, direction in net_pins[net]:
            if direction == 'OUTPUT' and cell != 'PIN':
                return cell, pin
        return None

    def place_of(cell):
        return cells[cell]['x'], cells[cell]['y']

    # the ports of the patch against the base: input nets, sinks that the
    # outputs take over, and the new flops
    port_bound = {}      # patch port -> 'port' where it meets an output port
    driven = {}          # patch output -> base net that it drives in place of a retired gate
    retired = []         # (cell, output pin, net) left open
    anchors_extra = {}
    inputs = {}          # patch port -> base net
    tree_inputs = {}     # patch port -> candidate nets of a buffer tree
    takeovers = {}       # patch port -> [(cell, pin)]
    flops = []
    revision = None
    for fields in binding:
        kind = fields[0]
        if kind == 'in':
            port, how, what = fields[1:4]
            if how == 'port':
                inputs[port] = pins[port_driver_input(what)]
                port_bound[port] = 'port'
            elif how == 'gatepin':
                port_name, pin = what.split('/')
                gate, _ = gate_ahead(port_name)
                inputs[port] = pins[(gate, pin)]
                port_bound[port] = 'port'
                # the branch joins the net's wire beside the gate
                anchors_extra[port] = [place_of(gate)]
            elif how in ('pin', 'tree'):
                root = pins[find_pin(what)]
                nets, frontier = [root], [(root, 0)]
                while frontier:
                    net, inversions = frontier.pop()
                    for cell, pin, direction in net_pins[net]:
                        if cell == 'PIN' or direction == 'OUTPUT':
                            continue
                        master = cells[cell]['master']
                        if re.match(r'(BUF|INV)', master):
                            out = pins.get((cell, 'Y'))
                            if out:
                                parity = inversions + (1 if master.startswith('INV') else 0)
                                if parity % 2 == 0:
                                    nets.append(out)
                                frontier.append((out, parity))
                tree_inputs[port] = nets
            else:
                sys.exit(f'metal_patch: unknown binding {" ".join(fields)}')
        elif kind == 'out':
            port, how, what = fields[1:4]
            if how == 'drivegate':
                gate, net = gate_ahead(what)
                driven[port] = net
                retired.append((gate, 'Y', net))
                port_bound[port] = 'port'
                anchors_extra[port] = [place_of(gate), place_of(port_driver_input(what)[0])]
                continue
            target = find_pin(what) if how == 'pin' else port_driver_input(what)
            takeovers.setdefault(port, []).append(target)
            if how == 'port':
                port_bound[port] = 'port'
        elif kind == 'flop':
            # flop NAME D-PORT QN-PORT like CELL
            name, d_port, qn_port, _, like = fields[1:6]
            flops.append({'name': name, 'd': d_port, 'qn': qn_port, 'like': find_pin(like + '/CLK')[0]})
        elif kind == 'revision':
            revision = (fields[1], int(fields[2], 0))
        else:
            sys.exit(f'metal_patch: unknown binding {" ".join(fields)}')

    for port, direction in patch_ports.items():
        bound = port in inputs or port in tree_inputs or port in takeovers or port in driven \
            or any(port in (flop['d'], flop['qn']) for flop in flops)
        if not bound:
            sys.exit(f'metal_patch: patch port {port} ({direction}) is not bound')

    # anchors: where each patch net meets the base
    def net_anchor_points(net):
        points = []
        for cell, pin, direction in net_pins.get(net, []):
            if cell != 'PIN':
                points.append(place_of(cell))
        return points

    anchors = defaultdict(list)
    for port, net in inputs.items():
        if port in anchors_extra:
            continue
        source = driver_of(net)
        anchors[port].append(place_of(source[0]) if source else net_anchor_points(net)[0])
    for port, targets in takeovers.items():
        for cell, _ in targets:
            anchors[port].append(place_of(cell))
    for port, points in anchors_extra.items():
        anchors[port].extend(points)
    for flop in flops:
        anchors[flop['qn']].append(place_of(flop['like']))
        anchors[flop['d']].append(place_of(flop['like']))
    for port, nets in tree_inputs.items():
        source = driver_of(nets[0])
        anchors[port].append(place_of(source[0]) if source else place_of(flops[0]['like']))

    # places of the patch cells: each at the mean of its nets' other ends
    cell_nets = {cell['name']: list(cell['pins'].values()) for cell in patch_cells}
    users = defaultdict(list)
    for cell in patch_cells:
        for net in cell['pins'].values():
            users[net].append(cell['name'])
    all_anchor = [point for points in anchors.values() for point in points]
    centre = (sum(x for x, _ in all_anchor) / len(all_anchor), sum(y for _, y in all_anchor) / len(all_anchor))
    position = {cell['name']: centre for cell in patch_cells}
    for _ in range(50):
        for cell in patch_cells:
            points = []
            for net in cell_nets[cell['name']]:
                points.extend(anchors.get(net, []))
                points.extend(position[other] for other in users[net] if other != cell['name'])
            if points:
                position[cell['name']] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # the nearest free spare of a master that takes each cell's function,
    # the cells with most base connections first
    used = set()
    mapping = {}

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    def take(cell_name, masters, target):
        best = None
        for spare, entry in spares.items():
            if spare in used:
                continue
            for rank, (master, pin_map, tied_high) in enumerate(masters):
                if entry['master'] != master:
                    continue
                cost = distance((entry['x'], entry['y']), target) + (SUBSTITUTE_COST if rank else 0.0)
                if best is None or cost < best[0]:
                    best = (cost, spare, master, pin_map, tied_high)
        if best is None:
            sys.exit(f'metal_patch: no free spare for {cell_name}')
        used.add(best[1])
        return best

    order = sorted(patch_cells, key=lambda cell: -sum(len(anchors.get(net, [])) for net in cell['pins'].values()))
    for cell in order:
        if cell['master'] not in SUBSTITUTES:
            sys.exit(f'metal_patch: no spare takes {cell["master"]} ({cell["name"]})')
        mapping[cell['name']] = take(cell['name'], SUBSTITUTES[cell['master']], position[cell['name']])
    for flop in flops:
        points = [place_of(flop['like'])]
        for net in (flop['d'], flop['qn']):
            points.extend(position[other] for other in users[net])
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        mapping[flop['name']] = take(flop['name'], [(FLOP_MASTER, {}, [])], target)

    # The greedy choice leaves connected cells in groups far apart, so the
    # assignment is improved by annealing: a cell moves to another free
    # spare of a master that takes it, or trades spares with a like cell,
    # and the cost is the span of every patch net (x plus y), with the nets
    # in the fan-in of a port that the patch takes over weighted up.
    def anneal(seed):
        import random
        generator = random.Random(seed)
        names = list(mapping)
        kinds = {}
        for cell in patch_cells:
            kinds[cell['name']] = {master for master, _, _ in SUBSTITUTES[cell['master']]}
        for flop in flops:
            kinds[flop['name']] = {FLOP_MASTER}
        nets = defaultdict(list)
        fixed = defaultdict(list)
        for cell in patch_cells:
            for net in cell['pins'].values():
                nets[net].append(cell['name'])
        for flop in flops:
            for net in (flop['d'], flop['qn']):
                nets[net].append(flop['name'])
        for net in nets:
            fixed[net] = list(anchors.get(net, []))
        critical = set()
        frontier = [port for port, how in port_bound.items() if how == 'port']
        while frontier:
            net = frontier.pop()
            if net in critical:
                continue
            critical.add(net)
            for cell in patch_cells:
                if cell['pins'].get('Y') == net:
                    frontier.extend(value for pin, value in cell['pins'].items() if pin != 'Y')
            for flop in flops:
                if flop['qn'] == net:
                    critical.add(flop['qn'])
        # the port's own nets, at the ends of the cone, count most
        weight = {net: (args.port_weight * 3 if net in critical and fixed[net] else args.port_weight if net in critical else 1.0) for net in nets}
        cell_nets = defaultdict(list)
        for net, members in nets.items():
            for name in set(members):
                cell_nets[name].append(net)

        def where(name):
            entry = spares[mapping[name][1]]
            return entry['x'], entry['y']

        def cost(net):
            points = [where(name) for name in nets[net]] + fixed[net]
            if len(points) < 2:
                return 0.0
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            span = max(xs) - min(xs) + max(ys) - min(ys)
            # a net over the buffer span needs one of the few spare buffers,
            # or else drives its wire from a small gate
            return weight[net] * span + args.span_penalty * max(0.0, span - args.buffer_span)

        free = defaultdict(list)
        for spare, entry in spares.items():
            if spare not in used:
                free[entry['master']].append(spare)
        total = sum(cost(net) for net in nets)
        temperature = 20.0
        for step in range(200000):
            name = generator.choice(names)
            old = mapping[name]
            master = generator.choice(sorted(kinds[name]))
            other = None
            if generator.random() < 0.5 and free[master]:
                spare = generator.choice(free[master])
            else:
                partners = [n for n in names if n != name and spares[mapping[n][1]]['master'] in kinds[name]
                            and spares[old[1]]['master'] in kinds[n]]
                if not partners:
                    continue
                other = generator.choice(partners)
                spare = mapping[other][1]
            # sorted, so that the sums and with them the run do not hang on
            # the order of a set of names, which changes with each process
            touched_nets = sorted(set(cell_nets[name]) | (set(cell_nets[other]) if other else set()))
            before = sum(cost(net) for net in touched_nets)
            previous_other = mapping[other] if other else None

            def entry_for(cell_name, spare_name):
                spare_master = spares[spare_name]['master']
                if cell_name in (flop['name'] for flop in flops):
                    return (0.0, spare_name, spare_master, {}, [])
                cell = next(c for c in patch_cells if c['name'] == cell_name)
                for candidate, pin_map, tied in SUBSTITUTES[cell['master']]:
                    if candidate == spare_master:
                        return (0.0, spare_name, candidate, pin_map, tied)
                return None
            new_entry = entry_for(name, spare)
            if new_entry is None:
                continue
            mapping[name] = new_entry
            if other:
                swapped = entry_for(other, old[1])
                if swapped is None:
                    mapping[name] = old
                    continue
                mapping[other] = swapped
            after = sum(cost(net) for net in touched_nets)
            delta = after - before
            if delta <= 0 or generator.random() < math.exp(-delta / temperature):
                total += delta
                if not other:
                    free[spares[old[1]]['master']].append(old[1])
                    free[master].remove(spare)
                    used.discard(old[1])
                    used.add(spare)
            else:
                mapping[name] = old
                if other:
                    mapping[other] = previous_other
            temperature = max(0.05, temperature * 0.99997)
        critical_nets.update(critical)
        return total

    critical_nets = set()
    annealed = anneal(1)

    # A patch net that spans more than the limit gets a spare buffer beside
    # its driver, which then drives the long wire.
    def spot(name):
        return (spares[mapping[name][1]]['x'], spares[mapping[name][1]]['y'])

    buffers = 0
    unbuffered = []
    drivers = {}
    for cell in patch_cells:
        drivers[cell['pins']['Y']] = cell['name']
    for flop in flops:
        drivers[flop['qn']] = flop['name']
    ordered = sorted(drivers.items(), key=lambda item: item[0] not in critical_nets)
    for net, driver in ordered:
        points = [spot(driver)] + [spot(name) for name in users[net] if name != driver]
        points += [place_of(cell) for cell, _ in takeovers.get(net, [])]
        points += [spot(flop['name']) for flop in flops if flop['d'] == net]
        span = max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)
        if span <= args.buffer_span or len(points) < 2:
            continue
        name = f'buffer_{buffers}'
        choice = take(name, SUBSTITUTES['BUFx4_ASAP7_75t_R'], spot(driver))
        if choice[0] > args.buffer_reach:
            used.discard(choice[1])
            unbuffered.append(f'{net} ({span:.0f} um)')
            continue
        driver_net = net + '_driver'
        if driver in (flop['name'] for flop in flops):
            for flop in flops:
                if flop['name'] == driver:
                    flop['qn'] = driver_net
        else:
            next(cell for cell in patch_cells if cell['name'] == driver)['pins']['Y'] = driver_net
        patch_cells.append({'name': name, 'master': 'BUFx4_ASAP7_75t_R', 'pins': {'A': driver_net, 'Y': net}})
        users[driver_net] = [name]
        mapping[name] = choice
        position[name] = spot(driver)
        buffers += 1

    # each patch net's base net: a bound input, else a new net
    def base_net(net):
        if net in inputs:
            return inputs[net]
        if net in driven:
            return driven[net]
        return args.prefix + re.sub(r'[^\w\[\]]', '_', net).replace('[', '_').replace(']', '')

    for port, candidates in tree_inputs.items():
        readers = [mapping[name] for name in users[port]]
        points = [(spares[spare]['x'], spares[spare]['y']) for _, spare, *_ in readers]
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        # a copy whose wires stay on the touched nets' layers comes first
        def reach(net):
            source = driver_of(net)
            return (net.replace('\\', '') in upper, distance(place_of(source[0]), target) if source else float('inf'))
        inputs[port] = min(candidates, key=reach)

    edits = []
    new_nets = set()
    touched = set()
    lost = set()
    gained = defaultdict(list)

    def connect(cell, pin, net):
        old = pins.get((cell, pin))
        if old == net:
            return
        if old:
            touched.add(old)
            lost.add(old)
        if net not in net_pins and net not in new_nets:
            new_nets.add(net)
            edits.append(f'net {net}')
        edits.append(f'connect {cell} {pin} {net}')
        touched.add(net)
        gained[net].append((cell, pin))
        pins[(cell, pin)] = net

    # a retired gate's output leaves its net, whose wires keep going; the via
    # onto that pin goes in the splice
    trims = []
    for cell, pin, net in retired:
        edits.append(f'retire {cell} {pin}')
        del pins[(cell, pin)]
        net_pins[net] = [entry for entry in net_pins[net] if (entry[0], entry[1]) != (cell, pin)]
        touched.add(net)
        width, height = sizes[cells[cell]['master']]
        x, y = cells[cell]['x'] * units, cells[cell]['y'] * units
        trims.append((net, int(x), int(y), int(x + width * units), int(y + height * units)))

    report = []
    for cell in patch_cells:
        cost, spare, master, pin_map, tied_high = mapping[cell['name']]
        for pin, net in cell['pins'].items():
            if pin == 'Y':
                connect(spare, 'Y', base_net(net))
            else:
                connect(spare, pin_map[pin], base_net(net))
        group = spares[spare]['group']
        for pin in tied_high:
            high = f'spare_{group}_high'
            if high not in net_pins and high not in new_nets:
                new_nets.add(high)
                edits.append(f'net {high}')
                connect(f'spare_{group}_tiehi', 'H', high)
            connect(spare, pin, high)
        report.append((cell['name'], cell['master'], spare, master, cost, position[cell['name']]))

    for port, targets in takeovers.items():
        for cell, pin in targets:
            connect(cell, pin, base_net(port))

    # new flops: clock and scan enable of the flop they are like, and a place
    # in a chain between two flops of its clock net
    chains = []
    with open(args.chains) as source:
        for line in source:
            index, clock, name = line.split()
            chains.append([int(index), clock, name])
    for flop in flops:
        cost, spare, master, _, _ = mapping[flop['name']]
        like = flop['like']
        connect(spare, 'D', base_net(flop['d']))
        connect(spare, 'QN', base_net(flop['qn']))
        # the leaf of the same clock branch whose buffer is nearest the flop
        def root_of(net):
            for _ in range(32):
                source = driver_of(net)
                if source is None or not re.match(r'(BUF|INV|CKINV)', cells[source[0]]['master']):
                    return net
                upstream = [value for (cell, pin), value in pins.items() if cell == source[0] and pin == 'A']
                if not upstream:
                    return net
                net = upstream[0]
            return net
        like_root = root_of(pins[(like, 'CLK')])
        here = (spares[spare]['x'], spares[spare]['y'])
        leaves = {net for (cell, pin), net in pins.items() if pin == 'CLK' and cells[cell]['master'].startswith('SDF')
                  and not cell.startswith('spare_')}
        leaves = [net for net in leaves if driver_of(net) and root_of(net) == like_root]
        # the nearest leaf that has a tap near the flop, so that its wires stay
        def leaf_cost(net):
            tap = best_tap(net, (here[0] * units, here[1] * units))
            return tap[0] / units if tap else float('inf')
        near = sorted(leaves, key=lambda net: distance(place_of(driver_of(net)[0]), here))[:12]
        clock_net = min(near, key=leaf_cost)
        connect(spare, 'CLK', clock_net)
        # the scan enable net nearest the flop that stays within the fanout limit
        enable_nets = {net for (cell, pin), net in pins.items() if pin == 'SE' and cells[cell]['master'].startswith('SDF')}
        enable_nets = [net for net in enable_nets
                       if sum(1 for _, _, direction in net_pins[net] if direction != 'OUTPUT') < args.max_fanout]
        here = (spares[spare]['x'], spares[spare]['y'])
        connect(spare, 'SE', min(enable_nets, key=lambda net: distance(place_of(driver_of(net)[0]), here)
                                 if driver_of(net) else float('inf')))
        place = (spares[spare]['x'], spares[spare]['y'])
        best = None
        for position_index in range(len(chains) - 1):
            first, second = chains[position_index], chains[position_index + 1]
            if first[0] != second[0]:
                continue
            if pins.get((first[2], 'CLK')) != clock_net or pins.get((second[2], 'CLK')) != clock_net:
                continue
            extra = distance(place_of(first[2]), place) + distance(place, place_of(second[2])) \
                - distance(place_of(first[2]), place_of(second[2]))
            if best is None or extra < best[0]:
                best = (extra, position_index)
        if best is None:
            sys.exit(f'metal_patch: no two chained flops on {clock_net} for {flop["name"]}')
        _, position_index = best
        first, second = chains[position_index], chains[position_index + 1]
        connect(spare, 'SI', pins[(first[2], 'QN')])
        connect(second[2], 'SI', pins[(spare, 'QN')])
        chains.insert(position_index + 1, [first[0], first[1], spare])
        report.append((flop['name'], 'flop', spare, master, cost, place))
        flop['chain'] = (first[0], first[2], second[2], best[0])

    # the revision: each bit's loads join the tie cell of its new value
    revision_moves = []
    if revision:
        prefix, value = revision
        for bit in range(8):
            high = find_pin(f'{prefix}.g_bit[{bit}].u_hi/H')[0]
            low = find_pin(f'{prefix}.g_bit[{bit}].u_lo/L')[0]
            want, other = ((high, 'H'), (low, 'L')) if value >> bit & 1 else ((low, 'L'), (high, 'H'))
            other_net = pins.get(other)
            loads = [(cell, pin) for cell, pin, direction in net_pins.get(other_net, []) if direction != 'OUTPUT'] \
                if other_net else []
            if not loads:
                continue
            want_net = pins.get(want)
            if want_net is None:
                want_net = f'{args.prefix}revision_{bit}'
                new_nets.add(want_net)
                edits.append(f'net {want_net}')
                connect(*want, want_net)
            for cell, pin in loads:
                connect(cell, pin, want_net)
            revision_moves.append(f'bit {bit}: {len(loads)} loads from {other[0]} to {want[0]}')

    # A base net that only gains pins keeps its wires, and the router adds a
    # branch from its new pins to a tap: a VIA23 on one of its horizontal M2
    # wires, under a free M3 track. Every other touched net is routed anew.
    branches = {}
    for net in sorted(touched):
        if net in new_nets or net in lost or net not in net_pins:
            continue
        new_pins = gained[net]
        spots = [(spares[cell]['x'], spares[cell]['y']) if cell in spares else place_of(cell) for cell, _ in new_pins]
        centre = (sum(x for x, _ in spots) / len(spots) * units, sum(y for _, y in spots) / len(spots) * units)
        tap = best_tap(net, centre)
        if tap:
            branches[net] = (tap[1], new_pins)

    with open(args.edits, 'w') as out:
        out.write('\n'.join(edits) + '\n')
        for net, x1, y1, x2, y2 in trims:
            out.write(f'trim {net} {x1} {y1} {x2} {y2}\n')
        for net in sorted(touched):
            if net in branches:
                (layer, x, y), new_pins = branches[net]
                out.write(f'branch {net} {layer} {x} {y} ' + ' '.join(f'{c} {p}' for c, p in new_pins) + '\n')
            else:
                out.write(f'touched {net}\n')
    with open(args.chains_out, 'w') as out:
        for index, clock, name in chains:
            out.write(f'{index} {clock} {name}\n')

    kinds = defaultdict(int)
    for _, _, spare, master, _, _ in report:
        kinds[master] += 1
    with open(args.report, 'w') as out:
        out.write(f'patch cells {len(patch_cells) - buffers} and {buffers} buffers on long nets, '
                  f'new flops {len(flops)}, spares used {len(report)}\n')
        out.write('spares used by master: ' + ', '.join(f'{master} {count}' for master, count in sorted(kinds.items())) + '\n')
        out.write(f'weighted patch wire span after annealing {annealed:.0f} um\n')
        out.write(f'long nets with no free spare buffer within {args.buffer_reach:.0f} um of the driver: {len(unbuffered)}'
                  + (f' ({", ".join(unbuffered)})' if unbuffered else '') + '\n')
        out.write(f'nets touched {len(touched)}, of them new {len(new_nets)}, '
                  f'branches added to {len(branches)}, routed anew {len(touched) - len(branches)}\n')
        high = sorted(net for net in touched if net.replace('\\', '') in upper and net not in branches)
        out.write(f'nets routed anew with wires above {args.max_layer} in the base: {len(high)}'
                  + (f' ({", ".join(high)})' if high else '') + '\n')
        for flop in flops:
            chain, before, after, extra = flop['chain']
            out.write(f'flop {flop["name"]} in chain {chain} between {before} and {after}, {extra:.1f} um more wire\n')
        for line in revision_moves:
            out.write(f'revision {line}\n')
        out.write('cell, function, spare, master, distance from its place (um), place (um)\n')
        for name, function, spare, master, cost, place in report:
            spot = (spares[spare]['x'], spares[spare]['y'])
            out.write(f'  {name} {function} {spare} {master} {distance(spot, place):.1f} '
                      f'{place[0]:.1f} {place[1]:.1f}\n')
    print(open(args.report).read().split('cell, function')[0], end='')
    return 0


if __name__ == '__main__':
    sys.exit(main())
