#!/usr/bin/env python3
"""The hand-off loop report from a sign-off run: the worst setup and hold path of one path group at each corner,
copied from the sign-off timer's reports (RUN/timing/MODE/CORNER/setup.rpt and hold.rpt). The run must have
judged the layout named by --def and --gds, by their SHA-256 in its report.json; a missing report, path group or
input fails."""

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    with open(path, 'rb') as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def worst_path(report, group):
    """the first path of the group in a report, from its Startpoint line to its slack line"""
    lines = open(report).read().splitlines()
    start = None
    for index, line in enumerate(lines):
        if line.startswith('Startpoint:'):
            start = index
        elif start is not None and line.strip() == 'Path Group: %s' % group:
            for end in range(index, len(lines)):
                if lines[end].rstrip().endswith(('slack (MET)', 'slack (VIOLATED)')):
                    return lines[start:end + 1]
            raise SystemExit('loop-report: %s ends inside a path of %s' % (report, group))
    raise SystemExit('loop-report: %s has no path of the group %s' % (report, group))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--run', required=True, help='the sign-off run folder, build/signoff/NAME')
    parser.add_argument('--group', required=True)
    parser.add_argument('--mode', default='func')
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    report_json = os.path.join(args.run, 'report.json')
    if not os.path.exists(report_json):
        raise SystemExit('loop-report: %s is missing; run sign-off on the layout first' % report_json)
    report = json.load(open(report_json))
    inputs = report.get('inputs', {})
    for path in (args.def_file, args.gds):
        if inputs.get(path) != digest(path):
            raise SystemExit('loop-report: the run %s did not judge %s as it is now' % (args.run, path))

    text = ['Path group %s of mode %s: worst setup and hold path at each corner, copied by' % (args.group, args.mode),
            'scripts/loop_report_signoff.py from the sign-off run %s (signoff %s, verdict %s); do not edit.'
            % (args.run, report.get('version', '?'), report.get('verdict', '?')),
            'Timed by the sign-off timer.',
            'Inputs:',
            '  %s  %s' % (digest(args.def_file), args.def_file),
            '  %s  %s' % (digest(args.gds), args.gds),
            '']
    for corner in args.corners:
        folder = os.path.join(args.run, 'timing', args.mode, corner)
        text.append('corner %s: path group %s, worst setup path (max) and worst hold path (min)' % (corner, args.group))
        for kind in ('setup', 'hold'):
            path = os.path.join(folder, kind + '.rpt')
            if not os.path.exists(path):
                raise SystemExit('loop-report: %s is missing' % path)
            text.append('')
            text.extend(worst_path(path, args.group))
        text.append('')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(text) + '\n')


if __name__ == '__main__':
    main()
