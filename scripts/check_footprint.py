#!/usr/bin/env python3
"""The footprint of a level's hand-off LEF against a reference level's: the same outline (SIZE, ORIGIN, CLASS)
and the same pins, each with its direction, use and port shapes (layer and rectangles), the supply pins' straps
included. The macro's own name may differ. Prints one PASS or FAIL line an item, then a status line; exits 1 on
any difference, on a file that cannot be read, and on a LEF in which no macro, outline or pin is found."""
import argparse
import re
import sys


def parse_lef(path):
    """Returns (outline, pins) of the single MACRO in a LEF; pins maps a name to its direction, use and sorted
    port shapes."""
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    macros = [line for line in lines if line.startswith('MACRO ')]
    if len(macros) != 1:
        raise ValueError(f'{path}: {len(macros)} MACRO statements, one expected')
    outline = {}
    pins = {}
    pin = None
    layer = None
    in_port = False
    for line in lines:
        words = line.rstrip(';').split()
        if not words:
            continue
        if pin is None:
            if words[0] in ('SIZE', 'ORIGIN', 'CLASS'):
                outline[words[0]] = ' '.join(words[1:])
            elif words[0] == 'PIN':
                pin = words[1]
                pins[pin] = {'direction': None, 'use': None, 'shapes': []}
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pins[pin]['shapes'].sort()
            pin = None
            in_port = False
        elif words[0] == 'DIRECTION':
            pins[pin]['direction'] = words[1]
        elif words[0] == 'USE':
            pins[pin]['use'] = words[1]
        elif words[0] == 'PORT':
            in_port = True
        elif words[0] == 'END' and in_port:
            in_port = False
        elif in_port and words[0] == 'LAYER':
            layer = words[1]
        elif in_port and words[0] == 'RECT':
            numbers = [float(value) for value in words[1:5]]
            pins[pin]['shapes'].append((layer, *[round(value, 3) for value in numbers]))
        elif in_port:
            raise ValueError(f'{path}: pin {pin}: unread port statement "{line}"')
    if 'SIZE' not in outline:
        raise ValueError(f'{path}: no SIZE')
    if not pins:
        raise ValueError(f'{path}: no PIN')
    for name, value in pins.items():
        if not value['shapes']:
            raise ValueError(f'{path}: pin {name} has no port shape')
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', required=True, help='the level\'s hand-off LEF')
    parser.add_argument('--reference', required=True, help='the reference level\'s hand-off LEF')
    args = parser.parse_args()
    try:
        outline, pins = parse_lef(args.lef)
        ref_outline, ref_pins = parse_lef(args.reference)
    except (OSError, ValueError) as error:
        print(f'footprint: FAIL, {error}')
        print('footprint: FAIL')
        return 1
    failed = 0

    def item(ok, text):
        nonlocal failed
        print(f'footprint: {"PASS" if ok else "FAIL"}, {text}')
        failed += 0 if ok else 1

    for key in ('SIZE', 'ORIGIN', 'CLASS'):
        item(outline.get(key) == ref_outline.get(key),
             f'{key} {outline.get(key)} against {ref_outline.get(key)}')
    missing = sorted(set(ref_pins) - set(pins))
    extra = sorted(set(pins) - set(ref_pins))
    item(not missing and not extra,
         f'{len(pins)} pins against {len(ref_pins)}' + (f'; missing {missing[:8]}' if missing else '')
         + (f'; extra {extra[:8]}' if extra else ''))
    differing = []
    for name in sorted(set(pins) & set(ref_pins)):
        if pins[name] != ref_pins[name]:
            differing.append(name)
    supply = [name for name in ref_pins if ref_pins[name]['use'] in ('POWER', 'GROUND')]
    straps = sum(len(ref_pins[name]['shapes']) for name in supply)
    item(not [name for name in differing if name in supply],
         f'supply pins {sorted(supply)}, {straps} shapes' +
         ''.join(f'; {name} differs' for name in differing if name in supply))
    signal_differing = [name for name in differing if name not in supply]
    detail = ''
    for name in signal_differing[:4]:
        detail += f'; {name}: {pins[name]["shapes"][:2]} against {ref_pins[name]["shapes"][:2]}'
    item(not signal_differing,
         f'{len(set(pins) & set(ref_pins)) - len(supply)} signal pins by direction, use and shapes, '
         f'{len(signal_differing)} differ' + detail)
    print(f'footprint: {"PASS" if not failed else "FAIL"}, {args.lef} against {args.reference}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
