#!/usr/bin/env python3

import argparse
import csv
import json
import math
import re
import sys


class ParseError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ParseError(f"{path}:{number}: unparsed SIZE line")
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    if masters[name]["size"] is None or masters[name]["class"] is None:
                        raise ParseError(f"{path}: macro {name} has no SIZE or CLASS")
                    name = None
    if not masters:
        raise ParseError("no MACRO in the LEF files")
    return masters


# DEF COMPONENTS
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")


def read_components(path):
    design = None
    components = []
    inside = False
    statement = ""
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not inside:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("COMPONENTS "):
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                if statement:
                    raise ParseError(f"{path}:{number}: unterminated component")
                if design is None:
                    raise ParseError(f"{path}: no DESIGN line")
                return design, components
            if not text or text.startswith("#"):
                continue
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise ParseError(f"{path}:{number}: unparsed component: {statement[:80]}")
            components.append((match.group(1).replace("\\", ""), match.group(2)))
            statement = ""
    raise ParseError(f"{path}: no complete COMPONENTS section")


# CLASSES
# Fill and the macros take no share of the cell area.
CLASSES = [
    "scan flop", "flop", "latch", "logic",
    "repair rebuffer", "repair load_slew", "repair max_cap", "repair remap", "repair fanout",
    "repair split", "repair wire", "repair eco_crossing", "repair eco_fanout",
    "hold buffer", "port buffer", "tie", "clock buffer", "clock inverter", "clock gate",
    "antenna diode", "spare", "sram", "block", "fill",
]
UNCOUNTED = {"fill", "sram", "block"}
REPAIR = ("rebuffer", "load_slew", "max_cap", "remap", "fanout", "split", "wire", "eco_crossing", "eco_fanout")
SYNTHESIS_NAME = re.compile(r"^(_\d+_|eco_.*|[A-Za-z]\w*(\[\d+\])*\..*)$")


def classify(name, master, lef_class):
    if name.startswith("spare_"):
        return "spare"
    if lef_class.startswith("BLOCK"):
        return "sram" if master.startswith("RM_IHPSG13") else "block"
    if lef_class in ("CORE SPACER", "CORE WELLTAP") or re.search(r"_(fill|decap|tap)", master):
        return "fill"
    if lef_class == "CORE ANTENNACELL":
        return "antenna diode"
    if re.search(r"_tie(hi|lo)$", master):
        return "tie"
    if re.search(r"_s?lgcp_\d+$", master):
        return "clock gate"
    if re.search(r"_sdf\w*_\d+$", master):
        return "scan flop"
    if re.search(r"_df\w*_\d+$", master):
        return "flop"
    if re.search(r"_dl[hl]\w*_\d+$", master):
        return "latch"
    if name.startswith(("clkbuf", "eco_clkbuf")):
        if re.search(r"_inv_\d+$", master):
            return "clock inverter"
        if re.search(r"_buf_\d+$", master):
            return "clock buffer"
        return None
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(("input", "output")):
        return "port buffer"
    for prefix in REPAIR:
        if re.match(prefix + r"\d", name):
            return "repair " + prefix
    if SYNTHESIS_NAME.match(name):
        return "logic"
    return None


# POWER
def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ParseError(f"{path}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ParseError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = [math.nan]
            if not all(math.isfinite(value) for value in values):
                raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
            if fields[0] in power:
                raise ParseError(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], 1000 * float(fields[total_column]))
    if not power:
        raise ParseError(f"{path}: no instances")
    return power


