#!/usr/bin/env python3
"""Every endpoint's slack in the flow's last reading against the sign-off timer's (make check-endpoints).

Reads the endpoint file of tools/endpoint_slacks.tcl (side, corner, slack in ns, endpoint pin or port; one line an
endpoint, side and corner, the final layout timed as flow/finish.tcl loads it) and the sign-off run's timing tables
(RUN/timing/func/CORNER/sta.tsv, one slack line an endpoint and side), and takes for each endpoint the offset, the
flow's slack less the sign-off timer's, for setup and hold at the slow and at the fast corner. An offset above the
recorded maximum means that the flow reads more slack than the sign-off timer by more than was recorded, and fails
the check. Offsets below the recorded minimum cost no margin; they are listed by kind of endpoint with the cause
found for that kind. The check also fails on a missing file, an unparsed or repeated line, an empty file, a sign-off
table without its closing line, a sign-off run that did not judge the layout as it is now (--layout, by the SHA-256
digests of report.json 'inputs'), and an endpoint that one side times and the other does not. --table prints a
reStructuredText table of the summary."""

import argparse
import hashlib
import json
import os
import sys

# recorded offsets of the matched set-up (tools/timing_matched.tcl), flow less sign-off, ns: each limit is the
# extreme over both records, their group worst slacks and worst endpoints, with both corners loaded where both
# are given, but the setup minimum at the slow corner, which is the endpoints' figure of runs/timer-correlation.rst
# (its clk outputs read -0.135 with two corners), and the hold maximum at the slow corner, which is the largest
# offset over every endpoint of the speed grade's final layout
#   (side, corner): (minimum, source of the minimum, maximum, source of the maximum)
RECORDED = {
    ('max', 'slow'): (-0.102, "runs/timer-correlation.rst, Result: the sign-off's 200 worst setup endpoints at the "
                              "slow corner, largest value -0.102 ns with two corners",
                      +0.074, "runs/timer-correlation.rst, Result: residual offset table, asynchronous, slow setup"),
    ('min', 'slow'): (-0.169, "runs/zbs_150-tables.rst, Tables: Worst hold slack, slow corner, grade_150 with two "
                              "corners, hclk (outputs)",
                      +0.072, "runs/zbs_120.rst, Endpoint offsets: the speed grade's final layout, every endpoint, "
                              "hold at the slow corner (inputs on hclk); the group worst slacks of "
                              "runs/zbs_150-tables.rst gave +0.060"),
    ('min', 'fast'): (-0.068, "runs/zbs_150-tables.rst, Tables: Worst hold slack, fast corner, grade_150 with two "
                              "corners, hclk (outputs)",
                      +0.037, "runs/zbs_150-tables.rst, Tables: Endpoints, fast corner, the sign-off's 100 worst "
                              "hold ends, largest value"),
    ('max', 'fast'): (-0.060, "runs/timer-correlation.rst, Result: setup at the fast corner, clk outputs with two "
                              "corners",
                      +0.091, "runs/timer-correlation.rst, Result: setup at the fast corner, asynchronous"),
}
CHECKS = [('max', 'slow'), ('min', 'slow'), ('min', 'fast'), ('max', 'fast')]
CHECK_NAMES = {'max': 'setup', 'min': 'hold'}
SIGNOFF_CORNERS = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}

# kinds of endpoint, by the name of the pin on the kit's cells, and the cause of a reading below the recorded
# minimum, as traced on the speed grade zbs_150's final layout against its sign-off run build/signoff/zbs_150
KINDS = ['output port', 'register data pin', 'memory pin', 'clock-gate enable', 'asynchronous reset/set pin', 'other']
CAUSES = {
    'output port':
        "The port delays refer to a register's clock pin (at_mean_arrival), and the sign-off timer takes that pin's "
        "late arrival for setup and its early arrival for hold with no reconvergence credit, where the layout tool "
        "derates it as a capturing clock (early for setup, late for hold) and credits back only the clock path "
        "shared with the launching register; it also picks another reference register, choosing over both corners "
        "before the parasitics are read (zbs_150, clk at the slow corner: 0.141 ns of derate less credit, and "
        "0.04 ns from the other register).",
    'register data pin':
        "The layout tool's extraction reads about 3 % more capacitance on short nets than the sign-off's, which "
        "slows every cell by a few picoseconds; on the lanes' paths of 30 stages that takes up to 0.10 ns of setup "
        "slack at the slow corner.",
    'memory pin':
        "The memories' data and byte-enable inputs are driven over long nets, on which the layout tool's "
        "extraction reads much less resistance than the sign-off's (net2885 on zbs_150: 1019 against 1781 ohms at "
        "equal capacitance), so their data arrive up to 0.10 ns earlier in the flow: less hold slack, more setup "
        "slack.",
    'clock-gate enable': None,
    'asynchronous reset/set pin': None,
    'other': None,
}
NOT_TRACED = "No cause was traced for this kind."


