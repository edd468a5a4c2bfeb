#!/usr/bin/env python3
# Wiring of an ECO's changed nets, spliced into its patched DEF

import argparse
import re
import sys

NET = re.compile(r"^    - (\S+) .*?;\s*$", re.S | re.M)


def net_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def entries(text):
    start, end = net_section(text)
    found = {}
    for match in NET.finditer(text, start, end):
        found[match.group(1).replace("\\", "")] = (match.start(), match.end())
    return found


def main():
    parser = argparse.ArgumentParser(description="Splice the changed nets' wiring into the patched DEF")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file of changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.patched) as handle:
        patched = handle.read()
    with open(arguments.routed) as handle:
        routed = handle.read()
    with open(arguments.nets) as handle:
        changed = [line.split()[0] for line in handle if line.strip()]
    patched_entries = entries(patched)
    routed_entries = entries(routed)
    missing = [name for name in changed if name.replace("\\", "") not in patched_entries
               or name.replace("\\", "") not in routed_entries]
    if missing:
        print(f"eco splice: FAIL: nets missing from a DEF: {missing[:10]}", file=sys.stderr)
        return 1

    # Replace each changed net's entry, last first, so that earlier offsets hold
    unrouted = []
    pieces = []
    for name in changed:
        key = name.replace("\\", "")
        start, end = routed_entries[key]
        entry = routed[start:end]
        if "+ ROUTED" not in entry and len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0])) > 1:
            unrouted.append(key)
        pieces.append((patched_entries[key], entry))
    if unrouted:
        print(f"eco splice: FAIL: nets left unrouted: {unrouted[:10]}", file=sys.stderr)
        return 1
    for (start, end), entry in sorted(pieces, reverse=True):
        patched = patched[:start] + entry + patched[end:]
    with open(arguments.out, "w") as handle:
        handle.write(patched)
    print(f"eco splice: {len(changed)} nets spliced from {arguments.routed} into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
