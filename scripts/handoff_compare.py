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
    ports = {}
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
            elif words[0] == "PORT" and len(words) == 13 and words[9::2] == ["setup", "hold"]:
                case = tuple(words[1:5])
                key = tuple(words[5:9])
                if key in ports.setdefault(case, {}):
                    raise SystemExit(f"HANDOFF TIMING FAIL {where}: second line for {' '.join(key)}")
                ports[case][key] = {"setup": figure(words[10]), "hold": figure(words[12])}
            else:
                raise SystemExit(f"HANDOFF TIMING FAIL {where}: not a slack line: {line.strip()}")
    return design, ports


def shown(value):
    return "none" if value is None else f"{value:+.3f}"


def lowest(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def table(header, body):
    widths = [max(len(str(line[column])) for line in body + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(word.ljust(width) for word, width in zip(header, widths)), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)) for line in body]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def main():
    parser = argparse.ArgumentParser(description="slack of the hand-off SDCs against the flow's, port by port")
    parser.add_argument("slack", help="file of SLACK and PORT lines from handoff_timing.tcl")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference, ns")
    parser.add_argument("--groups", action="append", default=[], metavar="LEVEL=PATTERNS",
                        help="port group patterns that every case of LEVEL must report")
    parser.add_argument("--worst", type=int, default=10, help="port figures listed by difference")
    parser.add_argument("--table", help="reStructuredText tables written here")
    args = parser.parse_args()

    expected = {}
    for entry in args.groups:
        level, _, patterns = entry.partition("=")
        expected[level] = patterns.split()

    design, ports = read_slack(args.slack)
    cases = sorted({key[:3] for key in list(design) + list(ports)})
    if not cases:
        raise SystemExit(f"HANDOFF TIMING FAIL {args.slack}: no slack lines")

    failures = []
    rows = {}
    differences = []
    unconstrained = {}
    compared = 0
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
            row = rows.setdefault((level, mode, "(design)", "", ""), [None] * 6 + [0.0])
            row[column], row[3 + column] = flow["setup"], flow["hold"]
            for side in SIDES:
                difference = abs(handoff[side] - flow[side])
                row[6] = max(row[6], difference)
                if difference > args.tolerance:
                    failures.append(f"{name} whole design {side}: flow's {flow[side]:+.3f}, hand-off "
                                    f"{handoff[side]:+.3f}, {difference:.3f} ns apart")

        # Groups reported
        sides = [ports.get(case + (label,), {}) for label in LABELS]
        for label, found in zip(LABELS, sides):
            if level in expected:
                reported = {key[0] for key in found}
                for pattern in expected[level]:
                    if pattern not in reported:
                        failures.append(f"{name}: group {pattern} missing with the {NAMES[label]} SDC")
                for pattern in sorted(reported - set(expected[level])):
                    failures.append(f"{name}: group {pattern} with the {NAMES[label]} SDC is not a group of {level}")

        # Every port
        faults = {}
        counts = {}
        for key in sorted(set(sides[0]) | set(sides[1])):
            pattern, direction, port, clock = key
            group = (pattern, direction, clock)
            if key not in sides[0] or key not in sides[1]:
                only = NAMES["handoff"] if key not in sides[0] else NAMES["flow"]
                faults.setdefault(group + ("-", f"reported with the {only} SDC only"), []).append((0.0, port, ""))
                continue
            flow, handoff = sides[0][key], sides[1][key]
            if clock == "-":
                unconstrained.setdefault((level, pattern, direction), {}).setdefault(port, set()).add((mode, corner))
            row = rows.setdefault((level, mode, pattern, direction, clock), [None] * 6 + [0.0])
            row[column] = lowest([row[column], flow["setup"]])
            row[3 + column] = lowest([row[3 + column], flow["hold"]])
            for side in SIDES:
                if flow[side] is None and handoff[side] is None:
                    continue
                counts[group + (side,)] = counts.get(group + (side,), 0) + 1
                if flow[side] is None or handoff[side] is None:
                    faults.setdefault(group + (side, "constrained with one SDC only"), []).append(
                        (0.0, port, f"flow's {shown(flow[side])}, hand-off {shown(handoff[side])}"))
                    continue
                compared += 1
                difference = abs(handoff[side] - flow[side])
                row[6] = max(row[6], difference)
                differences.append((difference, level, mode, corner, port, direction, clock, side,
                                    flow[side], handoff[side]))
                if difference > args.tolerance:
                    faults.setdefault(group + (side, f"more than {args.tolerance:.3f} ns apart"), []).append(
                        (difference, port, f"flow's {flow[side]:+.3f}, hand-off {handoff[side]:+.3f}, "
                                           f"{difference:.3f} ns apart"))
        # A budget changed on a whole group gives one line, naming its worst port
        for (pattern, direction, clock, side, what), found in sorted(faults.items()):
            difference, port, detail = max(found)
            total = counts.get((pattern, direction, clock, side))
            share = f"{len(found)} of {total} ports" if total else f"{len(found)} port{'s' if len(found) > 1 else ''}"
            worst = f"{port}: {detail}" if detail else port
            label = f"{name} {pattern} {direction} {clock}" + ("" if side == "-" else f" {side}")
            failures.append(f"{label}: {share} {what}, {'worst' if difference else 'such as'} {worst}")

    def order(key):
        level, mode, pattern, direction, clock = key
        patterns = ["(design)"] + expected.get(level, [])
        rank = patterns.index(pattern) if pattern in patterns else len(patterns)
        return level, mode, rank, pattern, direction, clock

    # A leading asterisk is escaped, or reStructuredText reads *_rst_n as emphasis
    header = ["Level", "Mode", "Group", "Dir", "Clock", "Setup slow", "typ", "fast",
              "Hold slow", "typ", "fast", "Diff (ps)"]
    body = [[key[0], key[1], re.sub(r"^\*", r"\\*", key[2]), key[3], key[4]]
            + [shown(value) for value in rows[key][:6]] + [f"{rows[key][6] * 1000:.1f}"]
            for key in sorted(rows, key=order)]
    groups = table(header, body)
    print("Worst slack in ns by group with the flow's SDC, and the largest difference of a port in the group")
    print(groups)

    # Largest differences by port
    differences.sort(key=lambda entry: (-entry[0],) + entry[1:8])
    listed = [entry for entry in differences[:args.worst] if entry[0] >= 0.00005]
    header = ["Level", "Mode", "Corner", "Port", "Dir", "Clock", "Check", "Flow", "Hand-off", "Diff (ps)"]
    body = [[level, mode, corner, port, direction, clock, side, shown(flow), shown(handoff),
             f"{difference * 1000:.1f}"]
            for difference, level, mode, corner, port, direction, clock, side, flow, handoff in listed]
    ports_table = table(header, body) if body else ""
    if body:
        print(f"Largest differences of {compared} port figures, in ns")
        print(ports_table)
    else:
        print(f"Every one of {compared} port figures agrees to 0.1 ps")
    if args.table:
        with open(args.table, "w") as file:
            file.write(groups + "\n")
            if body:
                file.write("\n" + ports_table + "\n")

    for (level, pattern, direction), found in sorted(unconstrained.items()):
        where = set().union(*found.values())
        count = f"{len(found)} port{'s' if len(found) > 1 else ''}"
        print(f"HANDOFF TIMING NOTE {level} {pattern} {direction}: {count} with no constrained path with either SDC, "
              f"in {len(where)} of {sum(1 for case in cases if case[0] == level)} mode and corner cases")
    for failure in failures:
        print(f"HANDOFF TIMING FAIL {failure}")
    if failures:
        return 1
    named = {(key[0],) + port[2:3] for key in ports for port in ports[key]}
    largest = f"{differences[0][0] * 1000:.1f} ps" if differences else "none"
    if differences and differences[0][0] >= 0.00005:
        largest += f" ({differences[0][4]})"
    print(f"HANDOFF TIMING PASS: {len(cases)} mode and corner cases, {len(named)} ports, {compared} port figures "
          f"within {args.tolerance:.3f} ns, largest difference {largest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
