#!/usr/bin/env python3
"""Splice the router's new wiring of the changed nets into the connected DEF.

A tapped net keeps its wiring and gains the new paths; a new or rerouted net,
which has no wiring in the connected DEF, takes the new wiring whole. Every
other line of the connected DEF is copied unchanged. The router reached a
tapped net at the middle of one of its segments (ANCHORS: net, layer and the
segment's box), and its wire and patches that lie on that segment are left
out, since the segment itself is there.
"""
import argparse
import re
import sys


def net_entries(lines):
    """(start, end) line indexes of each entry of the NETS section, by name."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s+- (\S+)", line)
        if match:
            start = index
            name = match.group(1).replace("\\", "")
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def routing_of(lines, span):
    text = "".join(lines[span[0]:span[1] + 1])
    position = text.find("+ ROUTED")
    if position < 0:
        return None
    return text[position + len("+ ROUTED"):].rstrip().rstrip(";").rstrip()


PATH = re.compile(r"^(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$")
PATCH = re.compile(r"^(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")


def on_segment(element, anchor):
    """True for a wire or patch of the new wiring that lies on the anchor segment."""
    layer, x0, y0, x1, y1 = anchor
    element = " ".join(element.split())
    match = PATH.match(element)
    if match and match.group(1) == layer:
        ax, ay = int(match.group(2)), int(match.group(3))
        bx = ax if match.group(4) == "*" else int(match.group(4))
        by = ay if match.group(5) == "*" else int(match.group(5))
        return all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in ((ax, ay), (bx, by)))
    match = PATCH.match(element)
    if match and match.group(1) == layer:
        px, py = int(match.group(2)), int(match.group(3))
        left, bottom, right, top = (int(value) for value in match.groups()[3:])
        return x0 <= px + left and px + right <= x1 and y0 <= py + bottom and py + top <= y1
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("connected")
    parser.add_argument("routed")
    parser.add_argument("changes")
    parser.add_argument("anchors")
    parser.add_argument("output")
    args = parser.parse_args()

    anchors = {}
    for line in open(args.anchors):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"eco_splice: unparsed anchor line: {line.strip()}")
        anchors[fields[0].strip("{}").replace("\\", "")] = (fields[1],) + tuple(int(value) for value in fields[2:])

    changes = {}
    for line in open(args.changes):
        fields = line.split(None, 2)
        if fields:
            name = fields[1].strip("{}").replace("\\", "")
            changes[name] = fields[0]

    lines = open(args.connected).readlines()
    routed_lines = open(args.routed).readlines()
    entries = net_entries(lines)
    routed = net_entries(routed_lines)

    edits = {}
    dropped = 0
    for name, kind in changes.items():
        if name not in entries:
            sys.exit(f"eco_splice: {name} is not in the connected DEF")
        if name not in routed:
            sys.exit(f"eco_splice: {name} is not in the routed DEF")
        new = routing_of(routed_lines, routed[name])
        if new is None:
            sys.exit(f"eco_splice: {name} has no new wiring")
        old = routing_of(lines, entries[name])
        if kind == "tapped":
            if old is None:
                sys.exit(f"eco_splice: tapped net {name} has lost its wiring")
            if name not in anchors:
                sys.exit(f"eco_splice: tapped net {name} has no anchor segment")
            elements = [element.strip() for element in new.split("NEW")]
            kept = [element for element in elements if not on_segment(element, anchors[name])]
            dropped += len(elements) - len(kept)
            if not kept:
                sys.exit(f"eco_splice: the new wiring of {name} lies on its anchor segment alone")
            new = " " + "\n      NEW ".join(kept)
            prefix = "\n      NEW"
        else:
            if old is not None:
                sys.exit(f"eco_splice: {kind} net {name} still has wiring")
            prefix = "\n      + ROUTED"
        start, end = entries[name]
        text = "".join(lines[start:end + 1]).rstrip()
        edits[start] = (end, text[:-1].rstrip() + prefix + new + " ;\n")

    out = open(args.output, "w")
    index = 0
    while index < len(lines):
        if index in edits:
            end, text = edits[index]
            out.write(text)
            index = end + 1
            continue
        out.write(lines[index])
        index += 1
    out.close()
    print(f"eco_splice: {len(edits)} nets spliced, "
          f"{sum(1 for kind in changes.values() if kind == 'tapped')} of them tapped, "
          f"{dropped} wires and patches on anchor segments left out")


if __name__ == "__main__":
    main()
