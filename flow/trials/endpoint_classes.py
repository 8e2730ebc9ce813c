#!/usr/bin/env python3
"""Failing endpoints of a timing summary by class, with the stage budget of each."""
import argparse
import re
import sys

# class, test on (start, end), stage budget in ps at 833.3 ps
CLASSES = [
    ('ports', lambda s, e: '/' not in s or '/' not in e, 'inside the port: 256 for evt_*, 208 for ch_* and scan_out, 341 for cap_*'),
    ('memory paths', lambda s, e: s.startswith('u_') and 'u_macro/' in s or 'u_macro/' in e, '463 from a memory, 603 into one'),
    ('clock gate enables', lambda s, e: e.endswith('/ENA'), '589 between RVT flops'),
    ('filter-bank products', lambda s, e: e.startswith('u_chan.u_pfb.'), '589 between RVT flops'),
    ('FFT butterflies', lambda s, e: e.startswith(('u_chan.u_fft.', 'u_dec.u_fft.')), '589 between RVT flops'),
    ('correlator detection compares', lambda s, e: re.match(r'u_corr\.u_core\.(threshold|u_detector|metric|w_age)', e), '589 between RVT flops'),
    ('correlator datapath', lambda s, e: e.startswith('u_corr.'), '589 between RVT flops'),
    ('decoder datapath', lambda s, e: e.startswith('u_dec.'), '589 between RVT flops'),
    ('host', lambda s, e: e.startswith('u_host.'), '589 between RVT flops'),
]
LINE = re.compile(r'^(\S+) \(\S+\) (\S+) \(\S+\)\s+(-?\d+\.\d+)$|^(\S+) (\S+)\s+(-?\d+\.\d+)$')


def read(path):
    rows = []
    with open(path) as source:
        text = source.read()
    if 'Startpoint' not in text:
        sys.exit(f'{path}: no summary table')
    for line in text.splitlines()[2:]:
        line = re.sub(r' \([^)]*\)', ' (cell)', line.strip())
        if not line:
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f'{path}: cannot parse "{line}"')
        start, end, slack = [group for group in match.groups() if group is not None]
        rows.append((start, end, float(slack)))
    return rows


def classify(start, end):
    for name, test, budget in CLASSES:
        if test(start, end):
            return name
    return 'other'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('summaries', nargs='+', help='report_checks -format summary files')
    parser.add_argument('--title', default='failing endpoints by class')
    args = parser.parse_args()
    rows = [row for path in args.summaries for row in read(path)]
    table = {}
    for start, end, slack in rows:
        if slack >= 0:
            continue
        name = classify(start, end)
        count, worst, total, example = table.get(name, (0, 0.0, 0.0, ''))
        if slack < worst:
            example = f'{start} -> {end}'
        table[name] = (count + 1, min(worst, slack), total + slack, example)
    budgets = {name: budget for name, _, budget in CLASSES}
    print(f'{args.title}: {sum(v[0] for v in table.values())} endpoints')
    print(f'{"class":42s} {"count":>6s} {"worst ps":>9s} {"TNS ps":>10s}  budget (ps) / worst path')
    for name, _, _ in CLASSES + [('other', None, '')]:
        if name in table:
            count, worst, total, example = table[name]
            print(f'{name:42s} {count:6d} {worst:9.1f} {total:10.1f}  {budgets.get(name, "")}')
            print(f'{"":42s} {"":6s} {"":9s} {"":10s}  {example}')


if __name__ == '__main__':
    main()
