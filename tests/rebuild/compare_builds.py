#!/usr/bin/env python3
"""Layout build against a reference build."""

import argparse
import filecmp
import sys
from pathlib import Path

import klayout.db as kdb


def compare_bytes(reference, build, name):
    if not reference.is_file() or not build.is_file():
        missing = reference if not reference.is_file() else build
        print(f"FAIL: {name}: no {missing}")
        return False
    if filecmp.cmp(reference, build, shallow=False):
        print(f"PASS: {name}: equal byte for byte")
        return True
    print(f"FAIL: {name}: {build} differs from {reference}")
    return False


def compare_layouts(reference, build, name):
    if not reference.is_file() or not build.is_file():
        missing = reference if not reference.is_file() else build
        print(f"FAIL: {name}: no {missing}")
        return False
    first = kdb.Layout()
    first.read(str(reference))
    second = kdb.Layout()
    second.read(str(build))
    equal = kdb.LayoutDiff().compare(first, second, kdb.LayoutDiff.Verbose)
    cells = first.cells()
    if equal:
        print(f"PASS: {name}: equal by layout comparison, {cells} cells")
        return True
    print(f"FAIL: {name}: layouts differ ({reference}, {build})")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=Path, required=True, help="reference build folder (build/cpt)")
    parser.add_argument("--build", type=Path, required=True, help="build folder to compare")
    parser.add_argument("--grades", nargs="+", default=["801", "890"], help="view folders of each grade")
    arguments = parser.parse_args()

    # Compare the netlist and final layout files
    results = []
    for relative in ["synth/cpt.v", "final/cpt.odb", "final/cpt.def", "final/cpt.v"]:
        results.append(compare_bytes(arguments.reference / relative, arguments.build / relative, relative))
    results.append(compare_layouts(arguments.reference / "final/cpt.gds", arguments.build / "final/cpt.gds",
                                   "final/cpt.gds"))

    # Compare each grade's views, the GDS by layout and the rest byte for byte
    for grade in arguments.grades:
        reference_views = arguments.reference / "views" / grade
        build_views = arguments.build / "views" / grade
        names = sorted({path.name for folder in (reference_views, build_views) if folder.is_dir()
                        for path in folder.iterdir() if path.is_file()})
        if not names:
            print(f"FAIL: views/{grade}: no views in {reference_views} or {build_views}")
            results.append(False)
            continue
        for name in names:
            compare = compare_layouts if name.endswith(".gds") else compare_bytes
            results.append(compare(reference_views / name, build_views / name, f"views/{grade}/{name}"))

    failed = results.count(False)
    print(f"compare builds: {len(results)} files, {failed} differ or are missing")
    if failed:
        print("compare builds: FAIL")
        return 1
    print("compare builds: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
