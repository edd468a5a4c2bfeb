#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point design.json at the patched copy of the sources")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--copy", help="folder that holds the patched copy")
    parser.add_argument("--out", help="design.json to write for the copy")
    parser.add_argument("--files", action="store_true", help="print the RTL files of --design and stop")
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)
    if arguments.files:
        print(" ".join(design["files"]))
        return 0

    # Take each source from the copy where the copy holds it
    def moved(path):
        copied = os.path.join(arguments.copy, path)
        return copied if os.path.isfile(copied) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.isfile(path)]
    if missing:
        print(f"eco design: FAIL: missing {', '.join(missing)}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    copied = sum(path.startswith(arguments.copy) for path in design["files"] + design["bench"]["files"])
    print(f"eco design: wrote {arguments.out}, {copied} sources from {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
