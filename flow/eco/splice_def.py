#!/usr/bin/env python3
"""Put the wiring of a metal-only ECO's touched nets, routed in a scratch
session, into the patched DEF, whose other nets keep the base's wires."""
import argparse
import re
import sys


def nets_section(text):
    match = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS\n', text, re.M | re.S)
    if not match:
        sys.exit('splice_def: no NETS section')
    return match


def entries(body):
    # one entry a net, from its dash to its semicolon at the end of a line
    return {re.match(r'\s*- (\S+)', entry).group(1): entry
            for entry in re.findall(r'^\s*- .*?;\s*$\n?', body, re.M | re.S)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patched')
    parser.add_argument('routed')
    parser.add_argument('edits')
    parser.add_argument('out')
    args = parser.parse_args()
    touched = [line.split()[1] for line in open(args.edits) if line.startswith('touched ')]
    branches = {line.split()[1]: line.split()[2:5] for line in open(args.edits) if line.startswith('branch ')}
    trims = [line.split()[1:] for line in open(args.edits) if line.startswith('trim ')]
    patched = open(args.patched).read()
    routed_entries = entries(nets_section(open(args.routed).read()).group(2))
    match = nets_section(patched)
    patched_entries = entries(match.group(2))
    missing = [name for name in touched if name not in routed_entries or name not in patched_entries]
    if missing:
        sys.exit(f'splice_def: {len(missing)} touched nets missing, such as {missing[0]}')
    unrouted = [name for name in touched if '+ ROUTED' not in routed_entries[name]]
    for name in touched:
        patched_entries[name] = routed_entries[name]
    # a retired gate's output loses the via that joined it to its old net
    for name, *box in trims:
        x1, y1, x2, y2 = map(int, box)
        entry = patched_entries[name]
        kept = []
        removed = 0
        for line in entry.split('\n'):
            via = re.search(r'(?:ROUTED|NEW) M1 \( (-?\d+) (-?\d+) \) VIA12', line)
            if via and x1 <= int(via.group(1)) <= x2 and y1 <= int(via.group(2)) <= y2:
                removed += 1
                if line.rstrip().endswith(';'):
                    kept[-1] = kept[-1].rstrip() + ' ;'
                if line.lstrip().startswith('+ ROUTED'):
                    sys.exit(f'splice_def: the first path of {name} is the via to trim')
                continue
            kept.append(line)
        if removed != 1:
            sys.exit(f'splice_def: {removed} vias of {name} on the retired output, 1 expected')
        patched_entries[name] = '\n'.join(kept)

    # a branch's paths join the wires that its net keeps
    for name, (layer, x, y) in branches.items():
        branch = routed_entries.get(name)
        if branch is None or '+ ROUTED' not in branch:
            sys.exit(f'splice_def: the branch of {name} was not routed')
        paths = branch.split('+ ROUTED', 1)[1].rstrip().rstrip(';').rstrip()
        entry = patched_entries[name].rstrip().rstrip(';').rstrip()
        tap = f'NEW {layer} ( {x} {y} ) ' + {'M2': 'VIA23', 'M3': 'VIA34'}[layer]
        if '+ ROUTED' in entry:
            entry += '\n      NEW' + paths + '\n      ' + tap
        else:
            entry += '\n      + ROUTED' + paths + '\n      ' + tap
        patched_entries[name] = entry + ' ;\n'
    body = ''.join(patched_entries.values())
    text = patched[:match.start()] + f'NETS {len(patched_entries)} ;\n' + body + 'END NETS\n' + patched[match.end():]
    with open(args.out, 'w') as out:
        out.write(text)
    print(f'splice_def: {len(touched)} touched nets spliced, {len(unrouted)} of them without wires, '
          f'{len(branches)} branches added'
          + (f' ({", ".join(unrouted[:5])})' if unrouted else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