def main():
    parser = argparse.ArgumentParser(description="placed cell area and power by class")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, repeated")
    parser.add_argument("--power", help="instances.tsv of a sign-off power run")
    parser.add_argument("--block-report", action="append", default=[], metavar="MASTER=REPORT",
                        help="report.json of a hardened block's own power run, for its instances")
    parser.add_argument("--csv", help="write the table to this CSV file")
    parser.add_argument("--append", action="store_true", help="add to the CSV file instead of replacing it")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design, components = read_components(args.def_file)
        power = read_power(args.power) if args.power else None
        block_power = {}
        for item in args.block_report:
            master, path = item.split("=", 1)
            with open(path) as file:
                block_power[master] = float(json.load(file)["figures"]["power_mw"])
    except (OSError, ParseError, ValueError, KeyError) as error:
        print(f"cell_classes: {error}", file=sys.stderr)
        return 1

    # Classify
    count = dict.fromkeys(CLASSES, 0)
    area = dict.fromkeys(CLASSES, 0.0)
    watts = dict.fromkeys(CLASSES, 0.0)
    unmatched = []
    class_of = {}
    master_of = dict(components)
    for name, master in components:
        if master not in masters:
            print(f"cell_classes: {name}: master {master} is in no LEF file", file=sys.stderr)
            return 1
        if name in class_of:
            print(f"cell_classes: instance {name} is placed twice", file=sys.stderr)
            return 1
        kind = classify(name, master, masters[master]["class"])
        if kind is None:
            unmatched.append(f"{name} ({master})")
            continue
        width, height = masters[master]["size"]
        class_of[name] = kind
        count[kind] += 1
        area[kind] += width * height
    if unmatched:
        print(f"cell_classes: {len(unmatched)} instances match no class:", file=sys.stderr)
        for item in unmatched[:20]:
            print(f"  {item}", file=sys.stderr)
        return 1

    # Power
    if power is not None:
        strangers = sorted(set(power) - set(class_of))
        if strangers:
            print(f"cell_classes: {len(strangers)} instances of the power file are not in the DEF, "
                  f"such as {strangers[0]}", file=sys.stderr)
            return 1
        unpowered = [name for name, kind in class_of.items() if kind != "fill" and name not in power]
        if unpowered:
            print(f"cell_classes: {len(unpowered)} instances have no power, such as {unpowered[0]}",
                  file=sys.stderr)
            return 1
        # A hardened block's power is its own run's, which the level's run may leave at zero.
        for name, (master, value) in power.items():
            if master != master_of[name]:
                print(f"cell_classes: {name} is {master} in the power file, {master_of[name]} in the DEF",
                      file=sys.stderr)
                return 1
            if master in block_power:
                if value:
                    print(f"cell_classes: {name} already has {value:.3f} mW in the power file", file=sys.stderr)
                    return 1
                value = block_power[master]
            watts[class_of[name]] += value

    # Table
    cell_area = sum(area[kind] for kind in CLASSES if kind not in UNCOUNTED)
    cell_count = sum(count[kind] for kind in CLASSES if kind not in UNCOUNTED)
    total_power = sum(watts.values())
    rows = []
    for kind in CLASSES:
        if not count[kind]:
            continue
        counted = kind not in UNCOUNTED
        row = {"class": kind, "count": count[kind],
               "area_um2": f"{area[kind]:.1f}" if counted else "",
               "area_pct": f"{100 * area[kind] / cell_area:.1f}" if counted and cell_area else "",
               "power_mw": "", "power_pct": ""}
        if power is not None:
            row["power_mw"] = f"{round(watts[kind], 3) + 0.0:.3f}"
            row["power_pct"] = f"{round(100 * watts[kind] / total_power, 1) + 0.0:.1f}" if total_power else ""
        rows.append(row)
    total = {"class": "total", "count": cell_count, "area_um2": f"{cell_area:.1f}", "area_pct": "100.0",
             "power_mw": f"{total_power:.3f}" if power is not None else "",
             "power_pct": "100.0" if power is not None else ""}

    columns = ["class", "count", "area_um2", "area_pct", "power_mw", "power_pct"]
    print(f"{'class':<21}{'count':>8}{'area um2':>13}{'share %':>9}{'power mW':>11}{'share %':>9}")
    for row in rows + [total]:
        print(f"{row['class']:<21}{row['count']:>8}{row['area_um2']:>13}{row['area_pct']:>9}"
              f"{row['power_mw']:>11}{row['power_pct']:>9}")
    print(f"cell area (no fill, decap, tap or macros): {cell_area:.1f} um2 in {cell_count} cells")
    if power is not None:
        own = total_power - watts["block"]
        print(f"power: {total_power:.3f} mW in all, {own:.3f} mW without the hardened blocks")

    # CSV
    if args.csv:
        with open(args.csv, "a" if args.append else "w", newline="") as file:
            fresh = file.tell() == 0
            file.write("# written by: " + " ".join(["scripts/cell_classes.py"] + sys.argv[1:]) + "\n")
            writer = csv.writer(file)
            if fresh:
                writer.writerow(["level"] + columns)
            for row in rows + [total]:
                writer.writerow([design] + [row[column] for column in columns])
    return 0


if __name__ == "__main__":
    sys.exit(main())
