#!/usr/bin/env python3
# Frozen table of the rank cap change

import argparse
import json
import sys

HEADER = """# Frozen table of the rank cap change
# Written by eco/frozen_table.py from build/eco/edits.json; regenerate, do not edit.
# The start is the final layout of release 1.1 as the flow rebuilds it. The change removes the
# cells of the old rank choice that no register reads any more, adds the rank cap registers as
# new clock sinks of the release 1.1 tree, and gives them new leaf buffers of their own, fed from
# the tree through small tap buffers.
"""


def quoted(names):
    return [f'  "{name}",' for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edits', required=True)
    parser.add_argument('--tree', required=True, help='new tree buffers, one a line')
    parser.add_argument('--out', required=True)
    parser.add_argument('--check', action='store_true', help='compare with --out instead of writing it')
    args = parser.parse_args()

    with open(args.edits) as handle:
        edits = json.load(handle)
    sinks = sorted(edits['new_registers'])
    with open(args.tree) as handle:
        tree = sorted(line.strip().replace('\\', '') for line in handle if line.strip())
    removed = sorted(edits['removed_cells'])
    if not sinks or not removed:
        sys.exit('frozen_table: FAIL, the edits name no new register or no removed cell')

    lines = [HEADER.rstrip('\n'), '[frozen]', 'start = "build/psu/9_final.def"',
             'keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]',
             'layers = ["M8", "V8", "M9"]',
             f'reason = "the {len(sinks)} new registers of the rank cap and the MBIST mends are new sinks of '
             f'the release 1.1 tree, the {len(tree)} eco_cap_clock tap and leaf buffers are the new branches '
             f'of it that they need, and the {len(removed)} other cells are the old logic of the rank choice, '
             f'the MBIST controller and the fail flags that the change removes"',
             'except = [']
    lines += quoted(sinks)
    lines += quoted(tree)
    lines += quoted(removed)
    lines[-1] = lines[-1].rstrip(',')
    lines.append(']')
    text = '\n'.join(lines) + '\n'

    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit(f'frozen_table: FAIL, {error}')
        if committed != text:
            sys.exit(f'frozen_table: FAIL, {args.out} differs from the edits of this build; regenerate it')
        print(f'frozen_table: {args.out} matches the edits ({len(sinks)} sinks, {len(removed)} removed cells)')
        return
    with open(args.out, 'w') as handle:
        handle.write(text)
    print(f'frozen_table: wrote {args.out} ({len(sinks)} sinks, {len(removed)} removed cells)')


if __name__ == '__main__':
    main()
