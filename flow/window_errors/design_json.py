#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Design description of a patched copy, with paths from the project's root")
    parser.add_argument("source", help="design.json of the patched copy")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as source:
        design = json.load(source)
    copy = os.path.dirname(args.source)

    # PATHS INTO THE COPY
    def inside(path):
        moved = os.path.join(copy, path)
        if not os.path.exists(moved):
            sys.exit(f"{args.source}: {path} is not in the patched copy")
        return moved

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [inside(path) for path in design["bench"]["inc"]]
    design["model"] = inside(design["model"])

    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
