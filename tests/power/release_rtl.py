# Renamed copy of release 1.1's RTL

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RELEASE_COMMIT = "662d4e6"
CASES = os.path.join(ROOT, "tests", "cases", "release_1_1")
ECO_PATCH = "eco/eco1_rtl.patch"
PREFIX = "r11_"

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


class ReleaseError(Exception):
    pass


def git_show(commit, path):
    try:
        result = subprocess.run(["git", "-C", ROOT, "show", f"{commit}:{path}"], capture_output=True, text=True)
    except OSError as error:
        raise ReleaseError(f"git did not start: {error}")
    if result.returncode != 0:
        raise ReleaseError(f"git show {commit}:{path} failed: {result.stderr.strip()}")
    return result.stdout


# Apply a unified diff to one file's text
# Every context and removed line must match exactly where the hunk says, so a stale patch fails.
def apply_patch(text, patch, path):
    lines = text.splitlines(keepends=True)
    output = []
    position = 0
    patch_lines = patch.splitlines(keepends=True)
    index = 0
    target = None
    while index < len(patch_lines):
        line = patch_lines[index]
        if line.startswith("+++ "):
            target = line[4:].strip().split("\t")[0]
            target = target[2:] if target.startswith("b/") else target
            index += 1
            continue
        match = HUNK.match(line)
        if not match or target != path:
            index += 1
            continue
        start = int(match.group(1)) - 1 if int(match.group(2) or 1) else int(match.group(1))
        if start < position:
            raise ReleaseError(f"{path}: hunk at line {start + 1} overlaps the one before")
        output.extend(lines[position:start])
        position = start
        index += 1
        while index < len(patch_lines) and patch_lines[index][:1] in (" ", "-", "+", "\\"):
            body = patch_lines[index]
            kind, content = body[:1], body[1:]
            if kind == "\\":
                index += 1
                continue
            if kind in (" ", "-"):
                if position >= len(lines) or lines[position] != content:
                    raise ReleaseError(f"{path}: the patch does not match at line {position + 1}")
                if kind == " ":
                    output.append(content)
                position += 1
            else:
                output.append(content)
            index += 1
    output.extend(lines[position:])
    return "".join(output)


# Release 1.1's text of one RTL file, from its commit
def release_text(name):
    text = git_show(RELEASE_COMMIT, f"rtl/{name}")
    patch = git_show(RELEASE_COMMIT, ECO_PATCH)
    if f"+++ b/rtl/{name}" in patch:
        text = apply_patch(text, patch, f"rtl/{name}")
    return text


# Prefix every module that the sources declare, wherever its name stands
def rename(sources):
    modules = set()
    for text in sources.values():
        modules.update(MODULE.findall(text))
    clashes = sorted(module for module in modules if module.startswith(PREFIX))
    if clashes:
        raise ReleaseError(f"modules already carry the prefix {PREFIX}: {', '.join(clashes)}")
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    renamed = {name: pattern.sub(lambda match: PREFIX + match.group(1), text) for name, text in sources.items()}
    return modules, renamed


# Tell whether the clone holds release 1.1's commit
def commit_present(commit):
    try:
        result = subprocess.run(["git", "-C", ROOT, "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True)
    except OSError:
        return False
    return result.returncode == 0


# Take release 1.1's text of each file: the copy in tests/cases where main's file differs, else main's
# Where the clone holds the commit, every text must equal the commit's, so a stale copy fails. A shallow
# clone lacks the commit; the copies are then used as committed, and the summary says that they went unchecked.
def write_release(design_path, out_dir):
    with open(design_path) as handle:
        names = [os.path.basename(path) for path in json.load(handle)["files"]]
    checked = commit_present(RELEASE_COMMIT)
    sources = {}
    for name in names:
        copy = os.path.join(CASES, name)
        path = copy if os.path.isfile(copy) else os.path.join(ROOT, "rtl", name)
        with open(path, newline="") as handle:
            sources[name] = handle.read()
        if checked and sources[name] != release_text(name):
            raise ReleaseError(f"{os.path.relpath(path, ROOT)} differs from release 1.1's {name}; "
                               f"write the copies again with --write-cases")
    modules, renamed = rename(sources)
    os.makedirs(out_dir, exist_ok=True)
    written = []
    for name in names:
        path = os.path.join(out_dir, PREFIX + name)
        with open(path, "w", newline="") as handle:
            handle.write(renamed[name])
        written.append(path)
    return written, sorted(modules), checked


# Write the copies of the files where release 1.1 differs from main
def write_cases(design_path):
    with open(design_path) as handle:
        names = [os.path.basename(path) for path in json.load(handle)["files"]]
    if not commit_present(RELEASE_COMMIT):
        raise ReleaseError(f"commit {RELEASE_COMMIT} is not in this clone, and the copies are written from it; "
                           f"fetch the whole history (git fetch --unshallow) and run again")
    os.makedirs(CASES, exist_ok=True)
    written = []
    for name in names:
        text = release_text(name)
        with open(os.path.join(ROOT, "rtl", name), newline="") as handle:
            same = handle.read() == text
        path = os.path.join(CASES, name)
        if same:
            if os.path.exists(path):
                os.remove(path)
            continue
        with open(path, "w", newline="") as handle:
            handle.write(text)
        written.append(name)
    return written


def main():
    parser = argparse.ArgumentParser(description="Write release 1.1's RTL with every module renamed.")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--out", help="folder for the renamed files")
    parser.add_argument("--write-cases", action="store_true",
                        help="write the copies in tests/cases/release_1_1 from the commit and stop")
    arguments = parser.parse_args()
    try:
        if arguments.write_cases:
            written = write_cases(arguments.design)
            print(f"release-rtl: wrote {len(written)} copies from commit {RELEASE_COMMIT} into "
                  f"{os.path.relpath(CASES, ROOT)}: {', '.join(written)}")
            return 0
        if not arguments.out:
            raise ReleaseError("--out is needed")
        written, modules, checked = write_release(arguments.design, arguments.out)
    except ReleaseError as error:
        print(f"release-rtl: FAIL: {error}")
        return 1
    origin = (f"equal to commit {RELEASE_COMMIT} with {ECO_PATCH} applied" if checked else
              f"as committed in tests/cases/release_1_1, unchecked, since commit {RELEASE_COMMIT} is not in this clone")
    print(f"release-rtl: {len(written)} files {origin}, {len(modules)} modules renamed to {PREFIX}*")
    return 0


if __name__ == "__main__":
    sys.exit(main())
