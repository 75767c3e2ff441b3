#!/usr/bin/env python3
"""Place the spare groups' points on a routed level's free sites, and measure their reach."""
import argparse
import re
import sys

import numpy as np

BIN = 0.054 * 5        # um, five sites
ROW = 0.27             # um


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
            for x, y, count, step in re.findall(r'^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M)]
    body = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    cells = []
    for name, master, x, y in re.findall(r'^\s*- (\S+) (\S+)\s[^;]*?\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)', body, re.M):
        if master not in sizes:
            sys.exit(f'no size for {master}')
        width, height = sizes[master]
        cells.append((name, master, int(x) / units, int(y) / units, width, height))
    return rows, cells


def checkerboard(core, columns, rows, margin=1.0):
    x0, y0, x1, y1 = core
    pitch_x = (x1 - x0 - 2 * margin) / (columns - 1)
    pitch_y = (y1 - y0 - 2 * margin) / (rows - 1)
    points = [(x0 + margin + column * pitch_x, y0 + margin + row * pitch_y)
              for row in range(rows) for column in range(row % 2, columns, 2)]
    return points, pitch_x, pitch_y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--columns', type=int, required=True)
    parser.add_argument('--rows', type=int, required=True)
    parser.add_argument('--group-area', type=float, required=True, help='um2 of one group')
    parser.add_argument('--search', type=float, default=4.0, help='um, farthest a point may move')
    parser.add_argument('--reach', type=float, default=10.5, help='um; a group with no logic cell this near is dropped')
    parser.add_argument('--points', required=True, help='output: one group centre a line, in um')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    rows, cells = read_def(args.def_file, sizes)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + ROW)

    # Free sites in bins of five sites by one row; fill, taps aside, counts as free except taps.
    nx = int(np.ceil((core[2] - core[0]) / BIN))
    ny = int(round((core[3] - core[1]) / ROW))
    free = np.zeros((ny, nx))
    for x, y, count, step in rows:
        row = int(round((y - core[1]) / ROW))
        start = int(round((x - core[0]) / BIN))
        free[row, start:start + int(np.ceil(count * step / BIN))] = BIN
    macros = []
    logic = []
    for name, master, x, y, width, height in cells:
        if master.startswith('FILLER'):
            continue
        if height > ROW + 1e-6:
            macros.append((x, y, x + width, y + height))
        elif not master.startswith('TAPCELL'):
            logic.append((x + width / 2, y + height / 2))
        first = max(0, int(round((y - core[1]) / ROW)))
        last = min(ny, int(round((y + height - core[1]) / ROW)))
        left = (x - core[0]) / BIN
        right = (x + width - core[0]) / BIN
        for column in range(max(0, int(left)), min(nx, int(np.ceil(right)))):
            overlap = (min(right, column + 1) - max(left, column)) * BIN
            free[first:last, column] -= overlap
    free = np.clip(free, 0.0, None)
    area = free * ROW
    summed = area.cumsum(0).cumsum(1)

    def window_free(cx, cy, half_x=2.16, half_rows=4):
        i0 = max(0, int((cx - half_x - core[0]) / BIN))
        i1 = min(nx - 1, int((cx + half_x - core[0]) / BIN))
        j0 = max(0, int((cy - core[1]) / ROW) - half_rows)
        j1 = min(ny - 1, int((cy - core[1]) / ROW) + half_rows - 1)
        total = summed[j1, i1]
        if i0 > 0:
            total -= summed[j1, i0 - 1]
        if j0 > 0:
            total -= summed[j0 - 1, i1]
        if i0 > 0 and j0 > 0:
            total += summed[j0 - 1, i0 - 1]
        return total

    # A point inside a macro by more than half a pitch is dropped; one nearer its edge moves out.
    grid, pitch_x, pitch_y = checkerboard(core, args.columns, args.rows)
    kept = []
    for x, y in grid:
        for x0, y0, x1, y1 in macros:
            if x0 <= x <= x1 and y0 <= y <= y1:
                depth, x, y = min((x - x0, x0 - 0.5, y), (x1 - x, x1 + 0.5, y), (y - y0, x, y0 - 0.5), (y1 - y, x, y1 + 0.5))
                if depth > min(pitch_x, pitch_y) / 2:
                    x = None
                break
        if x is not None:
            kept.append((min(max(x, core[0] + 0.5), core[2] - 0.5), min(max(y, core[1] + 0.5), core[3] - 0.5)))

    # Each group goes to the nearest place whose window holds at least twice its area free, else to
    # the nearest that holds its area. A point with neither within the search distance (in a channel
    # between macros) is dropped, and so is a group that no logic cell of the level would reach.
    steps = np.arange(-args.search, args.search + 1e-9, ROW)
    offsets = sorted(((dx, dy) for dx in steps for dy in steps if abs(dx) + abs(dy) <= args.search + 1e-9),
                     key=lambda o: abs(o[0]) + abs(o[1]))
    centres = []
    moves = []
    dropped = 0
    idle = 0
    cells_xy = np.array(logic)
    with open(args.points, 'w') as out:
        for x, y in kept:
            best = None
            for factor in (2.0, 1.0):
                for dx, dy in offsets:
                    cx, cy = x + dx, y + dy
                    if core[0] < cx < core[2] and core[1] < cy < core[3] and window_free(cx, cy) >= factor * args.group_area:
                        best = (cx, cy)
                        break
                if best is not None:
                    break
            if best is None:
                dropped += 1
                continue
            if not np.any(np.abs(cells_xy[:, 0] - best[0]) + np.abs(cells_xy[:, 1] - best[1]) <= args.reach):
                idle += 1
                continue
            centres.append(best)
            moves.append(abs(best[0] - x) + abs(best[1] - y))
            out.write(f'{best[0]:.3f} {best[1]:.3f} {x:.3f} {y:.3f}\n')

    points = np.array(centres)
    distance = np.min(np.abs(cells_xy[:, None, 0] - points[None, :, 0]) + np.abs(cells_xy[:, None, 1] - points[None, :, 1]), axis=1)
    with open(args.report, 'w') as out:
        out.write(f'grid\t{args.columns} x {args.rows}, pitch {pitch_x:.2f} x {pitch_y:.2f} um\n')
        out.write(f'groups\t{len(centres)} of {len(grid)} grid points, {len(grid) - len(kept)} dropped in macros, {dropped} without room, {idle} with no logic cell within reach\n')
        out.write(f'group_move_um\tlargest {max(moves):.2f}, mean {np.mean(moves):.2f}\n')
        out.write(f'cells_measured\t{len(cells_xy)}\n')
        out.write(f'cell_to_group_um\tmedian {np.median(distance):.2f}, 99% {np.percentile(distance, 99):.2f}, largest {distance.max():.2f}\n')


if __name__ == '__main__':
    main()
