#!/usr/bin/env python3
"""Slack before and after an ECO at the endpoints that it changed, by the sign-off timer: reads the slack rows of
two sign-off runs' timing tables (RUN/timing/MODE/CORNER/sta.tsv), the frozen level's and the ECO's, and prints a
reStructuredText table of the worst setup slack at the slow corner and the worst hold slack at the fast corner of
each endpoint pattern, and of the whole design. A pattern that matches no endpoint in either run fails."""

import argparse
import fnmatch
import os


def slacks(run, mode, corner):
    path = os.path.join(run, 'timing', mode, corner, 'sta.tsv')
    if not os.path.exists(path):
        raise SystemExit('eco-slacks: %s is missing' % path)
    rows = []
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] != 'slack':
            continue
        rows.append((fields[1], fields[2], float(fields[4]), fields[5]))
    if not rows:
        raise SystemExit('eco-slacks: %s has no slack rows' % path)
    return rows


def worst(rows, kind, checks, pattern):
    values = [slack for (path_kind, check, slack, endpoint) in rows
              if path_kind == kind and check in checks and fnmatch.fnmatchcase(endpoint, pattern)]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--mode', default='func')
    parser.add_argument('--slow', default='slow_1p08V_125C')
    parser.add_argument('--fast', default='fast_1p32V_m40C')
    parser.add_argument('patterns', nargs='+', help='endpoint pins, glob')
    args = parser.parse_args()

    tables = {}
    for name, run in (('before', args.before), ('after', args.after)):
        tables[name] = (slacks(run, args.mode, args.slow), slacks(run, args.mode, args.fast))
    print('.. list-table::')
    print('   :header-rows: 1')
    print('')
    for header in ('Endpoints', 'Setup, slow, before', 'Setup, slow, after', 'Hold, fast, before', 'Hold, fast, after'):
        print('   %s %s' % ('* -' if header == 'Endpoints' else '  -', header))
    for pattern in args.patterns + ['*']:
        cells = []
        for kind, corner in (('max', 0), ('min', 1)):
            for name in ('before', 'after'):
                value = worst(tables[name][corner], kind, ('setup', 'hold', 'output setup', 'output hold'),
                              pattern)
                cells.append(value)
        if pattern != '*' and all(value is None for value in cells):
            raise SystemExit('eco-slacks: no endpoint matches %s' % pattern)
        label = 'every endpoint' if pattern == '*' else '``%s``' % pattern
        print('   * - %s' % label)
        for value in cells:
            print('     - %s' % ('none' if value is None else '%+.3f ns' % value))


if __name__ == '__main__':
    main()
