#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point the RTL, bench and model at the copy
    def moved(path):
        copy = os.path.join(args.source, path)
        if not os.path.isfile(copy):
            sys.exit(f"design: {copy} is missing from the patched copy")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # Add RTL files that the patches create
    listed = set(design["files"])
    for name in sorted(os.listdir(os.path.join(args.source, "rtl"))):
        path = os.path.join(args.source, "rtl", name)
        if name.endswith(".sv") and path not in listed:
            print(f"design: adding {path}")
            design["files"].append(path)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design: wrote {args.out} with {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
