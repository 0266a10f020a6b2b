#!/usr/bin/env python3
"""Tables of the layout tool's slacks (tools/timer_correlation.tcl) beside the sign-off timer's (sta.tsv).

Usage: timer_correlation.py SIGNOFF_TIMING_DIR OUT_DIR [--ends-setup N] [--ends-hold N] [--only STEM ...]
                            [--label NAME] [--beside NAME SIGNOFF_TIMING_DIR OUT_DIR]
                            [--clock-report NAME ROUTE_CLOCK_TXT] [--variants FILE ...]
                            [--tables groups memories variants]

SIGNOFF_TIMING_DIR holds <corner>/sta.tsv of the sign-off run's functional mode. OUT_DIR holds the files
that tools/timer_correlation.tcl wrote, one for each set-up, parasitics, scan setting, reading order,
session and corner, named SETUP_PARASITICS_scanSCAN_ORDER_SESSION_CORNER.tsv; --only keeps those of the
given stems (the name without _CORNER.tsv), in that order. The output is reStructuredText: per group and
set-up the worst slack of each timer and their difference, and per endpoint set the mean, spread and
largest of the layout tool's slack less the sign-off's. Endpoint sets are the sign-off's N worst setup endpoints
at the slow corner and its N worst hold endpoints at the fast and at the slow corner. Exits with 1 if a
file is missing, a line is not understood, a stem has no file, or an endpoint of the sign-off has no
slack in a set-up's file where scan_en is 0.

With --tables, only the tables named are written, for the pair given first (named by --label) and each
pair given by --beside, whose OUT_DIR is filtered by the same --only. groups: each group's worst slack by
the sign-off timer, setup and hold at both corners, one column a pair, each sign-off endpoint in the group
that the layout tool gives it. memories: for each memory (u_NAME.u_macro) the sign-off's worst setup slack of an
endpoint whose worst path starts at one of its A_DOUT pins, the endpoint of the worst one at the slow
corner, and the worst setup slack of its own input pins, at both corners; with --clock-report, the lead of
the memory's clock on its registers and on its group at the slow corner from the flow's clock report
(scripts/clock_report.tcl). variants: the files of tools/grade_tables.tcl given by --variants, each
group's worst setup slack a column, then each file's worst endpoints and its hresetn path; the two
directories are not read for it. These tables exit with 1 as well if a memory has no such path or no row
in the clock report, or a variants file lacks a line or has one that is not understood.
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


def read_flow_timer(path):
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
    parser.add_argument('--label')
    parser.add_argument('--beside', nargs=3, action='append', metavar=('NAME', 'SIGNOFF_TIMING_DIR', 'OUT_DIR'))
    parser.add_argument('--clock-report', nargs=2, action='append', metavar=('NAME', 'ROUTE_CLOCK_TXT'))
    parser.add_argument('--variants', nargs='+', type=pathlib.Path)
    parser.add_argument('--tables', nargs='+', choices=('groups', 'memories', 'variants'))
    args = parser.parse_args()
    if args.tables:
        tables(args)
        return
    if args.label or args.beside or args.clock_report or args.variants:
        fail('--label, --beside, --clock-report and --variants go with --tables')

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
        runs[(match['setup'], match['spef'], match['scan'], match['order'], match['session'], match['corner'])] = read_flow_timer(path)
    if not runs:
        fail(f'{args.out} has no set-up files')
    stem = lambda key: f'{key[0]}_{key[1]}_scan{key[2]}_{key[3]}_{key[4]}'
    if args.only:
        for wanted in args.only:
            if not any(stem(key) == wanted for key in runs):
                fail(f'no file of the stem {wanted}')
        runs = {key: runs[key] for wanted in args.only for key in sorted(runs) if stem(key) == wanted}

    # The sign-off's report names no group; each of its endpoints takes the group that the layout tool gives it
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
              f'layout tool less sign-off (ns)\n')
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


MEMORIES = ('zmem0', 'zmem1', 'zmem2', 'imem0', 'imem1', 'vmem', 'lmem')
CLOCK_HEADER = 'memory corner clock_ns regs_ns lead_ns group_ns lead_ns skew_ns'.split()


def read_signoff_starts(path):
    # the same slack lines as read_signoff, with the startpoint kept
    starts = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split('\t')
        if words[0] != 'slack':
            continue
        if len(words) != 7:
            fail(f'{path}:{number}: a slack line has {len(words)} fields, not 7')
        side, check, _, slack, end, start = words[1:7]
        starts.append((side, check, float(slack), end, start))
    if not starts:
        fail(f'{path} has no slack lines')
    return starts


def read_clock_report(path):
    # the memory table of the flow's clock report: each memory's clock arrival, its registers' and its group's
    if not path.exists():
        fail(f'{path} is missing')
    rows, inside = {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words == CLOCK_HEADER:
            inside = True
            continue
        if not inside:
            continue
        if not words:
            break
        if len(words) != 8:
            fail(f'{path}:{number}: a memory line has {len(words)} fields, not 8')
        try:
            rows[(words[0], words[1])] = [float(w) for w in words[2:]]
        except ValueError:
            fail(f'{path}:{number}: line not understood')
    if not rows:
        fail(f'{path} has no memory table')
    return rows


def pair_groups(signoff_dir, out_dir, only):
    # the sign-off's worst slack per group and check, its endpoints grouped as the layout tool groups them with scan_en at 0
    runs = {}
    for path in sorted(out_dir.glob('*.tsv')):
        match = NAME.match(path.name)
        if not match:
            fail(f'{path.name} is not named SETUP_PARASITICS_scanSCAN_ORDER_SESSION_CORNER.tsv')
        stem = f"{match['setup']}_{match['spef']}_scan{match['scan']}_{match['order']}_{match['session']}"
        if only and stem not in only:
            continue
        if match['scan'] == '0':
            runs.setdefault(match['corner'], []).append(read_flow_timer(path))
    worst = {}
    for corner, name in CORNERS.items():
        path = signoff_dir / name / 'sta.tsv'
        if not path.exists():
            fail(f'{path} is missing')
        if corner not in runs:
            fail(f'{out_dir} has no set-up file with scan_en at 0 at the {corner} corner')
        mapping = {}
        for ends in runs[corner]:
            for key, (group, _) in ends.items():
                mapping.setdefault(key, group)
        for (side, group), slack in worst_by_group(read_signoff(path), mapping).items():
            worst[(corner, side, group)] = slack
    return worst


def groups_table(pairs, only):
    worst = {label: pair_groups(signoff, out, only) for label, signoff, out in pairs}
    names = sorted({g for w in worst.values() for (_, _, g) in w})
    columns = [(corner, side, label) for corner in CORNERS for side in ('max', 'min') for label, _, _ in pairs]
    header = ['group'] + [f'{corner} {"setup" if side == "max" else "hold"} {label}' for corner, side, label in columns]
    rows = [[name] + [f'{worst[label][(corner, side, name)]:.3f}' if (corner, side, name) in worst[label] else 'none'
                      for corner, side, label in columns] for name in names]
    print('Worst slack by the sign-off timer per group (ns)\n')
    print(table(header, rows))


def memories_table(pairs, clock_reports):
    rows = []
    for label, signoff, _ in pairs:
        starts = {}
        for corner, name in CORNERS.items():
            path = signoff / name / 'sta.tsv'
            if not path.exists():
                fail(f'{path} is missing')
            starts[corner] = read_signoff_starts(path)
        leads = read_clock_report(clock_reports[label]) if label in clock_reports else None
        for memory in MEMORIES:
            macro = f'u_{memory}.u_macro'
            row = [label, macro]
            for corner in CORNERS:
                reads = [(slack, end) for side, check, slack, end, start in starts[corner]
                         if side == 'max' and check == 'setup' and start.startswith(f'{macro}/A_DOUT')]
                writes = [(slack, end) for side, check, slack, end, start in starts[corner]
                          if side == 'max' and check == 'setup' and end.startswith(f'{macro}/')]
                if not reads or not writes:
                    fail(f'{label}: {macro} has no setup path {"from its A_DOUT pins" if not reads else "into its pins"} at the {corner} corner')
                read, write = min(reads), min(writes)
                row += [f'{read[0]:.3f}', len(reads)] + ([read[1]] if corner == 'slow' else []) + [f'{write[0]:.3f}']
            if leads is not None:
                if (macro, 'slow') not in leads:
                    fail(f'{clock_reports[label]} has no row of {macro} at the slow corner')
                clock, _, on_registers, _, on_group, _ = leads[(macro, 'slow')]
                row += [f'{clock:.3f}', f'{on_registers:.3f}', f'{on_group:.3f}']
            else:
                row += ['', '', '']
            rows.append(row)
    header = ['level', 'memory', 'read slow', 'ends', 'worst read endpoint, slow', 'inputs slow',
              'read fast', 'ends', 'inputs fast', 'clock slow', 'lead on registers', 'lead on group']
    print('Memory read and input paths, setup slack by the sign-off timer, and the memory lead of the flow\'s '
          'clock report (ns)\n')
    print(table(header, rows))


def tables(args):
    only = set(args.only) if args.only else None
    pairs = [(args.label or 'first', args.signoff, args.out)] + [
        (label, pathlib.Path(signoff), pathlib.Path(out)) for label, signoff, out in (args.beside or [])]
    clock_reports = {label: pathlib.Path(path) for label, path in (args.clock_report or [])}
    for label in clock_reports:
        if label not in {p[0] for p in pairs}:
            fail(f'--clock-report names {label}, which no pair has')
    if 'groups' in args.tables:
        groups_table(pairs, only)
    if 'memories' in args.tables:
        memories_table(pairs, clock_reports)
    if 'variants' in args.tables:
        if not args.variants:
            fail('--tables variants needs --variants')
        variants_table(args.variants)


def read_variant(path):
    # a file of tools/grade_tables.tcl
    if not path.exists():
        fail(f'{path} is missing')
    facts = {'group': {}, 'end': []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split('\t')
        try:
            if words[0] == 'setup' and len(words) == 6:
                facts['setup'] = words[1:]
            elif words[0] == 'group' and len(words) == 3:
                facts['group'][words[1]] = float(words[2])
            elif words[0] == 'failing' and len(words) == 2:
                facts['failing'] = int(words[1])
            elif words[0] == 'end' and len(words) == 6:
                facts['end'].append((int(words[1]), words[2], float(words[3]), words[4], words[5]))
            elif words[0] == 'hresetn' and len(words) == 6:
                facts['hresetn'] = (int(words[1]), float(words[2]), float(words[4]), words[5])
            elif words[0] == 'worst' and len(words) == 2:
                facts['worst'] = float(words[1])
            else:
                fail(f'{path}:{number}: line not understood')
        except ValueError:
            fail(f'{path}:{number}: line not understood')
    for key in ('setup', 'failing', 'hresetn', 'worst'):
        if key not in facts:
            fail(f'{path} has no {key} line')
    if not facts['group'] or not facts['end']:
        fail(f'{path} has no group or no endpoint lines')
    if abs(min(facts['group'].values()) - facts['worst']) > 1e-6:
        fail(f'{path}: the worst slack is not the least of its groups')
    return facts


def variants_table(paths):
    runs = [read_variant(path) for path in paths]
    name = lambda run: ' '.join([run['setup'][0], pathlib.Path(run['setup'][1]).stem, f'scan_en {run["setup"][3]}'])
    groups = sorted({g for run in runs for g in run['group']})
    header = ['variant', 'database', 'scan_en', 'lead'] + groups + ['failing ends']
    rows = [[run['setup'][0], pathlib.Path(run['setup'][1]).name, run['setup'][3], run['setup'][4]] +
            [f'{run["group"][g]:.3f}' if g in run['group'] else 'none' for g in groups] + [run['failing']] for run in runs]
    print('Worst setup slack per group at the slow corner (ns)\n')
    print(table(header, rows))
    rows = []
    for run in runs:
        for rank, group, slack, end, start in sorted(run['end']):
            rows.append([name(run), rank, group, f'{slack:.3f}', end, start])
    print('Worst setup endpoints at the slow corner (ns)\n')
    print(table(['variant', 'rank', 'group', 'slack', 'endpoint', 'startpoint'], rows))
    rows = [[name(run), run['hresetn'][0], f'{run["hresetn"][1]:.3f}', f'{run["hresetn"][2]:.3f}', run['hresetn'][3]]
            for run in runs]
    print('Path from hresetn into the clk domain at the slow corner (ns)\n')
    print(table(['variant', 'periods', 'bound', 'slack', 'endpoint'], rows))


if __name__ == '__main__':
    main()
