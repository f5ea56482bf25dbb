#!/usr/bin/env python3
"""Copy of the sources for a metal-only change: the files its diff names, and the copy's design description."""

import argparse
import json
import re
import sys


class SourceError(Exception):
    pass


def patched_files(path):
    """Files that a unified diff changes, as patch -p1 names them."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SourceError(f"{path}: {error.strerror}")
    files = set()
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        hunk = re.match(r"@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@", line)
        if hunk:
            # skip the hunk's body, whose lines may start like headers
            old = int(hunk.group(1) or 1)
            new = int(hunk.group(2) or 1)
            index += 1
            while index < len(lines) and (old > 0 or new > 0):
                mark = lines[index][:1]
                if mark in (" ", ""):
                    old -= 1
                    new -= 1
                elif mark == "-":
                    old -= 1
                elif mark == "+":
                    new -= 1
                elif mark != "\\":
                    raise SourceError(f"{path}: line {index + 1}: hunk ends early")
                index += 1
            continue
        header = re.match(r"(?:---|\+\+\+) (\S+)", line)
        if header and header.group(1) != "/dev/null":
            name = header.group(1)
            parts = name.split("/", 1)
            if len(parts) != 2 or not parts[1]:
                raise SourceError(f"{path}: '{name}' has no leading folder for patch -p1")
            files.add(parts[1])
        index += 1
    if not files:
        raise SourceError(f"{path}: no file header; not a unified diff")
    return sorted(files)


def command_check(args):
    files = patched_files(args.patch)
    stray = [name for name in files
             if ".." in name.split("/") or name.split("/", 1)[0] not in args.parts]
    if stray:
        raise SourceError(f"{args.patch} changes files outside {', '.join(args.parts)}: {', '.join(stray)}")
    print(f"{args.patch}: {len(files)} files")
    for name in files:
        print(f"  {name}")


def command_design(args):
    """The copy's own description, with every path moved into the copy."""
    root = args.root.rstrip("/")
    try:
        design = json.load(open(args.template))
    except (OSError, ValueError) as error:
        raise SourceError(f"{args.template}: {error}")

    def moved(path):
        if path.startswith("/") or path.startswith("$"):
            raise SourceError(f"{path} is not a path inside the copy")
        return f"{root}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]

    # each run reads its cases from the copy
    runs = []
    for run in bench["plusargs"]:
        words = run.split()
        tests = [word for word in words if word.startswith("+test=")]
        if len(tests) != 1:
            raise SourceError(f"run '{run}' names {len(tests)} tests")
        if not any(word.startswith(("+case_dir=", "+case_root=")) for word in words):
            words.append(f"+case_root={root}/tests/cases")
        runs.append(" ".join(words))
    bench["plusargs"] = runs

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="list the files that the diff changes, all inside the copied parts")
    check.add_argument("--patch", required=True)
    check.add_argument("--parts", nargs="+", required=True, help="top folders that are copied")
    design = commands.add_parser("design", help="design description of the copy")
    design.add_argument("--template", required=True, help="the copy's description, with paths inside the copy")
    design.add_argument("--root", required=True, help="the copy, relative to the project's root")
    design.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        (command_check if args.command == "check" else command_design)(args)
    except SourceError as error:
        print(f"eco_source: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
