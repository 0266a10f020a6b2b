#!/usr/bin/env python3
"""Tables of laypnr's slacks (scripts/timer_correlation.tcl) beside the sign-off timer's (sta.tsv).

Usage: timer_correlation.py SIGNOFF_TIMING_DIR OUT_DIR [--ends-setup N] [--ends-hold N] [--only STEM ...]

SIGNOFF_TIMING_DIR holds <corner>/sta.tsv of the sign-off run's functional mode. OUT_DIR holds the files
that scripts/timer_correlation.tcl wrote, one for each set-up, parasitics, scan setting, reading order,
session and corner, named SETUP_PARASITICS_scanSCAN_ORDER_SESSION_CORNER.tsv; --only keeps those of the
given stems (the name without _CORNER.tsv), in that order. The output is reStructuredText: per group and
set-up the worst slack of each timer and their difference, and per endpoint set the mean, spread and
largest of laypnr's slack less the sign-off's. Endpoint sets are the sign-off's N worst setup endpoints
at the slow corner and its N worst hold endpoints at the fast and at the slow corner. Exits with 1 if a
file is missing, a line is not understood, a stem has no file, or an endpoint of the sign-off has no
slack in a set-up's file where scan_en is 0.
"""
import argparse
import collections
import math
import pathlib
import re
import sys

CORNERS = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}
NAME = re.compile(r'^(?P<setup>.+)_(?P<spef>flow|so)_scan(?P<scan>free|0)_(?P<order>flow|signoff)_(?P<session>one|two)_(?P<corner>slow|fast)\.tsv$')


def fail(message):
    print(f'timer-correlation: fail, {message}', file=sys.stderr)
    sys.exit(1)


def row_group(group, check):
    # outputs and recovery/removal are told apart by their check, as the sign-off's items are
    return f'{group} (outputs)' if check.startswith('output') else group


def read_signoff(path):
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split('\t')
        if words[0] != 'slack':
            continue
        if len(words) != 7:
            fail(f'{path}:{number}: a slack line has {len(words)} fields, not 7')
        side, check, _, slack, end = words[1:6]
        ends[(side, check, end)] = float(slack)
    if not ends:
        fail(f'{path} has no slack lines')
    return ends


