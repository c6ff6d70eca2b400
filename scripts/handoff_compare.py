#!/usr/bin/env python3

import argparse
import re
import sys

LABELS = ("flow", "handoff")
NAMES = {"flow": "flow's", "handoff": "hand-off"}
CORNERS = ("slow", "typ", "fast")
SIDES = ("setup", "hold")


def figure(text):
    return None if text == "none" else float(text)


def read_slack(path):
    design = {}
    groups = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "SLACK" and len(words) == 9 and words[5::2] == ["setup", "hold"]:
                case = tuple(words[1:5])
                if case in design:
                    raise SystemExit(f"HANDOFF TIMING FAIL {where}: second slack line for {' '.join(case)}")
                design[case] = {"setup": float(words[6]), "hold": float(words[8])}
            elif words[0] == "PORT" and len(words) == 14 and words[8] == "setup" and words[11] == "hold":
                case = tuple(words[1:5])
                group = tuple(words[5:8])
                if group in groups.setdefault(case, {}):
                    raise SystemExit(f"HANDOFF TIMING FAIL {where}: second line for {' '.join(group)}")
                groups[case][group] = {"setup": (figure(words[9]), words[10]),
                                       "hold": (figure(words[12]), words[13])}
            else:
                raise SystemExit(f"HANDOFF TIMING FAIL {where}: not a slack line: {line.strip()}")
    return design, groups


def shown(value):
    return "none" if value is None else f"{value:+.3f}"


def compare(case, flow, handoff, tolerance, failures):
    worst = 0.0
    for side in SIDES:
        (flow_slack, flow_port), (handoff_slack, handoff_port) = flow[side], handoff[side]
        if flow_slack is None and handoff_slack is None:
            continue
        if flow_slack is None or handoff_slack is None:
            failures.append(f"{case} {side}: constrained with one SDC only, flow's {shown(flow_slack)}, "
                            f"hand-off {shown(handoff_slack)}")
            continue
        difference = abs(handoff_slack - flow_slack)
        worst = max(worst, difference)
        if difference > tolerance:
            failures.append(f"{case} {side}: flow's {flow_slack:+.3f} ({flow_port}), hand-off "
                            f"{handoff_slack:+.3f} ({handoff_port}), {difference:.3f} ns apart")
    return worst


def main():
    parser = argparse.ArgumentParser(description="slack of the hand-off SDCs against the flow's, by port group")
    parser.add_argument("slack", help="file of SLACK and PORT lines from handoff_timing.tcl")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference, ns")
    parser.add_argument("--groups", action="append", default=[], metavar="LEVEL=PATTERNS",
                        help="port group patterns that every case of LEVEL must report")
    parser.add_argument("--table", help="reStructuredText table written here")
    args = parser.parse_args()

    expected = {}
    for entry in args.groups:
        level, _, patterns = entry.partition("=")
        expected[level] = patterns.split()

    design, groups = read_slack(args.slack)
    cases = sorted({key[:3] for key in list(design) + list(groups)})
    if not cases:
        raise SystemExit(f"HANDOFF TIMING FAIL {args.slack}: no slack lines")

    failures = []
    rows = {}
    unconstrained = {}
    for case in cases:
        level, mode, corner = case
        name = " ".join(case)
        if corner not in CORNERS:
            failures.append(f"{name}: unknown corner")
            continue
        column = CORNERS.index(corner)

        # Whole design
        missing = [label for label in LABELS if case + (label,) not in design]
        if missing:
            failures.append(f"{name}: no slack line with the {' or '.join(NAMES[label] for label in missing)} SDC")
        else:
            flow, handoff = (design[case + (label,)] for label in LABELS)
            worst = compare(f"{name} whole design", {side: (flow[side], "-") for side in SIDES},
                            {side: (handoff[side], "-") for side in SIDES}, args.tolerance, failures)
            row = rows.setdefault((level, mode, "(design)", "", ""), [None] * 6 + [0.0])
            row[column], row[3 + column] = flow["setup"], flow["hold"]
            row[6] = max(row[6], worst)

        # Port groups
        sides = [groups.get(case + (label,), {}) for label in LABELS]
        for label, found in zip(LABELS, sides):
            if level in expected:
                reported = {group[0] for group in found}
                for pattern in expected[level]:
                    if pattern not in reported:
                        failures.append(f"{name}: group {pattern} missing with the {NAMES[label]} SDC")
                for pattern in sorted(reported - set(expected[level])):
                    failures.append(f"{name}: group {pattern} with the {NAMES[label]} SDC is not a group of {level}")
        for group in sorted(set(sides[0]) | set(sides[1])):
            pattern, direction, clock = group
            if group not in sides[0] or group not in sides[1]:
                only = NAMES["handoff"] if group not in sides[0] else NAMES["flow"]
                failures.append(f"{name} {pattern} {direction} {clock}: reported with the {only} SDC only")
                continue
            flow, handoff = sides[0][group], sides[1][group]
            worst = compare(f"{name} {pattern} {direction} {clock}", flow, handoff, args.tolerance, failures)
            if clock == "-":
                unconstrained.setdefault((level, pattern, direction), set()).add((mode, corner))
            row = rows.setdefault((level, mode, pattern, direction, clock), [None] * 6 + [0.0])
            row[column], row[3 + column] = flow["setup"][0], flow["hold"][0]
            row[6] = max(row[6], worst)

    header = ["Level", "Mode", "Group", "Dir", "Clock", "Setup slow", "typ", "fast",
              "Hold slow", "typ", "fast", "Diff (ps)"]
    def order(key):
        level, mode, pattern, direction, clock = key
        patterns = ["(design)"] + expected.get(level, [])
        rank = patterns.index(pattern) if pattern in patterns else len(patterns)
        return level, mode, rank, pattern, direction, clock

    # A leading asterisk is escaped, or reStructuredText reads *_rst_n as emphasis
    body = [[key[0], key[1], re.sub(r"^\*", r"\\*", key[2]), key[3], key[4]]
            + [shown(value) for value in rows[key][:6]] + [f"{rows[key][6] * 1000:.1f}"]
            for key in sorted(rows, key=order)]
    widths = [max(len(str(line[column])) for line in body + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(word.ljust(width) for word, width in zip(header, widths)), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)) for line in body]
    lines.append(rule)
    table = "\n".join(line.rstrip() for line in lines)
    print("Worst slack in ns with the flow's SDC, and the largest difference from the hand-off SDC's")
    print(table)
    if args.table:
        with open(args.table, "w") as file:
            file.write(table + "\n")

    for (level, pattern, direction), where in sorted(unconstrained.items()):
        print(f"HANDOFF TIMING NOTE {level} {pattern} {direction}: no constrained path with either SDC "
              f"in {len(where)} of {sum(1 for case in cases if case[0] == level)} mode and corner cases")
    for failure in failures:
        print(f"HANDOFF TIMING FAIL {failure}")
    if failures:
        return 1
    port_rows = sum(1 for key in rows if key[2] != "(design)")
    print(f"HANDOFF TIMING PASS: {len(cases)} mode and corner cases, {port_rows} port groups by mode, "
          f"within {args.tolerance:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
