#!/usr/bin/env python3
import json
import os
import shutil
import sys

CLOCK = 2.0e9
SCAN_CLOCK = 2.0e8

# instance, cell, unit, clock flag, gate, root, power in uW
CELLS = [
    ('u_chan.u_pfb.sample_slot[0]$_DFF_P_', 'SDFHx1_ASAP7_75t_R', 'chan', 0, '', 'clk', 2.0),
    ('u_chan.u_pfb.sample_slot[1]$_DFF_P_', 'SDFHx1_ASAP7_75t_R', 'chan', 0, '', 'clk', 2.0),
    ('u_dec.u_fft.store[0][0]$_DFFE_PP_', 'SDFHx1_ASAP7_75t_R', 'dec', 0, 'u_dec.u_gate.u_icg', 'clk', 0.5),
    ('u_dec.u_fft.store[0][1]$_DFFE_PP_', 'SDFHx1_ASAP7_75t_R', 'dec', 0, 'u_dec.u_gate.u_icg', 'clk', 0.5),
    ('u_dec.u_fft.store[1][0]$_DFFE_PP_', 'SDFHx1_ASAP7_75t_R', 'dec', 0, 'u_dec.u_gate.u_icg', 'clk', 0.5),
    ('u_dec.u_fft.store[1][1]$_DFFE_PP_', 'SDFHx1_ASAP7_75t_R', 'dec', 0, 'u_dec.u_gate.u_icg', 'clk', 0.5),
    ('u_host.u_apb.ready$_DFF_P_', 'SDFHx1_ASAP7_75t_R', 'host', 0, '', 'pclk', 0.2),
    ('u_dec.u_gate.u_icg', 'ICGx1_ASAP7_75t_R', 'dec', 1, '', 'clk', 1.0),
    ('clkbuf_0_clk', 'BUFx4_ASAP7_75t_R', 'top', 1, '', '', 30.0),
    ('hold101', 'BUFx2_ASAP7_75t_R', 'corr', 0, '', '', 0.1),
    ('hold102', 'BUFx2_ASAP7_75t_R', 'top', 0, '', '', 0.1),
    ('rebuffer7', 'BUFx2_ASAP7_75t_R', 'chan', 0, '', '', 0.3),
    ('_001234_', 'AO32x1_ASAP7_75t_R', 'chan', 0, '', '', 1.5),
    ('_001235_', 'INVx1_ASAP7_75t_R', 'corr', 0, '', '', 0.5),
    ('u_dly_ram0.u_macro', 'fakeram7_256x256', 'macro', 0, '', 'clk', 3000.0),
]
PHYSICAL = [('FILLER_0_1', 'FILLER_ASAP7_75t_R'), ('PHY_EDGE_ROW_0_Left_1', 'TAPCELL_ASAP7_75t_R')]

# pin transitions a second: the gated clock runs one cycle in four
ACTIVITY = {
    'clk': (CLOCK, 0.5),
    'pclk': (SCAN_CLOCK, 0.5),
    'u_chan.u_pfb.sample_slot[0]$_DFF_P_.CLK': (CLOCK, 0.5),
    'u_chan.u_pfb.sample_slot[0]$_DFF_P_.QN': (0.5e9, 0.5),
    'u_chan.u_pfb.sample_slot[1]$_DFF_P_.CLK': (CLOCK, 0.5),
    'u_chan.u_pfb.sample_slot[1]$_DFF_P_.QN': (0.3e9, 0.5),
    'u_dec.u_fft.store[0][0]$_DFFE_PP_.CLK': (CLOCK / 4, 0.125),
    'u_dec.u_fft.store[0][0]$_DFFE_PP_.QN': (0.1e9, 0.5),
    'u_dec.u_fft.store[0][1]$_DFFE_PP_.CLK': (CLOCK / 4, 0.125),
    'u_dec.u_fft.store[0][1]$_DFFE_PP_.QN': (0.1e9, 0.5),
    'u_dec.u_fft.store[1][0]$_DFFE_PP_.CLK': (CLOCK / 4, 0.125),
    'u_dec.u_fft.store[1][0]$_DFFE_PP_.QN': (0.1e9, 0.5),
    'u_dec.u_fft.store[1][1]$_DFFE_PP_.CLK': (CLOCK / 4, 0.125),
    'u_dec.u_fft.store[1][1]$_DFFE_PP_.QN': (0.1e9, 0.5),
    'u_host.u_apb.ready$_DFF_P_.CLK': (SCAN_CLOCK, 0.5),
    'u_host.u_apb.ready$_DFF_P_.QN': (1.0e7, 0.5),
    'u_dec.u_gate.u_icg.CLK': (CLOCK, 0.5),
    'u_dec.u_gate.u_icg.GCLK': (CLOCK / 4, 0.125),
}

ESTIMATES = '[power]\nmacro_mw.fakeram7_256x256 = 3.0\n'

# figures that the good case must give, in mW and per cycle
EXPECTED = {
    'total_mw': 3.0397 + 3.0,
    'classes': {'register': (7, 0.0062), 'clock_gate': (1, 0.001), 'clock_buffer': (1, 0.03),
                'hold_buffer': (2, 0.0002), 'repair_buffer': (1, 0.0003), 'logic': (2, 0.002),
                'memory': (1, 3.0), 'memory_estimate': (1, 3.0)},
    'units': {'chan': 0.0058, 'dec': 0.002, 'host': 0.0002, 'corr': 0.0006, 'top': 0.0001,
              'clock': 0.031, 'memory': 3.0, 'memory_estimate': 3.0},
    'register_groups': {
        'u_chan.u_pfb.sample_slot[]': {'registers': 2, 'load_rate': 1.0, 'change_rate': 0.4, 'gated_registers': 0,
                                       'enable_registers': 0},
        'u_dec.u_fft.store[][]': {'registers': 4, 'load_rate': 0.25, 'change_rate': 0.1, 'gated_registers': 4,
                                  'enable_registers': 4},
        'u_host.u_apb.ready': {'registers': 1, 'load_rate': 1.0, 'change_rate': 0.1, 'gated_registers': 0,
                               'enable_registers': 0},
    },
}


