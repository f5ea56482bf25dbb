#!/usr/bin/env python3
"""Sign-off configuration of a metal-only change, made from the top's own with a [frozen] table."""

import argparse
import re
import sys
import tomllib


class ConfigError(Exception):
    pass


def quoted(value):
    return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'


def toml_list(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def table_span(lines, header):
    """First line after a table's header, and the line of the next header."""
    try:
        start = lines.index(header) + 1
    except ValueError:
        raise ConfigError(f"no {header} table")
    end = start
    while end < len(lines) and not lines[end].startswith("["):
        end += 1
    # comments just above the next header belong to it
    while end > start and lines[end - 1].startswith("#"):
        end -= 1
    return start, end


def set_key(lines, start, end, key, value):
    for index in range(start, end):
        if re.match(rf"{key}\s*=", lines[index]):
            lines[index] = f"{key} = {value}"
            return
    raise ConfigError(f"no key {key} where it was looked for")


def generate(base_text, args):
    lines = base_text.splitlines()

    # name and design, at the top
    top_end = next((index for index, line in enumerate(lines) if line.startswith("[")), len(lines))
    if any(re.match(r"name\s*=", line) for line in lines[:top_end]):
        set_key(lines, 0, top_end, "name", quoted(args.name))
    else:
        include = next((index for index, line in enumerate(lines[:top_end]) if line.startswith("include")), -1)
        lines.insert(include + 1, f"name = {quoted(args.name)}")
        top_end += 1
    set_key(lines, 0, top_end, "design", quoted(args.design))

    # the changed layout and its synthesis
    start, end = table_span(lines, "[files]")
    for key, value in (("synth", args.synth), ("def", args.def_), ("gds", args.gds)):
        set_key(lines, start, end, key, quoted(value))

    # the released layout as the start
    frozen = [
        "",
        "# metal-only change on the released final layout",
        "[frozen]",
        f"start = {quoted(args.start)}",
        f"keep = {toml_list(args.keep)}",
        f"layers = {toml_list(args.layers)}",
        f"reason = {quoted(args.reason)}",
    ]
    while end > start and not lines[end - 1].strip():
        end -= 1
    lines[end:end] = frozen

    # the released partition, when it lies in another build folder
    if args.partition:
        lines = [line.replace("$build/mwd_partition/", args.partition.rstrip("/") + "/") for line in lines]

    # The design description's case folder reaches the power run by its
    # last part, so the run names it.
    start, end = table_span(lines, "[power]")
    for index in range(start, end):
        match = re.match(r'workload\s*=\s*"([^"]*)"\s*$', lines[index])
        if match:
            if "case_root=" not in match.group(1):
                lines[index] = f'workload = {quoted(match.group(1) + ",case_root=cases")}'
            break
    else:
        raise ConfigError("no workload in [power]")
    return "\n".join(lines) + "\n"


def expected(base, args):
    """The base configuration with only what the change sets."""
    result = dict(base)
    result["name"] = args.name
    result["design"] = args.design
    result["files"] = dict(base["files"], synth=args.synth, gds=args.gds, **{"def": args.def_})
    result["frozen"] = {"start": args.start, "keep": args.keep, "layers": args.layers, "reason": args.reason}
    if args.partition:
        def moved(value):
            if isinstance(value, str):
                return value.replace("$build/mwd_partition/", args.partition.rstrip("/") + "/")
            if isinstance(value, dict):
                return {key: moved(item) for key, item in value.items()}
            if isinstance(value, list):
                return [moved(item) for item in value]
            return value
        result["macro"] = moved(base["macro"])
    power = dict(base["power"])
    if "case_root=" not in power["workload"]:
        power["workload"] += ",case_root=cases"
    result["power"] = power
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the top's sign-off configuration")
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", required=True, help="design description of the changed sources")
    parser.add_argument("--synth", required=True, help="synthesis of the changed RTL, for equiv")
    parser.add_argument("--def", dest="def_", required=True, help="final DEF of the change")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--start", required=True, help="released final DEF")
    parser.add_argument("--keep", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="frozen layers")
    parser.add_argument("--reason", required=True)
    parser.add_argument("--partition", help="folder of the released partition, in place of $build/mwd_partition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        try:
            base_text = open(args.base).read()
            base = tomllib.loads(base_text)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise ConfigError(f"{args.base}: {error}")
        text = generate(base_text, args)
        try:
            made = tomllib.loads(text)
        except tomllib.TOMLDecodeError as error:
            raise ConfigError(f"the generated configuration does not read: {error}")
        if made != expected(base, args):
            keys = sorted(key for key in set(made) | set(base) if made.get(key) != expected(base, args).get(key))
            raise ConfigError(f"the generated configuration differs from {args.base} in more than the change sets: "
                              + ", ".join(keys))
    except ConfigError as error:
        print(f"eco_signoff: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
