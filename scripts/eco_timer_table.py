#!/usr/bin/env python3
"""The ECO stage's slacks on its changed endpoints against the sign-off timer's (make eco-timer-check).

Reads the endpoint file that flow/functional_eco.tcl writes (reports/ECO_endpoints.tsv: side, corner, slack in ns,
endpoint pin, startpoint) and the sign-off run's timing tables (RUN/timing/func/CORNER/sta.tsv), and takes for each
endpoint the worst setup slack at the slow corner and the worst hold slack at the fast corner in each. The offset is
the layout tool's slack less the sign-off timer's. It passes when every offset lies within the offsets recorded for
the matched set-up (runs/timer-correlation.rst and runs/zbs_150-tables.rst), and fails on an endpoint that the
sign-off does not time, an unparsed line, an empty file, or an offset outside them. --before adds the same
endpoints under another set-up (tools/eco_endpoints.tcl) as a column. --table prints a reStructuredText table."""

import argparse
import hashlib
import json
import os
import sys

# recorded offsets of the matched set-up, ns: setup from -0.102 (the largest endpoint difference on the 200 worst
# setup endpoints with both corners loaded, runs/timer-correlation.rst) to +0.074 (asynchronous group,
# runs/timer-correlation.rst); hold from -0.169 to +0.060 (the grade's groups, runs/zbs_150-tables.rst)
OFFSETS = {'max': (-0.102, 0.074), 'min': (-0.169, 0.060)}
CORNERS = {'max': 'slow_1p08V_125C', 'min': 'fast_1p32V_m40C'}


def fail(message):
    print('eco-timer: FAIL, %s' % message)
    sys.exit(1)


def flow_slacks(path):
    if not os.path.exists(path):
        fail('%s is missing' % path)
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 5 or fields[0] not in CORNERS or fields[1] != {'max': 'slow', 'min': 'fast'}[fields[0]]:
            fail('%s:%d is not a line of the endpoint file' % (path, number))
        key = (fields[0], fields[3])
        value = float(fields[2])
        slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        fail('%s has no endpoint' % path)
    return slacks


def signoff_slacks(run):
    slacks = {}
    for side, corner in CORNERS.items():
        path = os.path.join(run, 'timing', 'func', corner, 'sta.tsv')
        if not os.path.exists(path):
            fail('%s is missing' % path)
        rows = 0
        for line in open(path):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != side:
                continue
            key = (side, fields[5])
            value = float(fields[4])
            slacks[key] = min(value, slacks.get(key, value))
            rows += 1
        if not rows:
            fail('%s has no %s slack row' % (path, side))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--endpoints', required=True)
    parser.add_argument('--signoff', required=True, help='the sign-off run folder')
    parser.add_argument('--layout', nargs='+', default=[],
                        help='files of the layout (final.def, final.gds) that the sign-off run must have judged')
    parser.add_argument('--before', help='the same endpoints under another set-up')
    parser.add_argument('--name', default='')
    parser.add_argument('--table', action='store_true')
    args = parser.parse_args()

    report_json = os.path.join(args.signoff, 'report.json')
    if args.layout and not os.path.exists(report_json):
        fail('%s is missing' % report_json)
    for path in args.layout:
        inputs = json.load(open(report_json)).get('inputs', {})
        if not os.path.exists(path) or inputs.get(path) != hashlib.sha256(open(path, 'rb').read()).hexdigest():
            fail('the sign-off run %s did not judge %s as it is now' % (args.signoff, path))
    flow = flow_slacks(args.endpoints)
    signoff = signoff_slacks(args.signoff)
    before = flow_slacks(args.before) if args.before else {}
    missing = [key for key in flow if key not in signoff]
    if missing:
        fail('%d endpoints not timed by the sign-off, e.g. %s %s' % (len(missing), missing[0][0], missing[0][1]))
    if args.before and set(before) != set(flow):
        fail('%s and %s hold other endpoints' % (args.before, args.endpoints))
    outside = []
    rows = []
    for side in ('max', 'min'):
        keys = sorted(key for key in flow if key[0] == side)
        if not keys:
            fail('%s has no %s endpoint' % (args.endpoints, side))
        offsets = [flow[key] - signoff[key] for key in keys]
        low, high = OFFSETS[side]
        outside += [(key, offset) for key, offset in zip(keys, offsets) if not low <= offset <= high]
        worst = min(keys, key=lambda key: signoff[key])
        row = {'side': side, 'count': len(keys), 'low': min(offsets), 'high': max(offsets), 'worst': worst[1],
               'signoff': signoff[worst], 'flow': flow[worst]}
        if before:
            earlier = [before[key] - signoff[key] for key in keys]
            row.update(before_low=min(earlier), before_high=max(earlier), before_worst=before[worst])
        rows.append(row)
        print('eco-timer: %s %s %d endpoints, offset %+.3f to %+.3f ns (allowed %+.3f to %+.3f), worst by the sign-off '
              '%s %.3f ns, stage %.3f ns' % (args.name, 'setup' if side == 'max' else 'hold', len(keys), min(offsets),
                                             max(offsets), low, high, worst[1], signoff[worst], flow[worst]))
    if args.table:
        print('')
        print('.. list-table::')
        print('   :header-rows: 1')
        print('')
        headers = ['Layout', 'Check', 'Endpoints']
        if before:
            headers += ['Offset before']
        headers += ['Offset after', 'Worst endpoint by the sign-off', 'Sign-off']
        if before:
            headers += ['Stage before']
        headers += ['Stage after']
        for number, header in enumerate(headers):
            print('   %s %s' % ('* -' if number == 0 else '  -', header))
        for row in rows:
            cells = ['``%s``' % args.name, 'setup, slow' if row['side'] == 'max' else 'hold, fast', str(row['count'])]
            if before:
                cells.append('%+.3f to %+.3f' % (row['before_low'], row['before_high']))
            cells += ['%+.3f to %+.3f' % (row['low'], row['high']), '``%s``' % row['worst'], '%+.3f' % row['signoff']]
            if before:
                cells.append('%+.3f' % row['before_worst'])
            cells.append('%+.3f' % row['flow'])
            for number, cell in enumerate(cells):
                print('   %s %s' % ('* -' if number == 0 else '  -', cell))
    if outside:
        key, offset = min(outside, key=lambda item: item[1])
        fail('%d endpoint offsets outside the recorded ones, e.g. %s %s %+.3f ns' % (len(outside), key[0], key[1], offset))
    print('eco-timer: PASS, %s' % args.name)


if __name__ == '__main__':
    main()
