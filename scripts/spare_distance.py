#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict


class ParseError(Exception):
    pass


KINDS = [
    ("scan flop", r"_sdf\w*_\d+$"),
    ("two-input gate", r"_(nand2|nor2|and2|or2)_\d+$"),
    ("inverter", r"_inv_\d+$"),
    ("buffer", r"_buf_\d+$"),
    ("aoi", r"_a\d+oi_\d+$"),
    ("oai", r"_o\d+ai_\d+$"),
    ("mux", r"_mux\d_\d+$"),
]


def kind_of(master):
    for kind, pattern in KINDS:
        if re.search(pattern, master):
            return kind
    return "other"


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macro = masters[name] = {"class": "", "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not macro["class"]:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ParseError(f"{path}: unparsed SIZE line of {name}")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", name]:
                    if macro["size"] is None:
                        raise ParseError(f"{path}: macro {name} has no SIZE")
                    macro = None
    if not masters:
        raise ParseError("no MACRO in the LEF files")
    return masters


# DEF
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
UNPLACED = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+\s+UNPLACED)?\s*;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    units = None
    components = {}
    nets = {}
    clocks = set()
    section = None
    statement = ""
    net = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                if statement:
                    raise ParseError(f"{path}:{number}: unterminated statement in {section}")
                section = None
                continue

            # COMPONENTS
            if section == "components":
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
                elif UNPLACED.match(statement):
                    raise ParseError(f"{path}:{number}: component {statement.split()[1]} is not placed")
                else:
                    raise ParseError(f"{path}:{number}: unparsed component: {statement[:80]}")
                statement = ""
                continue

            # NETS, whose connections end at the first "+"
            if text.startswith("- "):
                words = text.split()
                net = words[1].replace("\\", "")
                nets[net] = []
                collecting = True
                text = " ".join(words[2:])
            if net is None:
                continue
            if collecting:
                head = re.split(r"[+;]", text, maxsplit=1)[0]
                for instance, pin in CONNECTION.findall(head):
                    nets[net].append((instance.replace("\\", ""), pin.replace("\\", "")))
                collecting = "+" not in text and ";" not in text
            if re.search(r"\+\s*USE\s+CLOCK\b", text):
                clocks.add(net)
            if text.endswith(";"):
                net = None
    if units is None or not components:
        raise ParseError(f"{path}: no UNITS or no COMPONENTS")
    if not nets:
        raise ParseError(f"{path}: no NETS section")
    return units, components, nets, clocks