def escape(name):
    return name.replace('[', '\\[').replace(']', '\\]').replace('$', '\\$')


def power_lines(cells=CELLS):
    lines = ['instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w']
    for name, cell, *_, microwatts in cells:
        watts = microwatts * 1e-6
        lines.append(f'{name}\t{cell}\t{0.7 * watts:.6e}\t{0.3 * watts:.6e}\t0.0\t{watts:.6e}')
    lines += [f'{name}\t{cell}\t0.0\t0.0\t0.0\t0.0' for name, cell in PHYSICAL]
    return lines


def activity_lines(activity=ACTIVITY):
    lines = [f'set "::so::activity({escape(name)})" {{{rate:g} {duty:g}}}' for name, (rate, duty) in activity.items()]
    lines += ['foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {',
              '    foreach object $objects { }', '}']
    return lines


def unit_lines(cells=CELLS):
    lines = ['instance\tcell\tunit\tclock\tgate\troot']
    lines += ['\t'.join(str(field) for field in cell[:6]) for cell in cells]
    return lines


def write(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, 'w') as target:
        target.write('\n'.join(lines) + '\n')


def run_folder(root, name, powers, activity):
    folder = os.path.join(root, name)
    shutil.rmtree(folder, ignore_errors=True)
    if powers is not None:
        write(os.path.join(folder, 'power', 'instances.tsv'), powers)
    if activity is not None:
        write(os.path.join(folder, 'activity', 'activity.tcl'), activity)


def make(root):
    write(os.path.join(root, 'breakdown_limits.toml'), [ESTIMATES])
    write(os.path.join(root, 'breakdown_units.tsv'), unit_lines())
    write(os.path.join(root, 'breakdown_units_short.tsv'), unit_lines(CELLS[1:]))
    ungated = [cell[:4] + ('',) + cell[5:] if cell[4] else cell for cell in CELLS]
    write(os.path.join(root, 'breakdown_units_ungated.tsv'), unit_lines(ungated))
    write(os.path.join(root, 'breakdown_compare_bad.json'), ['{"run": "x"'])

    run_folder(root, 'breakdown_good', power_lines(), activity_lines())
    run_folder(root, 'breakdown_no_activity', power_lines(), None)
    short = power_lines()
    short[3] = '\t'.join(short[3].split('\t')[:5])
    run_folder(root, 'breakdown_short_row', short, activity_lines())
    garbled = activity_lines()
    garbled[3] = garbled[3].replace('{', '{x', 1)
    run_folder(root, 'breakdown_bad_number', power_lines(), garbled)
    no_clock = {name: value for name, value in ACTIVITY.items() if name != 'u_dec.u_fft.store[1][0]$_DFFE_PP_.CLK'}
    run_folder(root, 'breakdown_no_clock', power_lines(), activity_lines(no_clock))
    run_folder(root, 'breakdown_cut', power_lines(), activity_lines()[:10])
    # sign-off's sums can leave a physical cell at a rounding error under zero, which
    # counts as zero; a real negative figure stops the breakdown
    rounding = [line.replace('\t0.0\t0.0\t0.0\t0.0', '\t-3.9e-19\t0.0\t0.0\t-3.9e-19')
                if line.startswith('FILLER_') else line for line in power_lines()]
    run_folder(root, 'breakdown_rounding', rounding, activity_lines())
    negative = [line.replace('\t0.0\t0.0\t0.0\t0.0', '\t-2.0e-7\t0.0\t0.0\t-2.0e-7')
                if line.startswith('FILLER_') else line for line in power_lines()]
    run_folder(root, 'breakdown_negative', negative, activity_lines())


def verify(path):
    with open(path) as source:
        figures = json.load(source)
    faults = []

    def near(label, value, expected):
        if abs(value - expected) > 1e-6 * max(1.0, abs(expected)):
            faults.append(f'{label}: {value} where {expected} was expected')

    near('total_mw', figures['total_mw'], EXPECTED['total_mw'])
    for key, (count, power) in EXPECTED['classes'].items():
        entry = figures['classes'].get(key, {'cells': 0, 'total_mw': 0.0})
        near(f'class {key} cells', entry['cells'], count)
        near(f'class {key} mW', entry['total_mw'], power)
    for key, power in EXPECTED['units'].items():
        near(f'unit {key} mW', figures['units'].get(key, {'total_mw': 0.0})['total_mw'], power)
    for name, expected in EXPECTED['register_groups'].items():
        group = figures['register_groups'].get(name)
        if group is None:
            faults.append(f'register group {name} is missing')
            continue
        for key, value in expected.items():
            near(f'{name} {key}', group[key], value)
    near('hold buffers', figures['hold_buffers']['cells'], 2)
    for fault in faults:
        print(f'breakdown fixture: {fault}')
    return 1 if faults else 0


if __name__ == '__main__':
    if sys.argv[1] == '--verify':
        sys.exit(verify(sys.argv[2]))
    make(sys.argv[1])
