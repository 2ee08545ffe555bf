#!/usr/bin/env python3
"""SDP flag ECO plan

Finds the gates of the Adaptive-Sync and Panel Replay SDP change flags in
the released netlist and in the patched synthesis netlist, proves each by
exhaustive evaluation over the count and its held copy, and picks the
released input pin that, held at a constant, turns the released flag into
the patched one. Writes the pins to reconnect as Tcl for the ECO stage.
"""

import argparse
import gzip
import re
import sys

# Flags of the fix: the flag net's source register, the count and its held copy
FLAGS = [
    {"name": "as_sdp", "flag": r"u_cdc_link_counts\.src_held\[198\]",
     "count": r"u_sdp\.as_count\[(\d+)\]", "held": r"u_cdc_link_counts\.src_held\[(\d+)\]", "held_base": 96},
    {"name": "pr_sdp", "flag": r"u_cdc_link_counts\.src_held\[199\]",
     "count": r"u_sdp\.pr_count\[(\d+)\]", "held": r"u_cdc_link_counts\.src_held\[(\d+)\]", "held_base": 104},
]
WIDTH = 8
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)|^fakeram|^dprx_lane$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Liberty functions
def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&|+^']", text)


class Expression:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.items):
            raise ValueError(f"unparsed function '{text}'")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_not()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        item = self.take()
        if item == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif item in ("0", "1"):
            node = ("const", int(item))
        elif item is not None and re.match(r"[A-Za-z_]", item):
            node = ("pin", item)
        else:
            raise ValueError(f"unexpected '{item}'")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def value(self, pins, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.value(pins, node[1])
        left, right = self.value(pins, node[1]), self.value(pins, node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            direction = function = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    cells[cell] = {"outputs": {}, "inputs": set()}
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    if found.group(1) == "input":
                        cells[cell]["inputs"].add(pin)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    cells[cell]["outputs"][pin] = Expression(found.group(1))
    return cells


# Flat gate-level Verilog
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for found in pattern.finditer(text):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            net = net[1:].strip() if net.startswith("\\") else net
            pins[pin] = net.replace(" ", "")
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path}: no instance read")
    return instances


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in library:
                continue
            for pin, net in pins.items():
                if pin in library[master]["outputs"] or (SEQUENTIAL.search(master) and pin in ("Q", "QN")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, pattern):
        found = [name for name in self.instances
                 if re.fullmatch(pattern + r"(\$\S*)?", name) and SEQUENTIAL.search(self.instances[name][0])]
        return found

    def leaves(self, flag):
        """Map each count and held register's output net to (kind, bit, inverted)."""
        leaves = {}
        for name, (master, pins) in self.instances.items():
            if not SEQUENTIAL.search(master):
                continue
            for kind, pattern, base in (("count", flag["count"], 0), ("held", flag["held"], flag["held_base"])):
                found = re.fullmatch(pattern + r"(\$\S*)?", name)
                if not found:
                    continue
                bit = int(found.group(1)) - base
                if 0 <= bit < WIDTH:
                    for pin, inverted in (("Q", 0), ("QN", 1)):
                        if pin in pins:
                            leaves[pins[pin]] = (kind, bit, inverted)
        if len({(kind, bit) for kind, bit, _ in leaves.values()}) != 2 * WIDTH:
            fail(f"{self.path}: found {len(leaves)} of {2 * WIDTH} count and held register outputs for {flag['name']}")
        return leaves

    def cone(self, net, leaves, seen=None):
        """Gates from a net back to the leaves, or None if the cone reaches anything else."""
        seen = set() if seen is None else seen
        if net in leaves or net in seen:
            return seen
        if net not in self.driver:
            return None
        name, _ = self.driver[net]
        master, pins = self.instances[name]
        if SEQUENTIAL.search(master):
            return None
        seen.add(net)
        for pin in self.library[master]["inputs"]:
            if pin not in pins or self.cone(pins[pin], leaves, seen) is None:
                return None
        return seen

    def value(self, net, leaves, values, memo, forced):
        if net in memo:
            return memo[net]
        if net in leaves:
            kind, bit, inverted = leaves[net]
            result = values[kind][bit] ^ inverted
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            inputs = {}
            for input_pin in self.library[master]["inputs"]:
                if (name, input_pin) in forced:
                    inputs[input_pin] = forced[(name, input_pin)]
                else:
                    inputs[input_pin] = self.value(pins[input_pin], leaves, values, memo, forced)
            result = self.library[master]["outputs"][pin].value(inputs)
        memo[net] = result
        return result

    def truth(self, net, leaves, forced=None):
        forced = forced or {}
        table = []
        for count in range(1 << WIDTH):
            for held in range(1 << WIDTH):
                values = {"count": [(count >> bit) & 1 for bit in range(WIDTH)],
                          "held": [(held >> bit) & 1 for bit in range(WIDTH)]}
                table.append(self.value(net, leaves, values, {}, forced))
        return table


def reference(guarded):
    table = []
    for count in range(1 << WIDTH):
        for held in range(1 << WIDTH):
            table.append(int(count != held and (count != 0 or not guarded)))
    return table


def find_flag(netlist, flag, want):
    """The net nearest the flag register whose function over the leaves is the wanted table."""
    leaves = netlist.leaves(flag)
    registers = netlist.register(flag["flag"])
    if len(registers) != 1:
        fail(f"{netlist.path}: expected one register for {flag['name']}, found {registers}")
    register = registers[0]
    master, pins = netlist.instances[register]
    frontier = [pins.get("D")]
    visited = set()
    while frontier:
        net = frontier.pop(0)
        if net is None or net in visited or net not in netlist.driver:
            continue
        visited.add(net)
        cone = netlist.cone(net, leaves)
        if cone is not None and netlist.truth(net, leaves) == want:
            driver = netlist.driver[net][0]
            driver_master, driver_pins = netlist.instances[driver]
            if "BUF" not in driver_master:
                return net, leaves, cone
        name, _ = netlist.driver[net]
        master, pins = netlist.instances[name]
        if SEQUENTIAL.search(master):
            continue
        frontier.extend(pins[pin] for pin in netlist.library[master]["inputs"] if pin in pins)
    fail(f"{netlist.path}: no net in the fan-in of {register} computes the {flag['name']} flag")


def unloaded_after(netlist, gate, pin):
    """Released gates that the cut of one gate pin leaves without a load."""
    removed = {(gate, pin)}
    dead = set()
    stack = [netlist.driver[netlist.instances[gate][1][pin]][0]]
    while stack:
        name = stack.pop()
        master, pins = netlist.instances[name]
        if name in dead or SEQUENTIAL.search(master):
            continue
        outputs = [pins[output] for output in netlist.library[master]["outputs"] if output in pins]
        loads = [load for output in outputs for load in netlist.loads.get(output, [])]
        if all(load in removed or load[0] in dead for load in loads):
            dead.add(name)
            stack.extend(netlist.driver[pins[input_pin]][0] for input_pin in netlist.library[master]["inputs"]
                         if input_pin in pins and pins[input_pin] in netlist.driver)
    return dead


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    print(f"reading {len(arguments.liberty)} Liberty files")
    library = read_liberty(arguments.liberty)
    print(f"reading {arguments.released}")
    released = Netlist(arguments.released, library)
    print(f"reading {arguments.patched}")
    patched = Netlist(arguments.patched, library)

    lines = []
    reconnects = []
    for flag in FLAGS:
        print(f"flag {flag['name']}")
        old_net, old_leaves, old_cone = find_flag(released, flag, reference(True))
        new_net, new_leaves, new_cone = find_flag(patched, flag, reference(False))
        old_gate = released.driver[old_net][0]
        old_master, old_pins = released.instances[old_gate]
        print(f"  released flag net {old_net}")
        lines.append(f"{flag['name']}: released flag net {old_net}, driven by {old_gate} ({old_master}), "
                     f"{len(old_cone)} gates from the count and its held copy")
        lines.append(f"{flag['name']}: patched flag net {new_net}, driven by {patched.driver[new_net][0]} "
                     f"({patched.instances[patched.driver[new_net][0]][0]}), {len(new_cone)} gates")

        # Try each input of the flag gate at a constant
        choice = None
        for pin in sorted(library[old_master]["inputs"]):
            for constant in (1, 0):
                table = released.truth(old_net, old_leaves, {(old_gate, pin): constant})
                if table == reference(False):
                    lines.append(f"{flag['name']}: {old_gate}/{pin} held at {constant} gives the patched flag")
                    if choice is None and constant == 1:
                        choice = (pin, constant)
        if choice is None:
            fail(f"{flag['name']}: no input of {old_gate} held at 1 gives the patched flag; "
                 f"the cone of {old_net} stops a reconnection")
        pin, constant = choice
        cut_net = old_pins[pin]
        dead = unloaded_after(released, old_gate, pin)
        lines.append(f"{flag['name']}: cut net {cut_net} from {old_gate}/{pin}; "
                     f"{len(dead)} released gates left without a load: {' '.join(sorted(dead))}")
        reconnects.append((flag["name"], old_gate, pin, cut_net, constant, old_net, sorted(dead)))

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    with open(arguments.plan, "w") as handle:
        handle.write("# Written by flow/lib/eco_plan.py\n")
        handle.write("set eco_reconnects {\n")
        for name, gate, pin, cut_net, constant, flag_net, dead in reconnects:
            handle.write(f"  {{{name} {{{gate}}} {pin} {{{cut_net}}} {constant} {{{flag_net}}} {{{' '.join(dead)}}}}}\n")
        handle.write("}\n")
    print(f"PASS: {len(reconnects)} reconnections written to {arguments.plan}")


if __name__ == "__main__":
    main()
