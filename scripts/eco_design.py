#!/usr/bin/env python3
"""Design description of the patched copy: sources, model, bench and cases from the copy, the specification from the project."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--template", required=True, help="description with paths inside the copy")
    parser.add_argument("--root", required=True, help="the copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = args.root.rstrip("/")
    design = json.load(open(args.template))

    def moved(path):
        if path.startswith("/") or path.startswith("$"):
            sys.exit(f"eco_design: {path} is not a path inside the copy")
        return f"{root}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    for key in ("model",):
        if design.get(key):
            design[key] = moved(design[key])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # each run reads its cases from the copy; a run may play several
    runs = []
    for run in bench["plusargs"]:
        words = run.split()
        tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
        if len(tests) != 1:
            sys.exit(f"eco_design: run '{run}' names {len(tests)} tests")
        if not any(word.startswith(("+case_dir=", "+case_root=")) for word in words):
            words.append(f"+case_root={root}/tests/cases")
        runs.append(" ".join(words))
    bench["plusargs"] = runs

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