def fail(message):
    print('endpoints: FAIL, %s' % message)
    sys.exit(1)


def kind_of(endpoint):
    """The kind of an endpoint by its name: a port has no instance, the rest by the pin of the kit's cell."""
    if '/' not in endpoint:
        return 'output port'
    pin = endpoint.rsplit('/', 1)[1]
    if pin in ('RESET_B', 'SET_B'):
        return 'asynchronous reset/set pin'
    if pin.startswith('A_'):
        return 'memory pin'
    if pin == 'GATE':
        return 'clock-gate enable'
    if pin in ('D', 'SCD', 'SCE'):
        return 'register data pin'
    return 'other'


def flow_slacks(path):
    if not os.path.exists(path):
        fail('%s is missing' % path)
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        try:
            if len(fields) != 4 or (fields[0], fields[1]) not in RECORDED or not fields[3]:
                raise ValueError
            value = float(fields[2])
        except ValueError:
            fail('%s:%d is not a line of the endpoint file' % (path, number))
        key = (fields[0], fields[1], fields[3])
        if key in slacks:
            fail('%s:%d repeats %s %s %s' % (path, number, *key))
        slacks[key] = value
    if not slacks:
        fail('%s has no endpoint' % path)
    return slacks


def signoff_slacks(run):
    """Worst slack an endpoint and side from the sign-off's tables, and its check and startpoint."""
    slacks = {}
    for corner, name in SIGNOFF_CORNERS.items():
        path = os.path.join(run, 'timing', 'func', name, 'sta.tsv')
        if not os.path.exists(path):
            fail('%s is missing' % path)
        worst = {}
        ended = False
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip('\n').split('\t')
            ended = fields == ['end']
            try:
                if fields[0] == 'worst':
                    worst[fields[1]] = float(fields[2])
                if fields[0] != 'slack':
                    continue
                if len(fields) != 7 or fields[1] not in CHECK_NAMES or not fields[5]:
                    raise ValueError
                value = float(fields[4])
            except (ValueError, IndexError):
                fail('%s:%d is not a line of the timing table' % (path, number))
            key = (fields[1], corner, fields[5])
            if key not in slacks or value < slacks[key][0]:
                slacks[key] = (value, fields[2], fields[6])
        if not ended:
            fail('%s does not end with its closing line' % path)
        for side in CHECK_NAMES:
            values = [value for key, (value, check, start) in slacks.items() if key[:2] == (side, corner)]
            if not values:
                fail('%s has no %s slack line' % (path, side))
            if side not in worst or abs(min(values) - worst[side]) > 1e-6:
                fail('%s: the worst %s slack line does not match its slack lines' % (path, side))
    return slacks


