#!/usr/bin/env python3
# Copy of a SPEF without the nets that a change touched

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--spef', required=True)
    parser.add_argument('--nets', required=True, help='file of net names, one a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        excluded = {line.strip().replace('\\', '') for line in handle if line.strip()}
    names = {}
    kept = dropped = 0
    skipping = False
    in_map = False
    with open(args.spef) as source, open(args.out, 'w') as target:
        for line in source:
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and line.startswith('*') and not line.startswith('*NAME_MAP'):
                words = line.split(maxsplit=1)
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].strip().replace('\\', '')
                else:
                    in_map = False
            if line.startswith('*D_NET'):
                in_map = False
                words = line.split()
                if len(words) < 3:
                    sys.exit(f'filter_spef: FAIL, unread line: {line.rstrip()}')
                name = names.get(words[1], words[1]).replace('\\', '')
                skipping = name in excluded
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            if line.startswith('*END'):
                skipping = False
    if kept == 0:
        sys.exit('filter_spef: FAIL, no net kept')
    print(f'filter_spef: kept {kept} nets, left out {dropped} of {len(excluded)} touched nets')


if __name__ == '__main__':
    main()
