#!/usr/bin/env python3
"""A grade's core period against its sign-off configurations, their limits and design files."""

import argparse
import json
import math
import sys
import tomllib


class GradeError(Exception):
    pass


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise GradeError(f"{path}: {error}")


def same(value, period):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isclose(value, period, abs_tol=5e-4)


def periods(path):
    """(where, figure, expected multiple of the core period) of every place that states it."""
    config = load_toml(path)
    found = []

    func = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
    if len(func) != 1:
        raise GradeError(f"{path}: {len(func)} func modes, not one")
    text = func[0].get("vars", {}).get("MWD_PERIOD_NS")
    try:
        found.append((f"{path}, func mode's MWD_PERIOD_NS", float(text), 1))
    except (TypeError, ValueError):
        raise GradeError(f"{path}: the func mode sets no MWD_PERIOD_NS ({text!r})")

    limits_path = config.get("include")
    if not limits_path:
        raise GradeError(f"{path}: no limits file is included")
    for clock in load_toml(limits_path).get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", []) and clock.get("name") in ("clk", "clk_ctl"):
            found.append((f"{limits_path}, {clock['name']} in func", clock.get("period_ns"),
                          2 if clock["name"] == "clk_ctl" else 1))

    design_path = config.get("design")
    try:
        with open(design_path) as handle:
            design = json.load(handle)
    except (OSError, TypeError, ValueError) as error:
        raise GradeError(f"{path}: design file {design_path!r}: {error}")
    for clock in design.get("clocks", []):
        for key in ("period_ns", "target_ns"):
            found.append((f"{design_path}, {clock.get('port')} {key}", clock.get(key),
                          2 if clock.get("port") == "clk_ctl" else 1))

    if not any(where.startswith(str(limits_path)) for where, _, _ in found):
        raise GradeError(f"{limits_path}: no func clock period")
    if not any(where.startswith(str(design_path)) for where, _, _ in found):
        raise GradeError(f"{design_path}: no clock period")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True, help="the grade's core clock period, ns")
    parser.add_argument("--config", action="append", required=True)
    args = parser.parse_args()

    misses = []
    count = 0
    try:
        for path in args.config:
            for where, value, multiple in periods(path):
                count += 1
                if not same(value, multiple * args.period):
                    misses.append(f"{where} is {value}, not {multiple * args.period:g}")
    except GradeError as error:
        misses.append(str(error))

    names = ", ".join(args.config)
    if misses:
        print(f"FAIL grade at {args.period:g} ns: " + "; ".join(misses))
        return 1
    print(f"PASS grade at {args.period:g} ns: {count} periods in {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