def check_layout(run, layout):
    report_json = os.path.join(run, 'report.json')
    if not os.path.exists(report_json):
        fail('%s is missing' % report_json)
    inputs = json.load(open(report_json)).get('inputs', {})
    for path in layout:
        if not os.path.exists(path) or inputs.get(path) != hashlib.sha256(open(path, 'rb').read()).hexdigest():
            fail('the sign-off run %s did not judge %s as it is now' % (run, path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--endpoints', required=True, help='the file of tools/endpoint_slacks.tcl')
    parser.add_argument('--signoff', required=True, help='the sign-off run folder')
    parser.add_argument('--layout', nargs='+', required=True,
                        help='files of the layout (final.def, final.gds) that the sign-off run must have judged')
    parser.add_argument('--name', default='')
    parser.add_argument('--table', action='store_true')
    parser.add_argument('--limit', type=int, default=200,
                        help='endpoints listed at most for each check above the maximum and each kind below the '
                             'minimum (0: all)')
    args = parser.parse_args()

    check_layout(args.signoff, args.layout)
    flow = flow_slacks(args.endpoints)
    signoff = signoff_slacks(args.signoff)

    print('endpoints: %s, flow less sign-off, recorded offsets in ns' % args.name)
    for side, corner in CHECKS:
        low, low_source, high, high_source = RECORDED[(side, corner)]
        print('endpoints:   %s %s from %+.3f (%s) to %+.3f (%s)' % (CHECK_NAMES[side], corner, low, low_source, high,
                                                                   high_source))

    # The sign-off tables hold one line an endpoint and side for every endpoint that they time, so both timers
    # must time the same endpoints. One that only one of them times is a difference of constraints or netlist.
    only_flow = sorted(key for key in flow if key not in signoff)
    only_signoff = sorted(key for key in signoff if key not in flow)
    rows = []
    above = []
    below = []
    for side, corner in CHECKS:
        low, _, high, _ = RECORDED[(side, corner)]
        keys = sorted(key for key in flow if key[:2] == (side, corner) and key in signoff)
        timed = sum(1 for key in signoff if key[:2] == (side, corner))
        listed = sum(1 for key in flow if key[:2] == (side, corner))
        if not keys:
            fail('no %s endpoint at the %s corner is in both files' % (CHECK_NAMES[side], corner))
        offsets = {key: flow[key] - signoff[key][0] for key in keys}
        high_keys = [key for key in keys if offsets[key] > high]
        low_keys = [key for key in keys if offsets[key] < low]
        above += [(key, offsets[key]) for key in high_keys]
        below += [(key, offsets[key]) for key in low_keys]
        row = {'check': CHECK_NAMES[side], 'corner': corner, 'compared': len(keys), 'flow': listed, 'signoff': timed,
               'low': min(offsets.values()), 'high': max(offsets.values()), 'recorded': (low, high),
               'above': len(high_keys), 'below': len(low_keys)}
        rows.append(row)
        print('endpoints: %s %s, %d compared of %d in the flow file and %d in the sign-off table, offset %+.3f to '
              '%+.3f ns, %d above the recorded maximum %+.3f, %d below the recorded minimum %+.3f'
              % (row['check'], corner, len(keys), listed, timed, row['low'], row['high'], len(high_keys), high,
                 len(low_keys), low))

    for side, corner in CHECKS:
        items = sorted((item for item in above if item[0][:2] == (side, corner)), key=lambda item: -item[1])
        for (side, corner, endpoint), offset in items[:args.limit or None]:
            value, check, start = signoff[(side, corner, endpoint)]
            print('endpoints: above the recorded maximum: %s %s %+.4f ns %s (%s), flow %.4f, sign-off %.4f, its %s '
                  'path from %s' % (CHECK_NAMES[side], corner, offset, endpoint, kind_of(endpoint),
                                    flow[(side, corner, endpoint)], value, check, start))
        if args.limit and len(items) > args.limit:
            print('endpoints: above the recorded maximum: %s %s, %d more not listed'
                  % (CHECK_NAMES[side], corner, len(items) - args.limit))

    for kind in KINDS:
        items = sorted((item for item in below if kind_of(item[0][2]) == kind), key=lambda item: item[1])
        if not items:
            continue
        counts = ', '.join('%s %s %d' % (CHECK_NAMES[side], corner, sum(1 for item in items if item[0][:2] == (side, corner)))
                           for side, corner in CHECKS if any(item[0][:2] == (side, corner) for item in items))
        print('endpoints: below the recorded minimum, %s: %d (%s)' % (kind, len(items), counts))
        print('endpoints:   cause: %s' % (CAUSES[kind] or NOT_TRACED))
        for (side, corner, endpoint), offset in items[:args.limit or None]:
            value, check, start = signoff[(side, corner, endpoint)]
            print('endpoints:   %s %s %+.4f ns %s, flow %.4f, sign-off %.4f, its %s path from %s'
                  % (CHECK_NAMES[side], corner, offset, endpoint, flow[(side, corner, endpoint)], value, check, start))
        if args.limit and len(items) > args.limit:
            print('endpoints:   %d more not listed' % (len(items) - args.limit))

    if args.table:
        print('')
        print('.. list-table::')
        print('   :header-rows: 1')
        print('')
        headers = ['Check', 'Corner', 'Endpoints compared', 'Offset', 'Recorded', 'Above the maximum',
                   'Below the minimum']
        for number, header in enumerate(headers):
            print('   %s %s' % ('* -' if number == 0 else '  -', header))
        for row in rows:
            cells = [row['check'], row['corner'], str(row['compared']), '%+.3f to %+.3f' % (row['low'], row['high']),
                     '%+.3f to %+.3f' % row['recorded'], str(row['above']), str(row['below'])]
            for number, cell in enumerate(cells):
                print('   %s %s' % ('* -' if number == 0 else '  -', cell))
        print('')

    problems = []
    if above:
        (side, corner, endpoint), offset = max(above, key=lambda item: item[1])
        problems.append('%d offsets above the recorded maximum (largest %s %s %+.4f ns at %s)'
                        % (len(above), CHECK_NAMES[side], corner, offset, endpoint))
    if only_flow:
        side, corner, endpoint = only_flow[0]
        problems.append('%d endpoints of the flow file not in the sign-off tables (e.g. %s %s %s)'
                        % (len(only_flow), CHECK_NAMES[side], corner, endpoint))
    if only_signoff:
        side, corner, endpoint = only_signoff[0]
        problems.append('%d endpoints of the sign-off tables not in the flow file (e.g. %s %s %s)'
                        % (len(only_signoff), CHECK_NAMES[side], corner, endpoint))
    if problems:
        fail('%s: %s' % (args.name, '; '.join(problems)))
    print('endpoints: PASS, %s: %d endpoint slacks within the recorded maximum, %d below the recorded minimum listed'
          % (args.name, sum(row['compared'] for row in rows), len(below)))


if __name__ == '__main__':
    main()
