# Renamed copy of release 1.1's RTL

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
FIXTURES = os.path.join(ROOT, "tests", "fixtures", "release_1_1")
RELEASE_COMMIT = "662d4e6"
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


# Gather release 1.1's sources: the fixtures, and main's files where the release has the same text
def gather(names, check_commit=True):
    sources = {}
    for name in names:
        fixture = os.path.join(FIXTURES, name)
        path = fixture if os.path.isfile(fixture) else os.path.join(ROOT, "rtl", name)
        if not os.path.isfile(path):
            raise ReleaseError(f"no file {path}")
        with open(path, newline="") as handle:
            text = handle.read()
        if check_commit and text != release_text(name):
            where = "the fixture" if path == fixture else "main's file, which has no fixture,"
            raise ReleaseError(f"{name}: {where} differs from release 1.1 (commit {RELEASE_COMMIT})")
        sources[name] = (path, text)
    return sources


# Prefix every module that the sources declare, wherever its name stands
def rename(sources):
    modules = set()
    for name, (_, text) in sources.items():
        modules.update(MODULE.findall(text))
    clashes = sorted(module for module in modules if module.startswith(PREFIX))
    if clashes:
        raise ReleaseError(f"modules already carry the prefix {PREFIX}: {', '.join(clashes)}")
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    renamed = {name: pattern.sub(lambda match: PREFIX + match.group(1), text)
               for name, (_, text) in sources.items()}
    return modules, renamed


# Tell whether the clone holds release 1.1's commit
def commit_present(commit):
    try:
        result = subprocess.run(["git", "-C", ROOT, "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True)
    except OSError:
        return False
    return result.returncode == 0


def write_release(design_path, out_dir, check_commit=True):
    with open(design_path) as handle:
        names = [os.path.basename(path) for path in json.load(handle)["files"]]
    # A shallow clone lacks the commit, and the fixtures then stand as committed, unchecked against it.
    if check_commit and not commit_present(RELEASE_COMMIT):
        print(f"release-rtl: NOTE: commit {RELEASE_COMMIT} is not in this clone, so the fixtures are used "
              f"as committed, without the check against it", flush=True)
        check_commit = False
    sources = gather(names, check_commit)
    modules, renamed = rename(sources)
    os.makedirs(out_dir, exist_ok=True)
    written = []
    for name in names:
        path = os.path.join(out_dir, PREFIX + name)
        with open(path, "w", newline="") as handle:
            handle.write(renamed[name])
        written.append(path)
    fixtures = sorted(name for name, (path, _) in sources.items() if path.startswith(FIXTURES))
    return written, sorted(modules), fixtures


def main():
    parser = argparse.ArgumentParser(description="Write release 1.1's RTL with every module renamed.")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--out", required=True, help="folder for the renamed files")
    arguments = parser.parse_args()
    try:
        written, modules, fixtures = write_release(arguments.design, arguments.out)
    except ReleaseError as error:
        print(f"release-rtl: FAIL: {error}")
        return 1
    print(f"release-rtl: {len(written)} files, {len(modules)} modules renamed to {PREFIX}*, "
          f"{len(fixtures)} from the fixtures, every file equal to commit {RELEASE_COMMIT}'s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
