#!/usr/bin/env python3

import argparse
import re
import sys


# WRAPPER
# The timer links only a Verilog module, so the Liberty cell gets a wrapper
# with the netlist's own port declarations.
def wrapper(netlist, module, output):
    with open(netlist) as file:
        text = re.sub(r"//.*", "", file.read())
    start = re.search(rf"\bmodule\s+{re.escape(module)}\s*\(", text)
    if not start:
        raise SystemExit(f"{netlist}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", body, re.MULTILINE)
    names = [re.split(r"[\s\]]+", line.rstrip(";").strip())[-1] for line in declarations]
    if not names:
        raise SystemExit(f"{netlist}: module {module} has no ports")
    lines = [f"module {module}_model ({', '.join(names)});"]
    lines += [f"  {line}" for line in declarations]
    lines.append(f"  {module} model (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")


# COMPARISON
def compare(path, tolerance, table):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 7 or words[0] != "PORT" or words[1] not in ("flat", "model"):
                raise SystemExit(f"{path}:{number}: not a port line: {line.strip()}")
            figures.setdefault(words[2], {})[words[1]] = (words[3], float(words[4]), float(words[5]), words[6])
    if not figures:
        raise SystemExit(f"{path}: no port lines")

    rows = []
    failures = []
    for port, kinds in figures.items():
        if set(kinds) != {"flat", "model"}:
            failures.append(f"{port}: timed in one design only")
            continue
        clock, period, flat, register = kinds["flat"]
        model = kinds["model"][2]
        error = 100 * (model - flat) / period
        rows.append((port, clock, register, f"{flat:.3f}", f"{model:.3f}", f"{model - flat:+.3f}", f"{error:+.1f}"))
        if abs(error) > tolerance:
            failures.append(f"{port}: model {model:.3f} ns against flat {flat:.3f} ns ({error:+.1f}% of {period:g} ns)")

    header = ("Port", "Clock", "Register (flat)", "Flat (ns)", "Model (ns)", "Error (ns)", "Of period (%)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(name.ljust(width) for name, width in zip(header, widths)), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    text = "\n".join(line.rstrip() for line in lines)
    print(text)
    if table:
        with open(table, "w") as file:
            file.write(text + "\n")

    for failure in failures:
        print(f"HANDOFF MODEL FAIL {failure}")
    if failures:
        return 1
    print(f"HANDOFF MODEL PASS: {len(rows)} port paths within {tolerance:.1f}% of the period of flat timing")
    return 0


def main():
    parser = argparse.ArgumentParser(description="the top's Liberty model against flat timing")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper", help="write a module that holds the model")
    make.add_argument("netlist")
    make.add_argument("module")
    make.add_argument("output")
    check = commands.add_parser("compare", help="compare the PORT lines of both designs")
    check.add_argument("ports")
    check.add_argument("--tolerance", type=float, default=3.0, help="largest error, percent of the period")
    check.add_argument("--table", help="reStructuredText table written here")
    args = parser.parse_args()

    if args.command == "wrapper":
        wrapper(args.netlist, args.module, args.output)
        return 0
    return compare(args.ports, args.tolerance, args.table)


if __name__ == "__main__":
    sys.exit(main())
