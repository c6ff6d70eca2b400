#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist from a resynthesized one.

Nets of both netlists are hashed by structure, seeing through buffers,
inverter pairs, sizes and swapped symmetric pins, with registers, clock
gates, macros and ports as named leaves. Every register, clock gate, macro
and output port input of the new netlist whose net hashes differently in the
routed one is rebuilt: gates whose output the routed netlist already has are
reused, the others are added. Routed gates left without loads are removed.
New flops become scan flops and join one core_clk chain in each group.
"""

import argparse
import json
import random
import math
import re
import sys
import tomllib
from collections import defaultdict

sys.setrecursionlimit(200000)

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


# LIBERTY
def read_liberty(path):
    """Combinational output functions, and the names of the other cells."""
    functions = {}
    sequential = set()
    cell = pin = None
    direction = {}
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            direction = {}
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
            sequential.add(cell)
        match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and pin:
            direction[pin] = match.group(1)
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and pin:
            functions.setdefault(cell, {})[pin] = match.group(1)
    combinational = {}
    for cell, outputs in functions.items():
        if cell in sequential or len(outputs) != 1:
            continue
        (output, function), = outputs.items()
        inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
        if any(name in ("IQ", "IQN") for name in inputs):
            continue
        combinational[cell] = (output, function, inputs)
    return combinational


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(expression, {}, dict(values)))


class CellKind:
    """Output pin, symmetric input classes and the role of a combinational cell."""

    def __init__(self, output, function, inputs):
        self.output = output
        self.inputs = inputs
        self.role = "gate"
        if function in ("0", "1"):
            self.role = "tie"
            self.value = int(function)
            return
        if len(inputs) == 1 and function.replace("(", "").replace(")", "") == inputs[0]:
            self.role = "buffer"
            return
        if len(inputs) == 1 and function.replace("(", "").replace(")", "").replace(" ", "") == "!" + inputs[0]:
            self.role = "inverter"
            return
        table = {}
        for bits in range(1 << len(inputs)):
            values = {name: bool(bits >> index & 1) for index, name in enumerate(inputs)}
            table[bits] = evaluate(function, values)
        parent = list(range(len(inputs)))

        def find(index):
            while parent[index] != index:
                index = parent[index]
            return index

        for first in range(len(inputs)):
            for second in range(first + 1, len(inputs)):
                symmetric = True
                for bits in range(1 << len(inputs)):
                    swapped = bits & ~((1 << first) | (1 << second))
                    swapped |= (bits >> first & 1) << second | (bits >> second & 1) << first
                    if table[bits] != table[swapped]:
                        symmetric = False
                        break
                if symmetric:
                    parent[find(second)] = find(first)
        classes = defaultdict(list)
        for index, name in enumerate(inputs):
            classes[find(index)].append(name)
        self.classes = [classes[key] for key in sorted(classes)]


def family(master):
    return re.sub(r"_\d+$", "", master)


# NETLISTS
class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.port_of_net = defaultdict(list)
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "U":
                self.units = int(fields[1])
            elif fields[0] == "I":
                name, master, x, y, status, width, height = fields[1:8]
                self.insts[name] = dict(master=master, x=int(x), y=int(y), status=status,
                                        width=int(width), height=int(height))
            elif fields[0] == "P":
                inst, pin, net, direction = fields[1:5]
                self.pins[inst][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            elif fields[0] == "T":
                port, net, direction = fields[1:4]
                self.ports[port] = (net, direction)
                self.port_of_net[net].append(port)
                if direction == "INPUT":
                    self.driver[net] = ("PORT", port)

    def position(self, inst):
        record = self.insts[inst]
        return (record["x"] + record["width"] / 2, record["y"] + record["height"] / 2)


class Hasher:
    """Structural hashes shared by both netlists, as interned integers."""

    def __init__(self, kinds):
        self.kinds = kinds
        self.table = {}
        self.keys = []

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.keys)
            self.table[key] = number
            self.keys.append(key)
        return number

    def of(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = self.intern(("undriven", current))
                stack.pop()
                continue
            inst, pin = driver
            if inst == "PORT":
                memo[current] = self.intern(("port", pin))
                stack.pop()
                continue
            kind = self.kinds.get(netlist.insts[inst]["master"])
            if kind is None:
                memo[current] = self.intern(("leaf", inst, pin))
                stack.pop()
                continue
            if kind.role == "tie":
                memo[current] = self.intern(("const", kind.value))
                stack.pop()
                continue
            pending = [netlist.pins[inst].get(name) for name in kind.inputs]
            missing = [item for item in pending if item is not None and item not in memo]
            if missing:
                stack.extend(missing)
                continue
            if any(item is None for item in pending):
                memo[current] = self.intern(("open", inst))
                stack.pop()
                continue
            inputs = {name: memo[item] for name, item in zip(kind.inputs, pending)}
            memo[current] = self.combine(netlist.insts[inst]["master"], inputs)
            stack.pop()
        return memo[net]

    def combine(self, master, inputs):
        kind = self.kinds[master]
        if kind.role == "buffer":
            return inputs[kind.inputs[0]]
        if kind.role == "inverter":
            inner = inputs[kind.inputs[0]]
            key = self.keys[inner]
            if key[0] == "not":
                return key[1]
            return self.intern(("not", inner))
        groups = tuple(tuple(sorted(inputs[name] for name in group)) for group in kind.classes)
        return self.intern((family(master), groups))


class Simulator:
    """Signatures of nets under random values of the shared leaves."""

    WIDTH = 65536

    def __init__(self, kinds, hasher):
        self.kinds = kinds
        self.hasher = hasher
        self.mask = (1 << self.WIDTH) - 1
        self.compiled = {}
        for cell, kind in kinds.items():
            if kind.role == "gate":
                expression = self.function_of(cell)
                self.compiled[cell] = eval("lambda " + ", ".join(kind.inputs) + ": " + expression)

    def function_of(self, cell):
        return self.functions[cell].replace("!", "~").replace("*", "&").replace("+", "|")

    def leaf(self, name):
        return random.Random(name).getrandbits(self.WIDTH)

    def of(self, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = self.leaf("undriven " + current)
            elif driver[0] == "PORT":
                memo[current] = self.leaf("port " + driver[1])
            else:
                inst, pin = driver
                master = netlist.insts[inst]["master"]
                kind = self.kinds.get(master)
                if kind is None:
                    memo[current] = self.leaf(f"leaf {inst} {pin}")
                elif kind.role == "tie":
                    memo[current] = self.mask if kind.value else 0
                else:
                    nets = [netlist.pins[inst].get(name) for name in kind.inputs]
                    if any(item is None for item in nets):
                        memo[current] = self.leaf("open " + inst)
                        stack.pop()
                        continue
                    missing = [item for item in nets if item not in memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    values = [memo[item] for item in nets]
                    if kind.role == "buffer":
                        memo[current] = values[0]
                    elif kind.role == "inverter":
                        memo[current] = ~values[0] & self.mask
                    else:
                        memo[current] = self.compiled[master](*values) & self.mask
            stack.pop()
        return memo[net]


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--differences", required=True)
    parser.add_argument("--strict", nargs="*", default=[])
    arguments = parser.parse_args()

    settings = tomllib.load(open(arguments.settings, "rb"))
    liberty = read_liberty(arguments.liberty)
    kinds = {cell: CellKind(*value) for cell, value in liberty.items()}
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    hasher = Hasher(kinds)
    old_memo = {}
    new_memo = {}
    summary = []
    Simulator.functions = {cell: value[1] for cell, value in liberty.items()}
    simulator = Simulator(kinds, hasher)
    old_signatures = {}
    new_signatures = {}

    # A net is matched by its signature where that shows both values often
    # enough to tell functions apart, and by its structure otherwise (a wide
    # decode, say, is almost never 1 under random values).
    def reliable(signature):
        ones = bin(signature).count("1")
        return 64 <= ones <= Simulator.WIDTH - 64

    def key_of(netlist, memo, signatures, net):
        signature = simulator.of(netlist, net, signatures)
        if reliable(signature):
            return ("signature", signature)
        return ("structure", hasher.of(netlist, net, memo))

    def old_key(net):
        return key_of(old, old_memo, old_signatures, net)

    def new_key(net):
        return key_of(new, new_memo, new_signatures, net)

    def old_hash(net):
        return hasher.of(old, net, old_memo)

    def new_hash(net):
        return hasher.of(new, net, new_memo)

    def is_gate(netlist, inst):
        return netlist.insts[inst]["master"] in kinds

    # Every routed net by its key.
    old_by_hash = defaultdict(list)
    for net in list(old.driver):
        old_by_hash[old_key(net)].append(net)
        if old_key(net)[0] == "signature":
            old_by_hash[("structure", old_hash(net))].append(net)

    def matches(inst, patterns):
        return any(re.fullmatch(pattern.replace(".", r"\.").replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), inst)
                   for pattern in patterns)

    # ENDPOINTS
    # Inputs of every register, clock gate and macro, and the output ports.
    endpoints = []
    for inst, pins in new.pins.items():
        if is_gate(new, inst):
            continue
        for pin, net in pins.items():
            if new.driver.get(net) != (inst, pin):
                endpoints.append((inst, pin, net))
    for port, (net, direction) in new.ports.items():
        if direction == "OUTPUT" and not matches(port, settings["scan"]["outputs"]):
            endpoints.append(("PORT", port, net))

    # CHANGED ENDPOINTS
    # The points that the equivalence checker found different between the
    # routed netlist and the new one, and every point whose cone reaches a
    # new register or clock gate, which the checker leaves uncompared.
    new_leaves = [inst for inst in new.insts if not is_gate(new, inst) and inst not in old.insts]
    report = json.load(open(arguments.differences))
    diagnosis = report.get("diagnosis") or {}
    if diagnosis.get("undecided") or diagnosis.get("open"):
        raise SystemExit("eco: the equivalence checker left points undecided")
    differing = set()
    for point in diagnosis.get("failing", []):
        register, _, kind_ = point["golden"].rpartition(":")
        if kind_ != "data":
            raise SystemExit(f"eco: difference at {point['golden']} is not a data input")
        differing.add(re.sub(r"([\[\]])", r"\\\1", register))
    summary.append(f"points that differ: {len(differing)}")

    reaches = {}

    def reaches_new(net):
        stack = [net]
        order = []
        while stack:
            current = stack.pop()
            if current in reaches:
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "PORT":
                reaches[current] = False
                continue
            inst = driver[0]
            if not is_gate(new, inst):
                reaches[current] = inst in new_leaves
                continue
            inputs = [new.pins[inst][name] for name in kinds[new.insts[inst]["master"]].inputs]
            pending = [item for item in inputs if item not in reaches]
            if pending:
                stack.append(current)
                stack.extend(pending)
                continue
            reaches[current] = any(reaches[item] for item in inputs)
        return reaches[net]

    # Points that a check of an earlier patch found different are rebuilt
    # too, without signature matches.
    strict_points = set()
    for path in arguments.strict:
        report = json.load(open(path))
        for point in (report.get("diagnosis") or {}).get("failing", []):
            register, _, kind_ = point["golden"].rpartition(":")
            if kind_ not in ("data", "input"):
                raise SystemExit(f"eco: strict point {point['golden']} is not a data or gate input")
            strict_points.add(re.sub(r"([\[\]])", r"\\\1", register))
    summary.append(f"strict points: {len(strict_points)}")

    changed = []
    for inst, pin, net in endpoints:
        data_pin = pin in ("D", "GATE")
        if (inst in new_leaves or inst in differing and pin == "D" or reaches_new(net)
                or inst in strict_points and data_pin):
            changed.append((inst, pin, net))
    missing = differing - {inst for inst, pin, net in changed}
    if missing:
        raise SystemExit(f"eco: differing points that are no endpoint here: {sorted(missing)[:5]}")

    # CONES
    # A net whose hash the routed netlist has is reused; otherwise its gate
    # is added, with the same treatment of its inputs.
    added = {}          # new gate -> its inputs (pin -> reference)
    reused = {}         # new net -> hash of the routed nets that it reuses
    leaf_nets = {}      # new net -> new leaf that drives it
    constants = []      # (owner, pin, value) of added cells

    # A cone that reaches a new register is built whole. A strict cone reuses
    # routed nets by structure only, after a signature match proved wrong.
    # Where each new register will stand: the centre of its group's anchors.
    def group_centre(group):
        anchors = [inst for inst in old.insts if matches(inst, group["beside"])]
        if not anchors:
            raise SystemExit(f"eco: group {group['name']} has no anchors")
        offset = group.get("offset_um", [0, 0])
        return (sum(old.position(inst)[0] for inst in anchors) / len(anchors) + offset[0] * old.units,
                sum(old.position(inst)[1] for inst in anchors) / len(anchors) + offset[1] * old.units)

    leaf_target = {}
    for group in settings["group"]:
        centre = group_centre(group)
        for inst in new_leaves:
            if matches(inst, group["registers"]):
                leaf_target[inst] = centre

    # A routed net is reused where one with the same function is driven
    # within reuse_within_um of the register that the cone feeds. A farther
    # one would cross the die for each such net, so its gate is added again
    # beside the register, down to nets that are driven by registers, ports
    # or nearby gates. Nets that only routed registers or ports drive are
    # always reused.
    reuse_within = settings["placement"].get("reuse_within_um", 0) * old.units

    def near(wanted, target):
        if target is None or not reuse_within:
            return True
        for candidate in old_by_hash[wanted]:
            driver = old.driver.get(candidate)
            if driver is None:
                continue
            if driver[0] == "PORT":
                return True
            point = old.position(driver[0])
            if abs(point[0] - target[0]) + abs(point[1] - target[1]) <= reuse_within:
                return True
        return False

    rebuilt_far = set()

    def implement(net, strict=False, target=None):
        if net in reused or net in leaf_nets:
            return
        if hasher.keys[new_hash(net)][0] == "const":
            return
        driver = new.driver.get(net)
        if not reaches_new(net):
            wanted = ("structure", new_hash(net)) if strict else new_key(net)
            if wanted in old_by_hash:
                gate_driven = driver is not None and driver[0] != "PORT" and is_gate(new, driver[0])
                if not gate_driven or near(wanted, target):
                    reused[net] = wanted
                    return
                rebuilt_far.add(net)
        if driver is None:
            raise SystemExit(f"eco: new net {net} has no driver")
        inst, pin = driver
        if inst == "PORT":
            raise SystemExit(f"eco: port {pin} is missing from the routed netlist")
        if not is_gate(new, inst):
            if inst not in new_leaves:
                raise SystemExit(f"eco: {inst}/{pin} drives {net} but its routed net differs")
            leaf_nets[net] = inst
            return
        if inst in added:
            return
        added[inst] = {}
        kind = kinds[new.insts[inst]["master"]]
        for name in kind.inputs:
            implement(new.pins[inst][name], strict, target)

    for inst, pin, net in sorted(changed, key=lambda item: item[0] not in strict_points):
        target = leaf_target.get(inst) or (old.position(inst) if inst in old.insts else None)
        implement(net, inst in strict_points, target)
    for inst in new_leaves:
        for pin, net in new.pins[inst].items():
            if new.driver.get(net) != (inst, pin):
                implement(net, target=leaf_target.get(inst))
    summary.append(f"routed nets driven too far away, rebuilt: {len(rebuilt_far)}")
    scan_enable = new.ports["scan_en"][0]
    implement(scan_enable)

    # A reused inverter input is an inverter pair: take the routed net of the
    # input's hash instead, where one exists.
    new_nets = {}
    for gate in added:
        output = kinds[new.insts[gate]["master"]].output
        new_nets[new.pins[gate][output]] = gate
    for net, inst in leaf_nets.items():
        new_nets[net] = inst

    # GROUPS AND POSITIONS
    position = {}
    group_of = {}
    for group in settings["group"]:
        members = sorted(inst for inst in new_leaves if matches(inst, group["registers"]))
        anchors = [inst for inst in old.insts if matches(inst, group["beside"])]
        if not members or not anchors:
            raise SystemExit(f"eco: group {group['name']} has {len(members)} registers and {len(anchors)} anchors")
        centre_x, centre_y = group_centre(group)
        columns = max(1, int(math.sqrt(len(members))))
        pitch_x = group.get("pitch_um", [12, 8])[0] * old.units
        pitch_y = group.get("pitch_um", [12, 8])[1] * old.units
        for index, inst in enumerate(members):
            row, column = divmod(index, columns)
            position[inst] = (centre_x + (column - columns / 2) * pitch_x,
                              centre_y + (row - len(members) / columns / 2) * pitch_y)
            group_of[inst] = group["name"]
        summary.append(f"group {group['name']}: {len(members)} registers beside {len(anchors)} cells"
                       f" at ({centre_x / old.units:.1f}, {centre_y / old.units:.1f}) um")
    ungrouped = [inst for inst in new_leaves if inst not in position]
    clock_gates = [inst for inst in ungrouped if new.insts[inst]["master"].startswith("sg13g2_slgcp")]
    for inst in ungrouped:
        if inst in clock_gates:
            continue
        raise SystemExit(f"eco: new register {inst} is in no group")

    def reference_position(net, exclude=None):
        """Mean position of what a reused net already connects to."""
        points = []
        for candidate in old_by_hash[reused[net]][:64]:
            driver = old.driver.get(candidate)
            if driver and driver[0] != "PORT":
                points.append(old.position(driver[0]))
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Clock gates sit by the registers that they clock, and take their clock
    # where the named routed gate of the group takes its own.
    gate_group = {}
    for gate in clock_gates:
        clocked = [load for load, pin in new.loads[new.pins[gate]["GCLK"]]]
        names = {group_of[load] for load in clocked if load in group_of}
        if len(names) == 1:
            gate_group[gate] = next(group for group in settings["group"] if group["name"] in names)
    for gate in clock_gates:
        clocked = [load for load, pin in new.loads[new.pins[gate]["GCLK"]]]
        points = [position[load] for load in clocked if load in position]
        if not points:
            raise SystemExit(f"eco: clock gate {gate} clocks no placed register")
        position[gate] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Gates settle at the mean of their neighbours, with fixed registers and
    # routed cells.
    neighbours = defaultdict(list)
    for gate in added:
        for pin, net in new.pins[gate].items():
            if net in reused:
                point = reference_position(net)
                if point:
                    neighbours[gate].append(("fixed", point))
                continue
            for other, other_pin in new.loads.get(net, []) + ([new.driver[net]] if net in new.driver else []):
                if other == gate or other == "PORT":
                    continue
                if other in added or other in position:
                    neighbours[gate].append(("cell", other))
                elif other in old.insts:
                    neighbours[gate].append(("fixed", old.position(other)))
    # A gate whose outputs reach only the registers of one group, through
    # added gates, stays within that group's area: a routed net that feeds
    # such a cone then crosses to the group once, on its own wire, rather
    # than through a string of added gates that are spread along the way.
    # Likewise a gate whose outputs reach only one routed cell (the new terms
    # ORed into a routed register's input) stays beside that cell, so that
    # the routed path into it keeps its length. Gates that feed several
    # routed cells or ports are left free.
    sinks_memo = {}

    def sinks(gate):
        if gate in sinks_memo:
            return sinks_memo[gate]
        sinks_memo[gate] = set()
        found = set()
        output = kinds[new.insts[gate]["master"]].output
        for load, pin in new.loads.get(new.pins[gate][output], []):
            if load in added:
                found |= sinks(load)
            elif load in group_of:
                found.add(group_of[load])
            elif load in old.insts:
                found.add("cell " + load)
            else:
                found.add(None)
        sinks_memo[gate] = found
        return found

    group_box = {}
    margin = 20 * old.units
    for name in set(group_of.values()):
        points = [position[inst] for inst, owner in group_of.items() if owner == name]
        group_box[name] = (min(p[0] for p in points) - margin, min(p[1] for p in points) - margin,
                           max(p[0] for p in points) + margin, max(p[1] for p in points) + margin)
    beside_cell = 15 * old.units
    confined = {}
    for gate in added:
        owners = sinks(gate)
        if len(owners) == 1 and None not in owners:
            owner = next(iter(owners))
            if owner.startswith("cell "):
                x, y = old.position(owner[5:])
                confined[gate] = (x - beside_cell, y - beside_cell, x + beside_cell, y + beside_cell)
            else:
                confined[gate] = group_box[owner]
    summary.append(f"gates confined to their group's area or beside their one routed cell: {len(confined)} of {len(added)}")

    def settle(gate, point):
        if gate in confined:
            x0, y0, x1, y1 = confined[gate]
            point = (min(max(point[0], x0), x1), min(max(point[1], y0), y1))
        position[gate] = point

    for gate in added:
        fixed = [item[1] for item in neighbours[gate] if item[0] == "fixed"]
        cells = [position[item[1]] for item in neighbours[gate] if item[0] == "cell" and item[1] in position]
        points = fixed + cells or [next(iter(position.values()))]
        settle(gate, (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    for _ in range(60):
        for gate in added:
            points = []
            for kind_, item in neighbours[gate]:
                points.append(item if kind_ == "fixed" else position[item])
            if points:
                settle(gate, (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))

    # Cells that settled over a macro or its keep-out go to the nearest edge
    # of that area, where the rows are.
    keep_out = settings["placement"]["macro_keep_out_um"] * old.units
    areas = []
    for inst, record in old.insts.items():
        if record["master"] not in kinds and not record["master"].startswith("sg13g2_"):
            areas.append((record["x"] - keep_out, record["y"] - keep_out,
                          record["x"] + record["width"] + keep_out, record["y"] + record["height"] + keep_out))
    moved_off = 0
    for inst in list(position):
        x, y = position[inst]
        for x0, y0, x1, y1 in areas:
            if x0 < x < x1 and y0 < y < y1:
                choices = [(x - x0, (x0, y)), (x1 - x, (x1, y)), (y - y0, (x, y0)), (y1 - y, (x, y1))]
                position[inst] = min(choices)[1]
                moved_off += 1
                break
    summary.append(f"cells moved off macros: {moved_off}")

    # ROUTED NETS TO REUSE
    # Each load takes the routed net of the hash whose driver is nearest, with
    # fewer than eight loads, the patch's own included, where there is one
    # near enough. Clock and scan enable nets follow the same rule.
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def nearest(wanted, point, avoid_full=True):
        best = None
        for candidate in old_by_hash[wanted]:
            driver = old.driver.get(candidate)
            if driver is None:
                continue
            # A port's own net is taken only where no buffered copy exists,
            # since every port must meet a buffer before any logic.
            at_port = driver[0] == "PORT"
            where = old.position(driver[0]) if not at_port else point
            # Loads that this patch has given a net count too; a net with
            # room is preferred only within reuse_within_um.
            full = len(old.loads.get(candidate, [])) + gained[candidate] >= 8 and avoid_full
            far = bool(reuse_within) and distance(where, point) > reuse_within
            score = (at_port, full or far, distance(where, point))
            if best is None or score < best[0]:
                best = (score, candidate)
        return best[1]

    gained = defaultdict(int)

    def resolve(net, point):
        if net in reused:
            choice = nearest(reused[net], point)
            gained[choice] += 1
            return ("old", choice)
        if net in new_nets:
            return ("new", net)
        key = hasher.keys[new_hash(net)]
        if key[0] == "const":
            return ("const", key[1])
        raise SystemExit(f"eco: net {net} is neither reused nor added")

    # NAMES
    def cell_name(inst):
        return inst if inst in new_leaves else "eco" + inst if inst.startswith("_") else "eco_" + inst

    def net_name(net):
        if net in leaf_nets and not net.startswith("_"):
            return net
        return "eco" + net if net.startswith("_") else "eco_" + net

    for net in new_nets:
        if net_name(net) in old.driver or net_name(net) in old.loads:
            raise SystemExit(f"eco: net name {net_name(net)} is taken")
    for inst in list(added) + new_leaves:
        if cell_name(inst) in old.insts:
            raise SystemExit(f"eco: cell name {cell_name(inst)} is taken")

    # TCL
    lines = []
    tie_loads = defaultdict(list)
    lost = defaultdict(int)

    # Routed tie cells with room for more loads, by value. A constant pin
    # takes the nearest within tie_within_um, so that the ECO adds a tie
    # cell only where none stands near.
    old_ties = {1: [], 0: []}
    for inst, record in old.insts.items():
        if record["master"] in ("sg13g2_tiehi", "sg13g2_tielo"):
            value = 1 if record["master"] == "sg13g2_tiehi" else 0
            tie_net = old.pins[inst]["L_HI" if value else "L_LO"]
            old_ties[value].append((old.position(inst), tie_net))
    tie_within = settings["placement"].get("tie_within_um", 0) * old.units
    ties_reused = 0

    def connect(owner, pin, reference, point):
        nonlocal ties_reused
        kind_, value = reference
        if kind_ == "const":
            best = None
            for where, tie_net in old_ties[value]:
                used = len(old.loads.get(tie_net, [])) + gained[tie_net]
                gap = abs(where[0] - point[0]) + abs(where[1] - point[1])
                if used < 8 and gap <= tie_within and (best is None or gap < best[0]):
                    best = (gap, tie_net)
            if best is None:
                tie_loads[value].append((owner, pin, point))
                return
            gained[best[1]] += 1
            ties_reused += 1
            value = best[1]
            kind_ = "old"
        lines.append(f"eco_connect {{{owner}}} {pin} {{{value if kind_ == 'old' else net_name(value)}}}")

    for net in new_nets:
        lines.append(f"eco_net {{{net_name(net)}}}")

    for inst in new_leaves:
        master = new.insts[inst]["master"]
        master = SCAN_TWIN.get(master, master)
        x, y = position[inst]
        lines.append(f"eco_cell {{{inst}}} {master} {x / old.units:.3f} {y / old.units:.3f} {group_of.get(inst, 'gate')}")
    for gate in added:
        x, y = position[gate]
        lines.append(f"eco_cell {{{cell_name(gate)}}} {new.insts[gate]['master']} {x / old.units:.3f} {y / old.units:.3f} logic")

    clock_pins = []
    for inst in new_leaves:
        for pin, net in new.pins[inst].items():
            if net in leaf_nets and leaf_nets[net] == inst:
                lines.append(f"eco_connect {{{inst}}} {pin} {{{net_name(net)}}}")
                continue
            if pin == "CLK" and new.driver.get(net, (None,))[0] == "PORT":
                clock_pins.append((inst, new.driver[net][1]))
                continue
            if pin == "CLK":
                continue
            connect(inst, pin, resolve(net, position[inst]), position[inst])
    for gate in added:
        for pin, net in new.pins[gate].items():
            if pin == kinds[new.insts[gate]["master"]].output:
                lines.append(f"eco_connect {{{cell_name(gate)}}} {pin} {{{net_name(net)}}}")
            else:
                connect(cell_name(gate), pin, resolve(net, position[gate]), position[gate])

    # GATED CLOCKS
    # Each new clock gate takes the nearest routed tree net of its clock that
    # has fewer than eight loads. Its registers are clustered in eights, each
    # cluster behind a buffer, with a second level where there are more than
    # eight clusters.
    for gate, port in clock_pins:
        group = gate_group.get(gate)
        beside = group.get("clock_beside") if group else None
        if beside:
            source = old.pins[beside]["CLK"]
            if old_key(source) != old_key(old.ports[port][0]):
                raise SystemExit(f"eco: {beside}/CLK is not on the tree of {port}")
        else:
            source = nearest(old_key(old.ports[port][0]), position[gate])
        gained[source] += 1
        lines.append(f"eco_connect {{{gate}}} CLK {{{source}}}")
        summary.append(f"clock: {gate} taps {source} ({len(old.loads.get(source, []))} loads)")

    buffers = 0

    def clusters(points, size):
        ordered = sorted(points, key=lambda item: (item[1][1], item[1][0]))
        count = (len(ordered) + size - 1) // size
        return [ordered[index::count] if False else ordered[index * size:(index + 1) * size] for index in range(count)]

    for net, gate in leaf_nets.items():
        if not new.insts[gate]["master"].startswith("sg13g2_slgcp"):
            continue
        sinks = [(load, position[load]) for load, pin in new.loads[net] if pin == "CLK"]
        level = [(("pin", load), point) for load, point in sinks]
        stage = 0
        while len(level) > 8:
            next_level = []
            for index, cluster in enumerate(clusters(level, 8)):
                x = sum(point[0] for _, point in cluster) / len(cluster)
                y = sum(point[1] for _, point in cluster) / len(cluster)
                name = f"eco_clkbuf_{gate.split('.')[-2]}_{stage}_{index}"
                clock_net = f"eco_clknet_{gate.split('.')[-2]}_{stage}_{index}"
                lines.append(f"eco_net {{{clock_net}}}")
                lines.append(f"eco_cell {{{name}}} {'sg13g2_buf_4' if stage == 0 else 'sg13g2_buf_8'} {x / old.units:.3f} {y / old.units:.3f} clock")
                lines.append(f"eco_connect {{{name}}} X {{{clock_net}}}")
                for (kind_, item), _ in cluster:
                    if kind_ == "pin":
                        lines.append(f"eco_connect {{{item}}} CLK {{{clock_net}}}")
                    else:
                        lines.append(f"eco_connect {{{item}}} A {{{clock_net}}}")
                next_level.append((("buffer", name), (x, y)))
                buffers += 1
            level = next_level
            stage += 1
        for (kind_, item), _ in level:
            if kind_ == "pin":
                lines.append(f"eco_connect {{{item}}} CLK {{{net_name(net)}}}")
            else:
                lines.append(f"eco_connect {{{item}}} A {{{net_name(net)}}}")
    summary.append(f"clock buffers {buffers}")

    # Changed endpoints of routed cells
    for inst, pin, net in changed:
        if inst in new_leaves:
            continue
        point = old.position(inst) if inst != "PORT" else (0, 0)
        reference = resolve(net, point)
        if inst == "PORT":
            raise SystemExit(f"eco: output port {pin} changes; not handled")
        before = old.pins[inst].get(pin)
        if before is not None:
            lost[before] += 1
            lines.append(f"eco_disconnect {{{inst}}} {pin}")
        connect(inst, pin, reference, point)
        summary.append(f"rewired {inst}/{pin}: was {before}")

    summary.append(f"constant pins on routed ties: {ties_reused}")

    # Ties, one for up to eight nearby pins
    for value, loads in tie_loads.items():
        loads.sort(key=lambda item: (round(item[2][1] / (50 * old.units)), item[2][0]))
        for start in range(0, len(loads), 8):
            chunk = loads[start:start + 8]
            x = sum(item[2][0] for item in chunk) / len(chunk)
            y = sum(item[2][1] for item in chunk) / len(chunk)
            name = f"eco_tie{'hi' if value else 'lo'}_{start // 8}"
            tie_net = f"eco_tie{'hi' if value else 'lo'}_net_{start // 8}"
            lines.append(f"eco_net {{{tie_net}}}")
            lines.append(f"eco_cell {{{name}}} sg13g2_tie{'hi' if value else 'lo'} {x / old.units:.3f} {y / old.units:.3f} tie")
            lines.append(f"eco_connect {{{name}}} {'L_HI' if value else 'L_LO'} {{{tie_net}}}")
            for owner, pin, _ in chunk:
                lines.append(f"eco_connect {{{owner}}} {pin} {{{tie_net}}}")

    # DEAD LOGIC
    # Routed gates whose every load has gone, and then their own fan-in.
    remaining = {net: len(old.loads.get(net, [])) + len(old.port_of_net.get(net, [])) + gained[net]
                 for net in old.driver}
    removed = []
    work = [net for net in lost]
    for net in lost:
        remaining[net] -= lost[net]
    seen = set()
    while work:
        net = work.pop()
        if net in seen or remaining.get(net, 1) > 0:
            continue
        seen.add(net)
        driver = old.driver.get(net)
        if driver is None or driver[0] == "PORT" or not is_gate(old, driver[0]):
            continue
        removed.append(driver[0])
        for pin, input_net in old.pins[driver[0]].items():
            if (driver[0], pin) in old.loads.get(input_net, []):
                remaining[input_net] -= 1
                work.append(input_net)
    for inst in removed:
        lines.append(f"eco_remove {{{inst}}}")

    # SCAN
    # The new registers of each group join the routed core_clk chain link
    # nearest their centre, in a nearest-neighbour order.
    scan_flops = [inst for inst, record in old.insts.items() if record["master"].startswith("sg13g2_sdf")]

    def source_of(net):
        seen_nets = set()
        while net not in seen_nets:
            seen_nets.add(net)
            driver = old.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PORT":
                return driver
            kind = kinds.get(old.insts[driver[0]]["master"])
            if kind is not None and kind.role in ("buffer", "inverter"):
                net = old.pins[driver[0]][kind.inputs[0]]
                continue
            return driver
        return None

    previous = {}
    for flop in scan_flops:
        previous[flop] = source_of(old.pins[flop]["SCD"])
    chain_of = {}
    for flop in scan_flops:
        path = []
        current = flop
        while current in previous and current not in chain_of:
            path.append(current)
            source = previous[current]
            if source is None:
                current = None
                break
            if source[0] == "PORT" or source[0] not in previous:
                current = None
                chain_start = f"{source[0]}/{source[1]}"
                break
            current = source[0]
        start = chain_of[current] if current in chain_of else chain_start
        for item in path:
            chain_of[item] = start
    lengths = defaultdict(int)
    for flop, start in chain_of.items():
        lengths[start] += 1
    core_chains = {start for start in lengths if not any(
        matches(flop, settings["scan"]["avoid"]) for flop in scan_flops if chain_of[flop] == start)}

    groups = defaultdict(list)
    for inst in new_leaves:
        if inst in group_of and new.insts[inst]["master"] in SCAN_TWIN:
            groups[group_of[inst]].append(inst)
    centres = {}
    for name, members in groups.items():
        centres[name] = (sum(position[m][0] for m in members) / len(members),
                         sum(position[m][1] for m in members) / len(members))
    best = None
    for chain in core_chains:
        picks = {}
        score = 0
        for name, centre in centres.items():
            candidates = [flop for flop in scan_flops if chain_of[flop] == chain and previous[flop]
                          and previous[flop][0] != "PORT" and previous[flop][0] in old.insts]
            if not candidates:
                score = None
                break
            flop = min(candidates, key=lambda item: distance(old.position(item), centre))
            picks[name] = flop
            score += distance(old.position(flop), centre)
        if score is not None and (best is None or score < best[0]):
            best = (score, chain, picks)
    if best is None:
        raise SystemExit("eco: no core_clk chain to join")
    _, chain, picks = best
    for name, members in sorted(groups.items()):
        after = picks[name]
        here = old.position(previous[after][0])
        order = []
        left = list(members)
        while left:
            member = min(left, key=lambda item: distance(position[item], here))
            left.remove(member)
            order.append(member)
            here = position[member]
        scan_net = old.pins[after]["SCD"]
        lines.append(f"eco_connect {{{order[0]}}} SCD {{{scan_net}}}")
        def q_net(member):
            net = new.pins[member]["Q"]
            if net not in new_nets:
                raise SystemExit(f"eco: {member}/Q is not implemented")
            return net_name(net)

        for first, second in zip(order, order[1:]):
            lines.append(f"eco_connect {{{second}}} SCD {{{q_net(first)}}}")
        lines.append(f"eco_disconnect {{{after}}} SCD")
        lines.append(f"eco_connect {{{after}}} SCD {{{q_net(order[-1])}}}")
        for member in order:
            connect(member, "SCE", resolve(scan_enable, position[member]), position[member])
        summary.append(f"scan: group {name} joins chain from {chain} ahead of {after}, {len(order)} flops")
    lengths[chain] += sum(len(members) for members in groups.values())

    # FILL TO CLEAR
    # Fill is taken out in bins of 10 um round every added cell, so that the
    # legalizer finds sites beside the wanted place.
    bin_size = 10 * old.units
    bins = set()
    for line in lines:
        if line.startswith("eco_cell "):
            fields = line.split()
            x = float(fields[-3]) * old.units
            y = float(fields[-2]) * old.units
            for dx in range(-3, 4):
                for dy in range(-1, 2):
                    bins.add((int(x // bin_size) + dx, int(y // bin_size) + dy))
    lines.insert(0, f"eco_clear_fill {bin_size} {{{' '.join(f'{ix},{iy}' for ix, iy in sorted(bins))}}}")

    # OUTPUT
    with open(arguments.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")
    added_cells = len(added) + len(new_leaves) + buffers + sum((len(loads) + 7) // 8 for loads in tie_loads.values())
    summary[:0] = [
        f"endpoints {len(endpoints)}, changed {len(changed)}",
        f"new registers and clock gates {len(new_leaves)}",
        f"gates added {len(added)}, routed nets reused {len(set(reused.values()))}",
        f"cells added before repair {added_cells}",
        f"routed gates removed {len(removed)}",
    ]
    with open(arguments.summary, "w") as output:
        output.write("\n".join(summary) + "\n")
        output.write("changed endpoints:\n")
        for inst, pin, net in changed:
            output.write(f"  {inst}/{pin}\n")
        output.write("removed:\n")
        for inst in removed:
            output.write(f"  {inst} {old.insts[inst]['master']}\n")
    # The chains in the form of the stitch step's log, which the scan check reads.
    with open(arguments.chains, "w") as output:
        for start, count in sorted(lengths.items()):
            match = re.fullmatch(r"PORT/scan_in\[(\d+)\]", start)
            if not match:
                continue
            bit = match.group(1)
            output.write(f"Scan: chain {bit} has {count} flops, from scan_in[{bit}] to scan_out[{bit}]\n")
    print("\n".join(summary[:8]))


if __name__ == "__main__":
    main()
