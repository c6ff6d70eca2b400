#!/usr/bin/env python3
"""Compare two abstract LEF files of one macro, pin by pin.

Each PIN block and the OBS block is compared as text, in any order of the
pins; the macro's other statements (class, origin, size, symmetry, site) as
well. Comment lines are skipped. Prints each difference and a verdict.

With --pins, for a layout built again: the pins' order, direction, use and
shapes and the macro's statements are compared, while the antenna figures
(which follow the new routing behind each pin) and OBS are only counted.
--write-pins FILE writes the first file's macro without OBS, as the
reference that --pins reads.

With --edges, for another layout of the same macro: each pin's direction,
use and the edge of the macro that its shapes lie on (north, south, east or
west) are compared, and the CLASS statement; positions, sizes and OBS are
not. Supply pins are compared by direction and use only. --name NAME gives
the second macro's name where a derivative has a cell name of its own.
"""
import argparse
import sys


def blocks(path):
    """The macro's statements, PIN blocks by name and the OBS block."""
    macro = None
    statements = []
    pins = {}
    obs = []
    current = None
    name = None
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] == "MACRO":
            if macro is not None:
                raise SystemExit(f"lef_compare: {path} holds more than one macro")
            macro = words[1]
            continue
        if macro is None:
            continue
        if words[0] == "PIN" and current is None:
            name = words[1]
            current = pins.setdefault(name, [])
            continue
        if words[0] == "OBS" and current is None:
            current = obs
            continue
        if current is not None:
            if words[:2] == ["END", name] or (current is obs and words == ["END"]):
                current = None
                name = None
                continue
            current.append(text)
            continue
        if words[:2] == ["END", macro]:
            break
        statements.append(text)
    if macro is None:
        raise SystemExit(f"lef_compare: no MACRO in {path}")
    if not pins:
        raise SystemExit(f"lef_compare: no PIN in {path}")
    return macro, statements, pins, obs


def size_of(statements, path):
    for text in statements:
        words = text.rstrip(";").split()
        if words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise SystemExit(f"lef_compare: no SIZE in {path}")


def pin_facts(lines, width, height, name):
    """Direction, use and edge of one pin."""
    facts = {"DIRECTION": None, "USE": "SIGNAL"}
    edges = set()
    for text in lines:
        words = text.rstrip(";").split()
        if words[0] in facts:
            facts[words[0]] = words[1]
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            edges.add(min(gaps, key=gaps.get))
    if facts["USE"] in ("POWER", "GROUND"):
        return facts["DIRECTION"], facts["USE"], "-"
    if len(edges) != 1:
        raise SystemExit(f"lef_compare: pin {name} lies on {len(edges)} edges")
    return facts["DIRECTION"], facts["USE"], edges.pop()


def write_pins(path, out, source):
    """The macro of path without its OBS block, with a note of its source."""
    lines = []
    skip = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["OBS"]:
            skip = True
            continue
        if skip:
            if words == ["END"]:
                skip = False
            continue
        if line.startswith("#"):
            continue
        lines.append(line)
    with open(out, "w") as handle:
        handle.write(f"# Pins of {source or path}, written by "
                     "scripts/lef_compare.py --write-pins (OBS left out).\n")
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new", nargs="?")
    parser.add_argument("--pins", action="store_true")
    parser.add_argument("--edges", action="store_true")
    parser.add_argument("--name", help="the second macro's name, if not the first's")
    parser.add_argument("--write-pins", metavar="FILE")
    parser.add_argument("--source", help="the source named in the written file's first line")
    args = parser.parse_args()
    if args.write_pins:
        write_pins(args.old, args.write_pins, args.source)
        blocks(args.write_pins)
        return 0
    if args.new is None:
        parser.error("give the new LEF")
    old_macro, old_statements, old_pins, old_obs = blocks(args.old)
    new_macro, new_statements, new_pins, new_obs = blocks(args.new)
    if args.edges:
        return compare_edges(args, old_macro, old_statements, old_pins, new_macro, new_statements, new_pins)
    differences = []
    antenna = 0
    if old_macro != new_macro:
        differences.append(f"macro {old_macro} is {new_macro}")
    if old_statements != new_statements:
        differences.append("the macro's statements differ")
    if args.pins and list(old_pins) != [name for name in new_pins if name in old_pins]:
        differences.append("the pins' order differs")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            differences.append(f"pin {name} is missing")
        elif name not in old_pins:
            differences.append(f"pin {name} is new")
        elif args.pins:
            shape = [[line for line in pin if not line.startswith("ANTENNA")] for pin in (old_pins[name], new_pins[name])]
            if shape[0] != shape[1]:
                differences.append(f"pin {name} differs")
            elif old_pins[name] != new_pins[name]:
                antenna += 1
        elif old_pins[name] != new_pins[name]:
            differences.append(f"pin {name} differs")
    if not args.pins and old_obs != new_obs:
        differences.append(f"OBS differs ({len(old_obs)} and {len(new_obs)} lines)")
    print(f"lef_compare: {old_macro}, {len(old_pins)} and {len(new_pins)} pins, "
          f"{len(old_obs)} and {len(new_obs)} OBS lines")
    if args.pins:
        print(f"lef_compare: order, direction, use and shapes compared; antenna figures differ on "
              f"{antenna} pins and OBS is not compared")
    for difference in differences:
        print(f"FAIL {difference}")
    print("lef: " + ("FAIL" if differences else "PASS"))
    return 1 if differences else 0


def compare_edges(args, old_macro, old_statements, old_pins, new_macro, new_statements, new_pins):
    differences = []
    if new_macro != (args.name or old_macro):
        differences.append(f"macro {new_macro}, expected {args.name or old_macro}")
    classes = [[text for text in statements if text.startswith("CLASS")] for statements in (old_statements, new_statements)]
    if classes[0] != classes[1]:
        differences.append("the macro's class differs")
    old_size = size_of(old_statements, args.old)
    new_size = size_of(new_statements, args.new)
    counts = {}
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            differences.append(f"pin {name} is missing")
            continue
        if name not in old_pins:
            differences.append(f"pin {name} is new")
            continue
        old = pin_facts(old_pins[name], *old_size, name)
        new = pin_facts(new_pins[name], *new_size, name)
        if old != new:
            differences.append(f"pin {name} is {' '.join(old)} and {' '.join(new)}")
        counts[new[2]] = counts.get(new[2], 0) + 1
    print(f"lef_compare: {old_macro}, {len(old_pins)} and {len(new_pins)} pins, "
          f"{old_size[0]:.2f} x {old_size[1]:.2f} and {new_size[0]:.2f} x {new_size[1]:.2f} um")
    print("lef_compare: direction, use and edge compared; pins by edge " +
          ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    for difference in differences:
        print(f"FAIL {difference}")
    print("lef: " + ("FAIL" if differences else "PASS"))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
