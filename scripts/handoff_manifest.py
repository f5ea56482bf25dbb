#!/usr/bin/env python3
"""Copies one level's hand-off files into its folder and writes their manifest.

Files of a grade (--file GRADE/STAGE=PATH) go into the folder's grade_GRADE
subfolder, and the manifest names the grade of each.
"""

import argparse
import datetime
import hashlib
import os
import shutil
import socket
import subprocess
import sys

# stages whose files have no stamp of their own
COMMITTED = "constraints"
MADE_HERE = "handoff"
REPORTS = "reports"


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def git(*arguments):
    # Optional locks off, so that reading the state never rewrites the index.
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    try:
        result = subprocess.run(["git", *arguments], capture_output=True, text=True, env=environment)
    except OSError as error:
        raise ManifestError(f"git: {error.strerror}")
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def tree_state():
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=normal").splitlines() if line]
    if not changed:
        return commit, "clean", changed
    shown = ", ".join(changed[:5]) + (f" and {len(changed) - 5} more" if len(changed) > 5 else "")
    return commit, f"not clean, {len(changed)} changed or untracked paths: {shown}", changed


def stage_record(name, stamp):
    if not os.path.isfile(stamp):
        raise ManifestError(f"stage {name}: no stamp {stamp}, so the stage has not run to its end")
    with open(stamp) as handle:
        digest = handle.read().strip()
    if len(digest) != 64 or any(character not in "0123456789abcdef" for character in digest):
        raise ManifestError(f"stage {name}: {stamp} holds no input digest")
    folder = os.path.dirname(stamp)
    logs = sorted(entry for entry in os.listdir(folder) if entry.endswith(".log"))
    return (f"stage {name:<12} inputs {digest}, stamped {utc(os.path.getmtime(stamp))} "
            f"in {os.path.abspath(folder)} (logs: {', '.join(logs) if logs else 'none'})")


def grade_key(entry, option):
    """(grade or None, name, path) of a --stage or --file entry, [GRADE/]NAME=PATH."""
    key, _, path = entry.partition("=")
    if not path or not key:
        raise ManifestError(f"unreadable {option} '{entry}'")
    grade, _, name = key.rpartition("/")
    return grade or None, name, path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True, help="the level's hand-off folder")
    parser.add_argument("--build", required=True, help="the build folder that made the files")
    parser.add_argument("--stage", action="append", default=[], metavar="[GRADE/]NAME=STAMP")
    parser.add_argument("--file", action="append", required=True, metavar="[GRADE/]STAGE=PATH")
    parser.add_argument("--grade", action="append", default=[], metavar="GRADE=DESCRIPTION",
                        help="a grade whose files go into grade_GRADE")
    parser.add_argument("--release", help="which release of the design the files are, where a folder holds another")
    args = parser.parse_args()

    try:
        grades = {}
        for entry in args.grade:
            grade, _, description = entry.partition("=")
            if not grade or not description or "/" in grade:
                raise ManifestError(f"unreadable --grade '{entry}'")
            grades[grade] = description

        stages = {}
        for entry in args.stage:
            grade, name, stamp = grade_key(entry, "--stage")
            if grade is not None and grade not in grades:
                raise ManifestError(f"--stage '{entry}': grade {grade} has no --grade")
            stages[(grade, name)] = stamp

        commit, state, changed = tree_state()
        rows = []
        names = set()
        for entry in args.file:
            grade, stage, source = grade_key(entry, "--file")
            if grade is not None and grade not in grades:
                raise ManifestError(f"{source}: grade {grade} has no --grade")
            if (grade, stage) not in stages and stage not in (COMMITTED, MADE_HERE, REPORTS):
                raise ManifestError(f"{source}: stage {stage} has no --stage stamp"
                                    + (f" of grade {grade}" if grade else ""))
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                raise ManifestError(f"{source} is missing or empty")
            name = os.path.basename(source) if grade is None else f"grade_{grade}/{os.path.basename(source)}"
            if name in names:
                raise ManifestError(f"two files named {name}")
            names.add(name)

            target = os.path.join(args.out, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            if os.path.abspath(source) != os.path.abspath(target):
                shutil.copyfile(source, target)
            digest = sha256(target)
            if os.path.abspath(source) != os.path.abspath(target) and sha256(source) != digest:
                raise ManifestError(f"{source} changed while it was copied")
            origin = os.path.abspath(source)
            if stage == COMMITTED:
                origin = source + (" (changed in the tree)" if source in changed else " (as committed)")
            elif stage == REPORTS:
                origin += f" (written {utc(os.path.getmtime(source))})"
            rows.append((digest, os.path.getsize(target), stage, grade or "-", name, origin))
        missing = sorted(set(grades) - {row[3] for row in rows})
        if missing:
            raise ManifestError(f"no file of grade {', '.join(missing)}")

        header = [
            f"# Hand-off files of {args.design}",
            "# Generated by scripts/handoff_manifest.py",
            f"design       {args.design}",
            *([f"release      {args.release}"] if args.release else []),
            f"commit       {commit}",
            f"tree         {state} (at hand-off time)",
            f"written      {utc(datetime.datetime.now().timestamp())} on {socket.gethostname()}, "
            f"build folder {os.path.abspath(args.build)}",
        ]
        for grade, description in grades.items():
            header.append(f"grade {grade:<6} {description}, views and SDCs in grade_{grade}/")
        if grades:
            header.append("grade -      the layout's files, the same at every grade")
        for (grade, name), stamp in stages.items():
            header.append(stage_record(name if grade is None else f"{grade}/{name}", stamp))
        header.append(f"stage {COMMITTED:<12} files of the commit above, copied as they stand in the tree")
        header.append(f"stage {MADE_HERE:<12} written by this hand-off run")
        if any(row[2] == REPORTS for row in rows):
            header.append(f"stage {REPORTS:<12} reports of the project's checks on the final databases, as make signoff left them")
    except (ManifestError, OSError) as error:
        print(f"manifest: {error}", file=sys.stderr)
        return 1

    widths = [64, max(len(str(row[1])) for row in rows), max(len(row[2]) for row in rows),
              max(5, max(len(row[3]) for row in rows)), max(len(row[4]) for row in rows)]
    lines = header + ["", f"{'sha256':<{widths[0]}}  {'bytes':>{widths[1]}}  {'stage':<{widths[2]}}  "
                          f"{'grade':<{widths[3]}}  {'file':<{widths[4]}}  source"]
    for digest, size, stage, grade, name, origin in rows:
        lines.append(f"{digest}  {size:>{widths[1]}}  {stage:<{widths[2]}}  {grade:<{widths[3]}}  "
                     f"{name:<{widths[4]}}  {origin}")
    with open(os.path.join(args.out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "SHA256SUMS"), "w") as handle:
        handle.write("".join(f"{row[0]}  {row[4]}\n" for row in rows))
    print(f"manifest: {len(rows)} files of {args.design} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
