#!/usr/bin/env python3
"""One setup path in several timers' reports (report_checks -format full_clock_expanded -fields {slew cap input_pins
fanout}), stage by stage: the launch clock's arrival at the start register, then each cell of the data path with its
cell delay and the wire delay into the next pin, the capture clock's arrival less the period, the uncertainty, the
clock reconvergence pessimism, the library setup time and the slack. Prints a reStructuredText table with one column a
report (NAME=FILE). Fails if a report has no path, if the reports' data paths go through other pins, or on a line of
the path that it cannot read. Used by runs/eco-timer.rst."""

import re
import sys

ROW = re.compile(r'^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$')
TERM = re.compile(r'^\s*([-\d.]+)\s+([-\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)\s*$')
EDGE = re.compile(r'^\s*([-\d.]+)\s+([-\d.]+)\s+clock \S+ \(rise edge\)\s*$')
SLACK = re.compile(r'^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)\s*$')


def fail(message):
    print('path-stages: FAIL, %s' % message)
    sys.exit(1)


def read(path):
    lines = open(path).read().splitlines()
    start = end = None
    for line in lines:
        if line.startswith('Startpoint: '):
            start = line.split()[1]
        if line.startswith('Endpoint: '):
            end = line.split()[1]
    if start is None or end is None:
        fail('%s holds no path' % path)
    result = {'launch': [], 'capture': [], 'terms': {}, 'slack': None, 'period': None}
    part = None
    for line in lines:
        edge = EDGE.match(line)
        if edge:
            part = 'launch' if part is None else 'capture'
            if part == 'capture':
                result['period'] = float(edge.group(2))
            continue
        if 'data arrival time' in line and part == 'launch':
            part = 'done_launch'
            continue
        row = ROW.match(line)
        if row and part in ('launch', 'capture'):
            result[part].append({'pin': row.group(7), 'cell': row.group(8), 'output': row.group(1) is not None,
                                 'delay': float(row.group(4)), 'time': float(row.group(5))})
            continue
        term = TERM.match(line)
        if term and part == 'capture':
            result['terms'][term.group(3)] = float(term.group(1))
            continue
        slack = SLACK.match(line)
        if slack:
            result['slack'] = float(slack.group(1))
    if result['slack'] is None or result['period'] is None:
        fail('%s has no slack or no capture edge' % path)
    clock_pin = start + '/CLK'
    pins = [row['pin'] for row in result['launch']]
    if clock_pin not in pins:
        fail('%s: the launch path has no %s' % (path, clock_pin))
    index = pins.index(clock_pin)
    result['arrival'] = result['launch'][index]['time']
    result['data'] = result['launch'][index + 1:]
    end_clock = end + '/CLK'
    capture_pins = [row['pin'] for row in result['capture']]
    if end_clock not in capture_pins:
        fail('%s: the capture path has no %s' % (path, end_clock))
    result['capture_arrival'] = result['capture'][capture_pins.index(end_clock)]['time'] - result['period']
    return result


def main():
    reports = []
    for argument in sys.argv[1:]:
        if '=' not in argument:
            fail('argument %s is not NAME=FILE' % argument)
        name, path = argument.split('=', 1)
        reports.append((name, read(path)))
    if not reports:
        fail('no report given')
    first = [row['pin'] for row in reports[0][1]['data']]
    for name, report in reports[1:]:
        if [row['pin'] for row in report['data']] != first:
            fail('the data path of %s goes through other pins than that of %s' % (name, reports[0][0]))
    rows = [('launch clock at the start register', [report['arrival'] for _, report in reports])]
    data = [report['data'] for _, report in reports]
    for position, row in enumerate(data[0]):
        if not row['output']:
            continue
        cell = [path[position]['delay'] for path in data]
        wire = [path[position + 1]['delay'] if position + 1 < len(path) else 0.0 for path in data]
        label = '``%s`` (%s)' % (row['pin'].rsplit('/', 1)[0], row['cell'].replace('sg13g2_', ''))
        rows.append((label + ', cell', cell))
        rows.append((label + ', wire', wire))
    rows.append(('capture clock less the period', [report['capture_arrival'] for _, report in reports]))
    for term in ('clock uncertainty', 'clock reconvergence pessimism', 'library setup time'):
        rows.append((term, [report['terms'].get(term, 0.0) for _, report in reports]))
    rows.append(('slack', [report['slack'] for _, report in reports]))
    print('.. list-table::')
    print('   :header-rows: 1')
    print('')
    print('   * - Stage')
    for name, _ in reports:
        print('     - %s' % name)
    for label, values in rows:
        print('   * - %s' % label)
        for value in values:
            print('     - %.3f' % value)


if __name__ == '__main__':
    main()
