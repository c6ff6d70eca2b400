#!/usr/bin/env python3

import argparse
import sys

FIGURES = ("setup", "hold", "port_setup", "port_hold")


def read_slack(path):
    slack = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] != "SLACK" or len(words) != 5 + 2 * len(FIGURES):
                raise SystemExit(f"{path}:{number}: not a slack line: {line.strip()}")
            level, mode, corner, label = words[1:5]
            pairs = dict(zip(words[5::2], words[6::2]))
            if set(pairs) != set(FIGURES):
                raise SystemExit(f"{path}:{number}: figures {sorted(pairs)}")
            slack[(level, mode, corner, label)] = {name: float(pairs[name]) for name in FIGURES}
    return slack


def main():
    parser = argparse.ArgumentParser(description="slack of the hand-off SDCs against the flow's")
    parser.add_argument("slack", help="file of SLACK lines from handoff_timing.tcl")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference, ns")
    parser.add_argument("--table", help="reStructuredText table written here")
    args = parser.parse_args()

    slack = read_slack(args.slack)
    cases = sorted({key[:3] for key in slack})
    if not cases:
        raise SystemExit(f"{args.slack}: no slack lines")

    rows = []
    failures = []
    for case in cases:
        flow = slack.get(case + ("flow",))
        handoff = slack.get(case + ("handoff",))
        if flow is None or handoff is None:
            failures.append(f"{' '.join(case)}: timed with one SDC only")
            continue
        worst = max(abs(handoff[name] - flow[name]) for name in FIGURES)
        rows.append(list(case) + [f"{flow[name]:+.3f} / {handoff[name]:+.3f}" for name in FIGURES]
                    + [f"{worst * 1000:.1f}"])
        if worst > args.tolerance:
            failures.append(f"{' '.join(case)}: differs by {worst:.4f} ns")

    header = ["Level", "Mode", "Corner", "Setup", "Hold", "Port setup", "Port hold", "Diff (ps)"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(name.ljust(width) for name, width in zip(header, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    table = "\n".join(line.rstrip() for line in lines)
    print(table)
    if args.table:
        with open(args.table, "w") as file:
            file.write(table + "\n")

    for failure in failures:
        print(f"HANDOFF TIMING FAIL {failure}")
    if failures:
        return 1
    print(f"HANDOFF TIMING PASS: {len(rows)} cases within {args.tolerance:.3f} ns (flow / hand-off, ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