def read_laypnr(path):
    ends, groups, header = {}, {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split('\t')
        if words[0] == 'setup':
            header = words[1:]
        elif words[0] == 'end' and len(words) == 7:
            side, check, group, slack, end = words[1:6]
            ends[(side, check, end)] = (group, float(slack))
        elif words[0] == 'group' and len(words) == 4:
            groups[(words[1], words[2])] = float(words[3])
        elif words[0] == 'worst' and len(words) == 3:
            pass
        else:
            fail(f'{path}:{number}: line not understood')
    if header is None or not ends:
        fail(f'{path} has no set-up line or no endpoints')
    # the group lines and the endpoint lines must agree
    for (side, group), slack in groups.items():
        own = min(s for (sd, _, _), (g, s) in ends.items() if sd == side and g == group)
        if abs(own - slack) > 1e-6:
            fail(f'{path}: group {group} {side} is {slack} but its endpoints give {own}')
    return ends


def worst_by_group(ends, groups_of):
    worst = {}
    for key, slack in ends.items():
        side, check, _ = key
        if key not in groups_of:
            fail(f'endpoint {key} has no group')
        name = (side, row_group(groups_of[key], check))
        worst[name] = min(worst.get(name, math.inf), slack)
    return worst


def stats(values):
    mean = sum(values) / len(values)
    spread = math.sqrt(sum((v - mean) ** 2 for v in values) / len(values))
    worst = max(values, key=abs)
    return mean, spread, worst


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    line = lambda r: '  '.join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip()
    return '\n'.join([rule, line(header), rule] + [line(r) for r in rows] + [rule, ''])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('signoff', type=pathlib.Path)
    parser.add_argument('out', type=pathlib.Path)
    parser.add_argument('--ends-setup', type=int, default=200)
    parser.add_argument('--ends-hold', type=int, default=100)
    parser.add_argument('--only', nargs='+')
    args = parser.parse_args()

    signoff = {}
    for corner, name in CORNERS.items():
        path = args.signoff / name / 'sta.tsv'
        if not path.exists():
            fail(f'{path} is missing')
        signoff[corner] = read_signoff(path)

    runs = {}
    for path in sorted(args.out.glob('*.tsv')):
        match = NAME.match(path.name)
        if not match:
            fail(f'{path.name} is not named SETUP_PARASITICS_scanSCAN_ORDER_SESSION_CORNER.tsv')
        runs[(match['setup'], match['spef'], match['scan'], match['order'], match['session'], match['corner'])] = read_laypnr(path)
    if not runs:
        fail(f'{args.out} has no set-up files')
    stem = lambda key: f'{key[0]}_{key[1]}_scan{key[2]}_{key[3]}_{key[4]}'
    if args.only:
        for wanted in args.only:
            if not any(stem(key) == wanted for key in runs):
                fail(f'no file of the stem {wanted}')
        runs = {key: runs[key] for wanted in args.only for key in sorted(runs) if stem(key) == wanted}

    # The sign-off's report names no group; each of its endpoints takes the group that laypnr gives it
    # under the same constraints with scan_en at 0, as the sign-off's functional mode holds it.
    groups_of = {}
    for corner in CORNERS:
        for (setup, spef, scan, order, session, c), ends in runs.items():
            if c == corner and scan == '0':
                for key, (group, _) in ends.items():
                    groups_of.setdefault((corner,) + key, group)

    sets = {
        ('slow', 'max'): sorted((k for k in signoff['slow'] if k[0] == 'max'), key=signoff['slow'].get)[:args.ends_setup],
        ('fast', 'min'): sorted((k for k in signoff['fast'] if k[0] == 'min'), key=signoff['fast'].get)[:args.ends_hold],
        ('slow', 'min'): sorted((k for k in signoff['slow'] if k[0] == 'min'), key=signoff['slow'].get)[:args.ends_hold],
    }

    for corner in CORNERS:
        mapping = {k[1:]: g for k, g in groups_of.items() if k[0] == corner}
        so_worst = worst_by_group(signoff[corner], mapping)
        for side in ('max', 'min'):
            names = sorted(n for s, n in so_worst if s == side)
            print(f'Worst {"setup" if side == "max" else "hold"} slack, {corner} corner (ns)\n')
            rows = [['sign-off', '', '', '', ''] + [f'{so_worst[(side, n)]:.3f}' for n in names]]
            for (setup, spef, scan, order, session, c), ends in runs.items():
                if c != corner:
                    continue
                flat = {k: s for k, (g, s) in ends.items()}
                own = {k: g for k, (g, s) in ends.items()}
                worst = worst_by_group(flat, own)
                rows.append([setup, spef, scan, order, session] + [
                    f'{worst[(side, n)]:.3f} ({worst[(side, n)] - so_worst[(side, n)]:+.3f})' if (side, n) in worst else 'none'
                    for n in names])
            print(table(['set-up', 'parasitics', 'scan_en', 'order', 'session'] + names, rows))

    for (corner, side), keys in sets.items():
        print(f'Endpoints, {corner} corner, the sign-off\'s {len(keys)} worst {"setup" if side == "max" else "hold"} ends: '
              f'laypnr less sign-off (ns)\n')
        rows = []
        for (setup, spef, scan, order, session, c), ends in runs.items():
            if c != corner:
                continue
            diffs = []
            for key in keys:
                if key not in ends:
                    if scan == 'free':
                        continue
                    fail(f'{setup} {spef} scan {scan} {order} {session} {corner}: no slack at {key}')
                diffs.append(ends[key][1] - signoff[corner][key])
            mean, spread, worst = stats(diffs)
            rows.append([setup, spef, scan, order, session, len(diffs), f'{mean:+.3f}', f'{spread:.3f}', f'{worst:+.3f}'])
        print(table(['set-up', 'parasitics', 'scan_en', 'order', 'session', 'ends', 'mean', 'spread', 'largest'], rows))


if __name__ == '__main__':
    main()
