#!/usr/bin/env python3
# Writes the sign-off's [frozen] table of the ECO top: the release 1.1 database as the start, what
# must stay, and as exceptions the cells that the ECO stage swept and the registers that it added
# to the clock tree, as the stage's own lists give them.

import argparse
import json


def unescaped(name):
    return name.replace('\\[', '[').replace('\\]', ']')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--removed', required=True, help="the ECO stage's list of swept cells")
    parser.add_argument('--patch', required=True, help='the patch, with its new registers')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    removed = sorted(unescaped(line.strip()) for line in open(args.removed) if line.strip())
    registers = sorted(json.load(open(args.patch))['registers_added'])
    names = removed + registers
    with open(args.out, 'w') as out:
        out.write('# Written by scripts/eco_frozen.py from the ECO stage of release 1.2 (make eco-frozen).\n')
        out.write('[frozen]\n')
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write(f'reason = "the ECO of release 1.2 sweeps the {len(removed)} cells of the old logic of the changed '
                  f'registers that nothing reads any more, and clocks its {len(registers)} new registers from the '
                  f'leaf net of their nearest register"\n')
        out.write('except = [\n')
        for name in names:
            out.write(f'    "{name}",\n')
        out.write(']\n')
    print(f'{len(removed)} swept cells and {len(registers)} new registers')


if __name__ == '__main__':
    main()
