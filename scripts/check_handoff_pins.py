#!/usr/bin/env python3

import argparse
import re
import sys


class ParseError(Exception):
    pass


def bits(name, high, low):
    step = 1 if low >= high else -1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# LEF
def lef_pins(path, macro):
    signals = {}
    supplies = set()
    inside = False
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] in ("POWER", "GROUND"):
                    supplies.add(pin["name"])
                elif pin["direction"] is None:
                    raise ParseError(f"{path}: pin {pin['name']} has no DIRECTION")
                else:
                    signals[pin["name"]] = pin["direction"]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if not signals:
        raise ParseError(f"{path}: no signal pins of macro {macro}")
    return signals, supplies


# LIBERTY
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def liberty_pins(path, cell):
    types = {}
    pins = {}
    supplies = set()
    stack = []
    current_type = None
    with open(path) as file:
        for line in file:
            group = GROUP.match(line)
            attribute = ATTRIBUTE.match(line)
            if group:
                kind, name = group.groups()
                stack.append((kind, name))
                if kind == "type" and len(stack) == 2:
                    current_type = types.setdefault(name, {})
                elif kind in ("pin", "bus") and len(stack) == 3 and stack[1] == ("cell", cell):
                    pins[name] = {"kind": kind, "direction": None, "bus_type": None}
                elif kind == "pg_pin" and len(stack) == 3 and stack[1] == ("cell", cell):
                    supplies.add(name)
            elif attribute and stack:
                key, value = attribute.groups()
                kind, name = stack[-1]
                if kind == "type" and len(stack) == 2 and key in ("bit_from", "bit_to"):
                    current_type[key] = int(value)
                elif kind in ("pin", "bus") and len(stack) == 3 and stack[1] == ("cell", cell):
                    if key in ("direction", "bus_type"):
                        pins[name][key] = value.strip()
            closing = line.count("}") - line.count("{") + (1 if group else 0)
            for _ in range(max(closing, 0)):
                if not stack:
                    raise ParseError(f"{path}: unbalanced braces")
                stack.pop()
    if not pins:
        raise ParseError(f"{path}: no pins of cell {cell}")
    signals = {}
    for name, pin in pins.items():
        if pin["direction"] is None:
            raise ParseError(f"{path}: pin {name} has no direction")
        if pin["kind"] == "pin":
            signals[name] = pin["direction"]
            continue
        width = types.get(pin["bus_type"])
        if not width or "bit_from" not in width or "bit_to" not in width:
            raise ParseError(f"{path}: bus {name} has no type {pin['bus_type']}")
        for bit in bits(name, width["bit_from"], width["bit_to"]):
            signals[bit] = pin["direction"]
    return signals, supplies


# VERILOG
def netlist_ports(path, module):
    with open(path) as file:
        text = re.sub(r"//.*", "", file.read())
    start = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
    if not start:
        raise ParseError(f"{path}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    for match in declaration.finditer(body):
        direction, _, high, low, names = match.groups()
        for name in (word.strip().lstrip("\\") for word in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                for bit in bits(name, int(high), int(low)):
                    ports[bit] = direction
    if not ports:
        raise ParseError(f"{path}: module {module} has no ports")
    return ports


def compare(label, view, netlist):
    problems = []
    missing = sorted(set(netlist) - set(view))
    extra = sorted(set(view) - set(netlist))
    turned = sorted(name for name in set(view) & set(netlist) if view[name] != netlist[name])
    if missing:
        problems.append(f"{label} lacks {len(missing)} ports: {' '.join(missing[:8])}")
    if extra:
        problems.append(f"{label} has {len(extra)} pins that the netlist lacks: {' '.join(extra[:8])}")
    if turned:
        problems.append(f"{label} differs in direction on {len(turned)} pins: {' '.join(turned[:8])}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="pins of a level's LEF and Liberty against its netlist's ports")
    parser.add_argument("folder", help="hand-off folder of the level")
    parser.add_argument("name", help="level, the name of its files, module, macro and cell")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    args = parser.parse_args()

    prefix = f"{args.folder}/{args.name}"
    try:
        netlist = netlist_ports(f"{prefix}.v", args.name)
        lef, lef_supplies = lef_pins(f"{prefix}.lef", args.name)
        problems = compare("LEF", lef, netlist)
        for needed in ("VDD", "VSS"):
            if needed not in lef_supplies:
                problems.append(f"LEF has no supply pin {needed}")
        for corner in args.corners:
            liberty, _ = liberty_pins(f"{prefix}_{corner}.lib", args.name)
            problems += compare(f"{corner} Liberty", liberty, netlist)
    except (OSError, ParseError, ValueError) as error:
        print(f"PINS FAIL {args.name}: {error}")
        return 1

    for problem in problems:
        print(f"PINS FAIL {args.name}: {problem}")
    if problems:
        return 1
    inputs = sum(direction == "input" for direction in netlist.values())
    print(f"PINS PASS {args.name}: {len(netlist)} ports ({inputs} in, {len(netlist) - inputs} out) "
          f"agree in the LEF and the {', '.join(args.corners)} Liberty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
