#!/usr/bin/env python3
"""Reach of the placed spare groups: from each logic cell of the earlier layout to every kind of a group."""
import argparse
import collections
import csv
import fnmatch
import importlib.util
import os

import numpy as np

spec = importlib.util.spec_from_file_location('spare_sites', os.path.join(os.path.dirname(__file__), 'spare_sites.py'))
spare_sites = importlib.util.module_from_spec(spec)
spec.loader.exec_module(spare_sites)

WIRE_FF_PER_UM = 0.173
WIRE_KOHM_PER_UM = 0.0323
X1_PS_PER_FF = 6.4


def detour_ps(length):
    return X1_PS_PER_FF * WIRE_FF_PER_UM * length + WIRE_KOHM_PER_UM * length * (WIRE_FF_PER_UM * length / 2 + 0.9)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start_def', help='the layout before the spares')
    parser.add_argument('spare_map')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--reach', type=float, default=10.5, help='um, a spare within it meets the budget')
    parser.add_argument('--placed-def', help='the layout after placement, whose cells and taps give the utilization')
    parser.add_argument('--probe', nargs='*', default=[], help='name patterns of cells whose reach is listed')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = spare_sites.lef_sizes(args.lef)
    rows, cells = spare_sites.read_def(args.start_def, sizes)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + spare_sites.ROW)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    groups = collections.defaultdict(list)
    area = 0.0
    spares = list(csv.DictReader((line for line in open(args.spare_map) if not line.startswith('#')), delimiter='\t'))
    for spare in spares:
        width, height = sizes[spare['cell']]
        area += width * height
        groups[int(spare['group'])].append((float(spare['x_um']) + width / 2, float(spare['y_um']) + height / 2))
    if not spares:
        raise SystemExit(f'{args.spare_map} lists no spare')

    logic = [(name, x + width / 2, y + height / 2) for name, master, x, y, width, height in cells
             if height <= spare_sites.ROW + 1e-6 and not master.startswith(('FILLER', 'TAPCELL'))]
    points = np.array([(x, y) for _, x, y in logic])

    # A fix needs whichever kind it needs, so a group counts by its farthest cell.
    reach = np.full(len(points), np.inf)
    for members in groups.values():
        members = np.array(members)
        farthest = np.max(np.abs(points[:, None, 0] - members[None, :, 0]) + np.abs(points[:, None, 1] - members[None, :, 1]), axis=1)
        reach = np.minimum(reach, farthest)

    with open(args.out, 'w') as out:
        out.write(f'groups\t{len(groups)}\n')
        out.write(f'cells\t{len(spares)}\n')
        out.write(f'area_um2\t{area:.1f} ({100 * area / core_area:.2f}% of the core, {core_area:.1f} um2)\n')
        if args.placed_def:
            placed_rows, placed_cells = spare_sites.read_def(args.placed_def, sizes)
            placed = sum(width * height for _, master, _, _, width, height in placed_cells
                         if height <= spare_sites.ROW + 1e-6 and not master.startswith('FILLER'))
            utilization = 100 * placed / core_area
            out.write(f'placed_utilization_pct\t{utilization:.2f}, with the spares {utilization + 100 * area / core_area:.2f}\n')
        out.write(f'cells_measured\t{len(points)}\n')
        out.write(f'reach_um\tmedian {np.median(reach):.2f}, 99% {np.percentile(reach, 99):.2f}, largest {reach.max():.2f}\n')
        within = np.mean(reach <= args.reach) * 100
        out.write(f'within_{args.reach:g}_um_pct\t{within:.1f}\n')
        out.write(f'detour_ps\t99% {detour_ps(2 * np.percentile(reach, 99)):.1f}, largest {detour_ps(2 * reach.max()):.1f}\n')
        for pattern in args.probe:
            chosen = [reach[i] for i, (name, _, _) in enumerate(logic) if fnmatch.fnmatchcase(name.replace('\\', ''), pattern)]
            if not chosen:
                raise SystemExit(f'no cell matches {pattern}')
            out.write(f'probe\t{pattern}: {len(chosen)} cells, reach largest {max(chosen):.2f} um, detour {detour_ps(2 * max(chosen)):.1f} ps\n')


if __name__ == '__main__':
    main()
