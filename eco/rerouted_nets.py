#!/usr/bin/env python3
# Nets whose extracted wiring differs between two layouts

import argparse
import sys


def read_caps(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map and line.startswith('*') and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = name.strip().replace('\\', '')
                continue
            if line.startswith('*D_NET'):
                in_map = False
                words = line.split()
                if len(words) < 3:
                    sys.exit(f'rerouted_nets: FAIL, unread line in {path}: {line.rstrip()}')
                caps[names.get(words[1], words[1]).replace('\\', '')] = float(words[2])
    if not caps:
        sys.exit(f'rerouted_nets: FAIL, no net in {path}')
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='SPEF of the start layout by the same extraction')
    parser.add_argument('--now', required=True, help='SPEF of the changed layout')
    parser.add_argument('--out', required=True)
    parser.add_argument('--tolerance', type=float, default=0.005, help='relative change of a net\'s capacitance')
    args = parser.parse_args()

    start = read_caps(args.start)
    now = read_caps(args.now)
    changed = sorted(name for name, cap in now.items()
                     if name in start and abs(cap - start[name]) > args.tolerance * max(start[name], 1e-6))
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(changed) + ('\n' if changed else ''))
    print(f'rerouted_nets: {len(changed)} of {len(now)} nets changed their wiring by more than '
          f'{100 * args.tolerance:.1f}% of their capacitance')


if __name__ == '__main__':
    main()
