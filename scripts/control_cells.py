#!/usr/bin/env python3
"""Count the cells of the control logic in a flat netlist, by kind, drive and threshold flavour."""
import argparse
import collections
import fnmatch
import re

OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');') + 2:]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        cells[name.lstrip('\\')] = (master, dict(PIN.findall(pins)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--registers', nargs='+', required=True, help='name patterns of control registers')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = name

    def sequential(master):
        return master.startswith(('SDF', 'DFF', 'ICG', 'DHL', 'DLL')) or not master.endswith(('_R', '_L', '_SL'))

    # Fan-in cones of the control registers' data inputs, back to registers and ports
    seeds = [name for name, (master, _) in cells.items()
             if master.startswith('SDF') and any(fnmatch.fnmatchcase(name, p) for p in args.registers)]
    seen = set()
    pending = [cells[name][1].get('D') for name in seeds]
    while pending:
        net = pending.pop()
        gate = driver.get(net)
        if gate is None or gate in seen or sequential(cells[gate][0]):
            continue
        seen.add(gate)
        pending.extend(net for pin, net in cells[gate][1].items() if pin not in OUTPUTS)

    counts = collections.Counter(cells[name][0] for name in seen)
    kinds = collections.Counter()
    for master, count in counts.items():
        kinds[re.sub(r'_ASAP7_75t_\w+$', '', master)] += count
    total = sum(counts.values())
    with open(args.out, 'w') as out:
        out.write(f'# {args.netlist}: {len(seeds)} control registers, {total} gates in their cones\n')
        out.write('cell\tcount\tshare_pct\n')
        for kind, count in kinds.most_common():
            out.write(f'{kind}\t{count}\t{100.0 * count / total:.1f}\n')
        out.write('flavour\tcount\tshare_pct\n')
        for flavour in ('R', 'L', 'SL'):
            count = sum(c for m, c in counts.items() if m.endswith('_' + flavour))
            out.write(f'{flavour}\t{count}\t{100.0 * count / total:.1f}\n')


if __name__ == '__main__':
    main()
