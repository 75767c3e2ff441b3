#!/usr/bin/env python3
"""One row of the DRC draw table from a sign-off report: configuration, seed, windows, markers, result."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report')
    parser.add_argument('--config', required=True)
    parser.add_argument('--seed', required=True)
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f'{args.config} seed {args.seed}: no report ({error})')
    drc = report.get('checks', {}).get('drc')
    if not drc:
        sys.exit(f'{args.config} seed {args.seed}: the report has no drc check')
    windows = None
    for note in drc.get('notes', []):
        match = re.search(r'ran on (\d+) of the die\'s (\d+) windows', note)
        if match:
            windows = f'{match.group(1)}/{match.group(2)}'
    if windows is None:
        windows = 'all'
    figures = drc.get('figures', {})
    if 'drc_violations' not in figures:
        sys.exit(f'{args.config} seed {args.seed}: the drc check gives no violation count')
    count = figures['drc_violations']['value']
    print('\t'.join([args.config, args.seed, windows, str(count), drc.get('status', 'none')]))


if __name__ == '__main__':
    main()
