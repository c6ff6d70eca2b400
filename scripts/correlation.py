#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys


class ParseError(Exception):
    pass


KEYS = {"setup_slow_ns": ("setup", "slow"), "hold_fast_ns": ("hold", "fast")}
UNCHECKED = {"hold_slow_ns", "setup_fast_ns", "sram_hold_slow_ns", "sram_hold_fast_ns"}   # read, but not held to a limit


# FLOW SUMMARY
def read_summary(path):
    values = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) == 2:
                mode, key, text = None, *words
            elif len(words) == 3:
                mode, key, text = words
            else:
                raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            if key not in KEYS.keys() | UNCHECKED or not math.isfinite(value):
                raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
            if key in UNCHECKED:
                continue
            if (mode, key) in values:
                raise ParseError(f"{path}:{number}: {key} given twice")
            values[mode, key] = value
    if not values:
        raise ParseError(f"{path}: no figures")
    modes = {mode for mode, _ in values}
    if None in modes and len(modes) > 1:
        raise ParseError(f"{path}: lines with and without a mode")
    for mode in modes:
        for key in KEYS:
            if (mode, key) not in values:
                raise ParseError(f"{path}: {key} missing" + (f" for mode {mode}" if mode else ""))
    return values


# SIGN-OFF FIGURES
def signoff_slack(figures, mode, check, corner):
    pattern = re.compile(rf"^{check}_slack_(.+?)_({corner}\w*)_ns$")
    found = {}
    for name, value in figures.items():
        match = pattern.match(name)
        if match and (mode is None or match.group(1) == mode):
            found[name] = value
    if not found:
        return None, None
    corners = {pattern.match(name).group(2) for name in found}
    if len(corners) > 1:
        raise ParseError(f"more than one {corner} corner: {' '.join(sorted(corners))}")
    name = min(found, key=found.get)
    return name, float(found[name])


def main():
    parser = argparse.ArgumentParser(description="flow against sign-off slack on one layout")
    parser.add_argument("summary", help="the flow's timing summary (key value, or mode key value)")
    parser.add_argument("report", help="report.json of a sign-off run with the slack check")
    parser.add_argument("--setup-ns", type=float, default=0.10, help="largest setup difference")
    parser.add_argument("--hold-ns", type=float, default=0.05, help="largest hold difference")
    args = parser.parse_args()

    try:
        flow = read_summary(args.summary)
        with open(args.report) as file:
            figures = json.load(file)["figures"]
    except (OSError, ParseError, ValueError, KeyError) as error:
        print(f"correlation: {error}", file=sys.stderr)
        return 1

    limits = {"setup": args.setup_ns, "hold": args.hold_ns}
    failures = 0
    print(f"{'mode':<8}{'figure':<16}{'flow':>9}{'signoff':>10}{'diff':>9}{'limit':>8}  sign-off figure")
    for (mode, key), value in sorted(flow.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        check, corner = KEYS[key]
        try:
            name, reference = signoff_slack(figures, mode, check, corner)
        except ParseError as error:
            print(f"correlation: {error}", file=sys.stderr)
            return 1
        if name is None:
            print(f"{mode or 'all':<8}{key:<16}{value:>9.3f}{'-':>10}{'-':>9}{limits[check]:>8.3f}  FAIL: "
                  f"no {check}_slack figure for the {corner} corner" + (f" in mode {mode}" if mode else ""))
            failures += 1
            continue
        difference = value - reference
        verdict = "PASS" if abs(difference) <= limits[check] + 1e-9 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{mode or 'all':<8}{key:<16}{value:>9.3f}{reference:>10.3f}{difference:>+9.3f}{limits[check]:>8.3f}"
              f"  {verdict} {name}")
    print("correlation: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