def main():
    parser = argparse.ArgumentParser(description="spare cell clusters and their reach")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, repeated")
    parser.add_argument("--min-cells", type=int, default=1)
    parser.add_argument("--min-clusters", type=int, default=1)
    parser.add_argument("--max-distance-um", type=float)
    parser.add_argument("--cluster-cells", type=int, nargs=2, default=[15, 20], metavar=("LEAST", "MOST"))
    parser.add_argument("--used", help="spare cells that an ECO used, by name in the second column")
    parser.add_argument("--table", help="file for the table of spares used and left by cluster")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        units, components, nets, clocks = read_def(args.def_file)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"spare_distance: {error}", file=sys.stderr)
        return 1
    missing = sorted({master for master, *_ in components.values() if master not in masters})
    if missing:
        print(f"spare_distance: masters in no LEF file: {' '.join(missing[:10])}", file=sys.stderr)
        return 1
    failures = []
    used = set()
    if args.used:
        try:
            for line in open(args.used):
                words = line.split()
                if len(words) < 2 or not words[1].startswith("spare_"):
                    raise ParseError(f"{args.used}: unparsed line: {line.strip()}")
                used.add(words[1])
        except (OSError, ParseError) as error:
            print(f"spare_distance: {error}", file=sys.stderr)
            return 1
        unknown = sorted(used - set(components))
        if unknown:
            failures.append(f"used spares not in the DEF: {' '.join(unknown)}")

    def centre(name):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    # Pins and drivers
    pin_net = {}
    drivers = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[instance, pin] = net
            if instance != "PIN" and instance in components:
                direction = masters[components[instance][0]]["pins"].get(pin, {}).get("direction")
                if direction == "OUTPUT":
                    drivers[net].append(instance)

    # Clock-tree buffers and inverters
    # Buffers added after the tree was built drive nets without USE CLOCK, so a net that reaches a
    # CLK pin, or the input of a clock-tree cell, counts as a clock net too.
    clock_tree = set()
    clocks |= {net for net, connections in nets.items() if any(pin == "CLK" for _, pin in connections)}
    while True:
        found = {driver for net in clocks for driver in drivers[net]
                 if re.search(r"_(buf|inv)_\d+$", components[driver][0])} - clock_tree
        if not found:
            break
        clock_tree |= found
        clocks |= {net for net, connections in nets.items()
                   if any(instance in found for instance, _ in connections) and net not in clocks}

    # Spare clusters
    clusters = defaultdict(list)
    for name in components:
        match = re.match(r"spare_([^_]+)_", name)
        if name.startswith("spare_") and not match:
            failures.append(f"{name}: name is not spare_<cluster>_<kind>")
        elif match:
            clusters[match.group(1)].append(name)
    spares = sum(len(cells) for cells in clusters.values())
    print(f"spare cells: {spares} in {len(clusters)} clusters")
    if spares < args.min_cells:
        failures.append(f"{spares} spare cells, at least {args.min_cells} required")
    if len(clusters) < args.min_clusters:
        failures.append(f"{len(clusters)} clusters, at least {args.min_clusters} required")

    centres = {}
    for cluster, cells in sorted(clusters.items()):
        points = [centre(name) for name in cells]
        centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        mix = Counter(kind_of(components[name][0]) for name in cells)
        print(f"cluster {cluster}: {len(cells)} cells at ({centres[cluster][0]:.1f}, {centres[cluster][1]:.1f}) um: "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(mix.items())))
        least, most = args.cluster_cells
        if not least <= len(cells) <= most:
            failures.append(f"cluster {cluster} holds {len(cells)} cells, not {least} to {most}")
        for kind, _ in KINDS:
            if not mix[kind]:
                failures.append(f"cluster {cluster} has no {kind}")

    # Tied inputs, open outputs
    # A cluster's own tie cells drive its spares, so only the gates and flops
    # must leave their outputs open. A used spare must have left a tie.
    for cells in clusters.values():
        for name in cells:
            if re.search(r"_tie(hi|lo)$", components[name][0]):
                continue
            if name in used:
                tied = [pin for pin, info in masters[components[name][0]]["pins"].items()
                        if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")
                        and drivers[pin_net.get((name, pin))]
                        and all(re.search(r"_tie(hi|lo)$", components[driver][0])
                                for driver in drivers[pin_net.get((name, pin))])]
                inputs = [pin for pin, info in masters[components[name][0]]["pins"].items()
                          if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
                if len(tied) == len(inputs):
                    failures.append(f"{name} is listed as used, but every input is still tied")
                continue
            for pin, info in masters[components[name][0]]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if info["direction"] == "OUTPUT":
                    loads = [item for item in nets[net] if item != (name, pin)] if net else []
                    if loads:
                        failures.append(f"{name}/{pin} drives {len(loads)} pins, such as {' '.join(loads[0])}")
                elif net is None:
                    failures.append(f"{name}/{pin} is not connected")
                elif not drivers[net] or not all(re.search(r"_tie(hi|lo)$", components[driver][0])
                                                 for driver in drivers[net]):
                    failures.append(f"{name}/{pin} is on net {net}, which no tie cell drives")

    # Reach of the logic
    excluded = re.compile(r"_(tiehi|tielo|fill\w*|decap\w*|tap\w*|antenna\w*)$")
    logic = [name for name, (master, *_) in components.items()
             if masters[master]["class"].startswith("CORE")
             and masters[master]["class"] not in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
             and not excluded.search(master) and not name.startswith("spare_") and name not in clock_tree]
    print(f"logic cells: {len(logic)} (clock-tree cells left out: {len(clock_tree)})")
    if centres and logic:
        farthest, distance = None, -1.0
        for name in logic:
            x, y = centre(name)
            nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
            if nearest > distance:
                farthest, distance = name, nearest
        print(f"largest distance to a cluster centre: {distance:.1f} um, from {farthest}")
        if args.max_distance_um is not None and distance > args.max_distance_um:
            failures.append(f"{farthest} lies {distance:.1f} um from the nearest cluster, "
                            f"at most {args.max_distance_um:g} allowed")
    elif args.max_distance_um is not None:
        failures.append("no cluster or no logic cell, so the distance can't be measured")

    # After an ECO: spares used and left, and the reach of the clusters that
    # still hold a cell of every kind.
    if args.used:
        full = {}
        rows = []
        for cluster, cells in sorted(clusters.items()):
            logic_cells = [name for name in cells if not re.search(r"_tie(hi|lo)$", components[name][0])]
            taken = [name for name in logic_cells if name in used]
            left = Counter(kind_of(components[name][0]) for name in logic_cells if name not in used)
            whole = all(left[kind] for kind, _ in KINDS)
            if whole:
                full[cluster] = centres[cluster]
            rows.append((cluster, len(taken), len(logic_cells) - len(taken), "yes" if whole else "no",
                         " ".join(name[len(f"spare_{cluster}_"):] for name in taken)))
            if taken:
                print(f"cluster {cluster}: {len(taken)} used ({rows[-1][4]}), "
                      f"{len(logic_cells) - len(taken)} left, full set {rows[-1][3]}")
        print(f"spares used: {sum(row[1] for row in rows)} in {sum(1 for row in rows if row[1])} clusters; "
              f"{len(full)} of {len(clusters)} clusters still hold a full set")
        if full and logic:
            farthest, distance = None, -1.0
            for name in logic:
                x, y = centre(name)
                nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in full.values())
                if nearest > distance:
                    farthest, distance = name, nearest
            print(f"largest distance to a cluster with a full set: {distance:.1f} um, from {farthest}")
        else:
            failures.append("no cluster with a full set, or no logic cell")
        if args.table:
            with open(args.table, "w") as table:
                table.write(f"{'cluster':8} {'used':>5} {'left':>5} {'full set':>9}  used cells\n")
                for row in rows:
                    table.write(f"{row[0]:8} {row[1]:5d} {row[2]:5d} {row[3]:>9}  {row[4]}\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print("spare cells: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
