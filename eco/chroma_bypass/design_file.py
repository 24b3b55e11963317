#!/usr/bin/env python3
# Design file of the patched copy

import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/", "model/")


def main():
    parser = argparse.ArgumentParser(
        description="Write a design file whose sources lead from the project root into the patched copy.")
    parser.add_argument("design", help="the release 1.1 design file")
    parser.add_argument("copy", help="the patched copy, relative to the project root")
    parser.add_argument("--runs", nargs="*", default=[], metavar="PLUSARGS",
                        help="bench runs added after the release 1.1 runs")
    parser.add_argument("--out", required=True, help="design file to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Move every copied source into the copy and check that it is there
    def moved(path):
        if not path.startswith(COPIED):
            return path
        target = os.path.join(args.copy, path)
        if not os.path.isfile(target):
            sys.exit("design_file: %s is missing from the copy" % target)
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # Add the new runs
    design["bench"]["plusargs"] = design["bench"]["plusargs"] + args.runs
    count = len(design["bench"]["plusargs"])
    if count > 12:
        sys.exit("design_file: %d bench runs, sign-off takes at most 12" % count)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("design_file: %s with %d RTL files and %d bench runs from %s"
          % (args.out, len(design["files"]), count, args.copy))


if __name__ == "__main__":
    main()
