#!/usr/bin/env python3
# Synthesis hints under the start names

import argparse
import json
import os
import shutil
import sys


def progress(message):
    print(f'rename_hints: {message}', flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--hints', required=True, help='hint folder of the patched synthesis')
    parser.add_argument('--edits', required=True, help='summary of the netlist patch')
    parser.add_argument('--out', required=True, help='hint folder to write')
    args = parser.parse_args()

    with open(args.edits) as handle:
        renamed = json.load(handle).get('renamed_registers')
    if renamed is None:
        sys.exit(f'rename_hints: FAIL, {args.edits} has no renamed_registers entry')
    if not os.path.isfile(os.path.join(args.hints, 'hints.lec')):
        sys.exit(f'rename_hints: FAIL, no hints.lec in {args.hints}')

    # Copy the folder and rename in every file
    # The change keeps seven MBIST registers under their start names, while the patched synthesis
    # names them after the kind of flop that it inferred. The equivalence check pairs the last hint
    # netlist with the change's netlist by register name, so the hints take the start names.
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    pairs = sorted(renamed.items(), key=lambda item: -len(item[1]))
    for name in sorted(os.listdir(args.hints)):
        with open(os.path.join(args.hints, name)) as handle:
            text = handle.read()
        count = 0
        for start, synthesized in pairs:
            count += text.count(synthesized)
            text = text.replace(synthesized, start)
        with open(os.path.join(args.out, name), 'w') as handle:
            handle.write(text)
        if count:
            progress(f'{name}: {count} names')
    for start, synthesized in pairs:
        progress(f'{synthesized} is {start}')
    progress(f'wrote {args.out} with {len(renamed)} registers under their start names')


if __name__ == '__main__':
    main()
