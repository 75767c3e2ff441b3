#!/usr/bin/env python3
"""Worst setup slack by path class, and the slack each class keeps if its capture clock's period shrinks."""
import argparse
import collections
import re
import sys


def unit(point):
    """The unit of a pin (u_fir, u_lane_3, ...) or 'port' for a port of the level."""
    if '.' not in point and '/' not in point:
        return 'port'
    return re.split(r'[./]', point)[0]


def lane_class(start, end, start_clock, end_clock):
    s, e = unit(start), unit(end)
    if start_clock != end_clock and '-' not in (start_clock, end_clock):
        return 'crossings, bounded at 470 ps'
    if end_clock == 'ring_clk' or e == 'u_ring':
        return 'ring node'
    if end_clock == 'lane_rclk':
        return 'receive and elastic-buffer write side (lane_rclk)'
    if e == 'port':
        return 'lane outputs to the top'
    if s == 'port':
        return 'lane inputs from the top'
    if e == 'u_ebuf':
        return 'elastic-buffer read side'
    if e in ('u_deskew', 'u_offset'):
        return 'deskew and offset'
    if e == 'u_fir':
        return 'lane multipliers and tap adders'
    return 'other lane registers'


def top_class(start, end, start_clock, end_clock):
    s, e = unit(start), unit(end)
    if start_clock != end_clock and '-' not in (start_clock, end_clock):
        return 'crossings, bounded at 470 ps'
    if s.startswith('u_lane_'):
        return 'partition outputs to the top'
    if e.startswith('u_lane_'):
        return 'top to partition inputs'
    if end_clock == 'acq_clk':
        return 'acquisition stage (acq_clk)'
    if end_clock == 'ring_clk' or e in ('u_ring', 'u_ring_return'):
        return 'ring node'
    if e == 'u_sum':
        return 'eight-way sums and rounding'
    if e == 'u_estimator':
        return 'estimator'
    if e == 'u_coef_update':
        return 'update unit'
    if e in ('u_packer', 'u_ofifo'):
        return 'packer and FIFO write side'
    if e == 'u_align':
        return 'alignment'
    return 'other top registers'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True, choices=('tir_lane', 'tir_top'))
    parser.add_argument('--period-change', nargs='*', default=[],
                        help='CLOCK=PS, the amount by which the capture clock\'s period shrinks')
    parser.add_argument('endpoints')
    args = parser.parse_args()
    change = {}
    for item in args.period_change:
        name, value = item.split('=')
        change[name] = float(value)
    classify = lane_class if args.level == 'tir_lane' else top_class
    worst = {}
    count = collections.Counter()
    lines = 0
    with open(args.endpoints) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                sys.exit(f'{args.endpoints}:{number}: expected 5 fields, read {len(fields)}')
            slack, start, end, start_clock, end_clock = fields
            slack = float(slack)
            name = classify(start, end, start_clock, end_clock)
            if not name.startswith('crossings'):
                slack_after = slack - change.get(re.sub(r'_\d+$', '', end_clock), 0.0)
            else:
                slack_after = slack
            count[name] += 1
            lines += 1
            if name not in worst or slack_after < worst[name][1]:
                worst[name] = (slack, slack_after, start, end)
    if lines == 0:
        sys.exit(f'{args.endpoints}: no endpoints')
    print('class\tendpoints\tslack_ps\tslack_after_ps\tworst start\tworst end')
    for name, (slack, after, start, end) in sorted(worst.items(), key=lambda item: item[1][1]):
        print(f'{name}\t{count[name]}\t{slack:.1f}\t{after:.1f}\t{start}\t{end}')


if __name__ == '__main__':
    main()
