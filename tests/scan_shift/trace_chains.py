# Scan chain tracer for gate netlists

import argparse
import json
import re
import sys


class TraceError(Exception):
    pass


GATES = {
    "$_NOT_": lambda a, b: 1 - a,
    "$_BUF_": lambda a, b: a,
    "$_AND_": lambda a, b: a & b,
    "$_OR_": lambda a, b: a | b,
    "$_XOR_": lambda a, b: a ^ b,
    "$_XNOR_": lambda a, b: 1 - (a ^ b),
    "$_NAND_": lambda a, b: 1 - (a & b),
    "$_NOR_": lambda a, b: 1 - (a | b),
    "$_ANDNOT_": lambda a, b: a & (1 - b),
    "$_ORNOT_": lambda a, b: a | (1 - b),
}


# Cell functions from the Yosys models

def evaluate(model, inputs, state=None):
    """Settle the gates of a Liberty model for given inputs and state bits."""
    values = {"0": 0, "1": 1}
    values.update(state or {})
    for name, port in model["ports"].items():
        if port["direction"] == "input":
            values[port["bits"][0]] = inputs.get(name, 0)
    pending = [cell for cell in model["cells"].values() if cell["type"] in GATES]
    while pending:
        waiting = []
        for cell in pending:
            pins = cell["connections"]
            operands = [values.get(pins[pin][0]) for pin in ("A", "B") if pin in pins]
            if None in operands:
                waiting.append(cell)
                continue
            operands.append(0)
            values[pins["Y"][0]] = GATES[cell["type"]](operands[0], operands[1])

        # Leave gates fed by an unset state bit unsettled
        if len(waiting) == len(pending):
            break
        pending = waiting
    return values


def classify_cells(models):
    """Find the buffers, inverters and scan flops and their polarity."""
    kinds = {}
    directions = {}
    for name, model in models["modules"].items():
        ports = model["ports"]
        directions[name] = {pin: port["direction"] for pin, port in ports.items()}
        inputs = [pin for pin, port in ports.items() if port["direction"] == "input"]
        outputs = [pin for pin, port in ports.items() if port["direction"] == "output"]
        flops = [cell for cell in model["cells"].values() if cell["type"].startswith("$_DFF_P")]
        if len(outputs) != 1:
            continue
        output = ports[outputs[0]]["bits"][0]

        # Classify a one-input cell by its output for both input values
        if len(inputs) == 1 and not flops:
            shown = [evaluate(model, {inputs[0]: value}).get(output) for value in (0, 1)]
            if shown in ([0, 1], [1, 0]):
                kinds[name] = ("pass", inputs[0], outputs[0], shown[0])
            continue

        # Classify a scan flop by its output after a shift, whatever D holds
        if {"SI", "SE", "D"} <= set(inputs) and flops:
            shown = set()
            for scan_in in (0, 1):
                for data in (0, 1):
                    before = evaluate(model, {"SE": 1, "SI": scan_in, "D": data})
                    state = {flop["connections"]["Q"][0]: before.get(flop["connections"]["D"][0])
                             for flop in flops}
                    after = evaluate(model, {"SE": 1}, state)
                    shown.add((scan_in, after.get(output)))
            if shown == {(0, 0), (1, 1)}:
                kinds[name] = ("flop", "SI", outputs[0], 0)
            elif shown == {(0, 1), (1, 0)}:
                kinds[name] = ("flop", "SI", outputs[0], 1)
    return kinds, directions


# Structural Verilog as OpenROAD writes it

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def bus_bits(name, width):
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def port_bits(module, port):
    if port in module.widths:
        return bus_bits(port, module.widths[port])
    return [port]


def net_reference(tokens, position, module):
    """Read one net expression and return its bits and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = net_reference(tokens, position, module)
            bits.extend(more)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token[0].isdigit():
        return ["1'b" + token[-1]], position + 1
    name = token.lstrip("\\")
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == ":":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            return bus_bits(name, width), position + 5
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    if name in module.widths:
        return bus_bits(name, module.widths[name]), position
    return [name], position


def parse_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            names = tokens[position + 1:end]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if width:
                    module.widths[name] = width
                if token != "wire":
                    module.ports[name] = token
            position = end + 1
        elif token == "assign":
            left, position = net_reference(tokens, position + 1, module)
            right, position = net_reference(tokens, position + 1, module)
            module.aliases.extend(zip(left, right))
            position += 1
        elif module is not None:
            cell = token
            name = tokens[position + 1].lstrip("\\")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1].lstrip("\\")
                position += 3
                if tokens[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = net_reference(tokens, position, module)
                position += 1
            module.instances.append((cell, name, pins))
            position += 2
        else:
            position += 1


def parse_model_ports(path, modules):
    """Read the port list of a behavioral model, for pin directions."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, flags=re.S)
    if not header:
        raise TraceError(f"{path}: no module header")
    module = Module(header.group(1))
    for direction, width, name in re.findall(
            r"\b(input|output)\s+(?:logic|wire)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)", header.group(2)):
        module.ports[name] = direction
        if width:
            module.widths[name] = tuple(int(bit) for bit in re.findall(r"\d+", width))
    modules[module.name] = module


class Connectivity:
    """Loads and drivers of every net of one module, with assigns merged."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            child = modules.get(cell)
            bits = expand_pins(pins, child)
            self.pins[name] = (cell, bits)
            for pin, net in bits.items():
                net = self.find(net)
                if child is not None:
                    direction = child.ports.get(pin.split("[")[0])
                else:
                    direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    raise TraceError(f"{module.name}: {cell} {name} has no known pin {pin}")
                if direction == "output":
                    self.drivers.setdefault(net, []).append(f"{name}/{pin}")
                else:
                    self.loads.setdefault(net, []).append((cell, name, pin))
        self.port_nets = {}
        for port, direction in module.ports.items():
            for bit in port_bits(module, port):
                net = self.find(bit)
                self.port_nets.setdefault(net, []).append(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(f"port {bit}")
        for net in list(self.loads) + list(self.port_nets):
            if net.startswith("1'b"):
                self.drivers.setdefault(net, []).append(f"constant {net}")

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def expand_pins(pins, child):
    """Name the bits of a bus pin from the width that its module declares."""
    bits = {}
    for pin, nets in pins.items():
        if child is not None and pin in child.widths:
            bits.update(zip(port_bits(child, pin), nets))
        elif len(nets) == 1:
            bits[pin] = nets[0]
    return bits


# Chain tracing

class Tracer:
    def __init__(self, modules, kinds, directions):
        self.modules = modules
        self.kinds = kinds
        self.directions = directions
        self.graphs = {}
        self.segments = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Connectivity(self.modules[name], self.modules, self.directions)
        return self.graphs[name]

    def next_element(self, module, net, faults):
        """Follow a net through buffers and inverters to the next chain element."""
        graph = self.graph(module)
        start = graph.find(net)
        queue = [(start, 0)]
        seen = set()
        found = []
        while queue:
            net, inverted = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            drivers = graph.drivers.get(net, [])
            if len(drivers) != 1:
                names = " = ".join([net] + [port for port in graph.port_nets.get(net, []) if port != net])
                listed = ", ".join(drivers[:3]) if drivers else "nothing"
                faults.append(f"{module}: net {names} has {len(drivers)} drivers ({listed})")
            for port in graph.port_nets.get(net, []):
                if port.startswith("scan_out[") and graph.module.ports.get("scan_out") == "output":
                    found.append(("end", port, None, inverted))
            for cell, name, pin in graph.loads.get(net, []):
                kind = self.kinds.get(cell)
                if kind and kind[0] == "pass" and pin == kind[1]:
                    output = graph.pins[name][1].get(kind[2])
                    if output is not None:
                        queue.append((graph.find(output), inverted ^ kind[3]))
                elif kind and kind[0] == "flop" and pin == "SI":
                    found.append(("flop", name, cell, inverted))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("segment", name, cell, inverted, pin))
        if not found:
            raise TraceError(f"{module}: net {start} reaches no scan input and no scan_out")
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            raise TraceError(f"{module}: net {start} reaches {len(found)} chain elements ({names})")
        return found[0]

    def trace(self, module, start):
        """Trace a chain from a scan input port bit to its scan_out bit."""
        key = (module, start)
        if key in self.segments:
            return self.segments[key]
        graph = self.graph(module)
        net = start
        members = []
        faults = []
        length = 0
        inverted = 0
        while True:
            element = self.next_element(module, net, faults)
            inverted ^= element[3]
            if element[0] == "end":
                self.segments[key] = (length, inverted, element[1], members, faults)
                return self.segments[key]
            if element[0] == "flop":
                name, cell = element[1], element[2]
                kind = self.kinds[cell]
                length += 1
                inverted ^= kind[3]
                members.append(name)
                net = graph.pins[name][1].get(kind[2])
            else:
                name, cell, pin = element[1], element[2], element[4]
                inner_length, inner_inverted, inner_end, _, inner_faults = self.trace(cell, pin)
                faults.extend(f"{name}: {fault}" for fault in inner_faults)
                length += inner_length
                inverted ^= inner_inverted
                members.append(f"{name} {pin} {inner_end} {inner_length}")
                net = graph.pins[name][1].get(inner_end)
            if net is None:
                raise TraceError(f"{module}: the scan output of {name} is open")
            if length > 1000000:
                raise TraceError(f"{module}: the chain from {start} loops")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
            if not fields:
                continue
            if len(fields) != 4 or not fields[2].isdigit():
                raise TraceError(f"{path}: malformed line '{line.strip()}'")
            in_match = re.fullmatch(r"scan_in\[(\d+)\]", fields[0])
            out_match = re.fullmatch(r"scan_out\[(\d+)\]", fields[1])
            if not in_match or not out_match:
                raise TraceError(f"{path}: {fields[0]} -> {fields[1]} is not a scan_in to scan_out chain")
            chains.append((int(in_match.group(1)), int(out_match.group(1)), int(fields[2]), fields[3]))
    if not chains:
        raise TraceError(f"{path}: no chains")
    return chains


def write_header(path, results):
    """Write the chain table as functions, because Icarus takes no array parameter."""
    columns = (("chain_in", "int", "in"), ("chain_out", "int", "out"),
               ("chain_length", "int", "listed"), ("chain_traced", "int", "traced"),
               ("chain_inverted", "logic", "inverted"), ("chain_clock", "string", "clock"),
               ("chain_trace_fault", "string", "fault"))
    longest = max(max(result["listed"], result["traced"]) for result in results)
    with open(path, "w") as handle:
        handle.write("// Generated by tests/scan_shift/trace_chains.py from the netlists and the chain list\n")
        handle.write(f"localparam int CHAINS = {len(results)};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        for function, kind, column in columns:
            handle.write(f"\nfunction automatic {kind} {function}(input int chain);\n  case (chain)\n")
            for chain, result in enumerate(results):
                value = result[column]
                if kind == "string":
                    value = '"' + value.replace('\\', '\\\\').replace('"', '\\"') + '"'
                handle.write(f"    {chain}: return {value};\n")
            default = '""' if kind == "string" else 0
            handle.write(f"    default: return {default};\n  endcase\nendfunction\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True)
    parser.add_argument("--behavioral", action="append", default=[])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read the cell models, the netlists and the chain list
    try:
        with open(arguments.models) as handle:
            kinds, directions = classify_cells(json.load(handle))
        flop_cells = sorted(name for name, kind in kinds.items() if kind[0] == "flop")
        if not flop_cells:
            raise TraceError("no scan flop among the cell models")
        print(f"trace: {len(flop_cells)} scan flop cells, "
              f"{sum(kind[0] == 'pass' for kind in kinds.values())} buffers and inverters in the models")
        modules = {}
        for path in arguments.behavioral:
            parse_model_ports(path, modules)
        for path in arguments.netlist:
            try:
                parse_netlist(path, modules)
            except (IndexError, ValueError):
                raise TraceError(f"{path} is not a complete structural netlist")
            print(f"trace: read {path}")
        if arguments.top not in modules:
            raise TraceError(f"module {arguments.top} is not in the netlists")
        chains = read_chains(arguments.chains)
        ports = set(range(len(port_bits(modules[arguments.top], "scan_in"))))
        listed = [chain[0] for chain in chains]
        if "scan_in" not in modules[arguments.top].ports or sorted(listed) != sorted(ports):
            raise TraceError(f"the chain list names scan_in bits {sorted(listed)}, "
                             f"the netlist has {len(ports)}")
    except (OSError, ValueError, KeyError, IndexError, TraceError) as error:
        print(f"trace: ERROR {error}")
        return 2

    # Trace every listed chain from its scan input
    tracer = Tracer(modules, kinds, directions)
    results = []
    for in_index, out_index, listed, clock in chains:
        result = {"in": in_index, "out": out_index, "listed": listed, "clock": clock,
                  "traced": -1, "inverted": listed % 2, "fault": "", "members": []}
        try:
            length, inverted, end, members, faults = tracer.trace(arguments.top, f"scan_in[{in_index}]")
            if end != f"scan_out[{out_index}]":
                faults = faults + [f"scan_in[{in_index}] reaches {end}, not scan_out[{out_index}]"]
            result.update(traced=length, inverted=inverted, members=members, fault="; ".join(faults))
            print(f"trace: chain {in_index:>2} ({clock}) {length} flops to {end}, "
                  f"{'inverting' if inverted else 'non-inverting'}")
            for fault in faults:
                print(f"trace: chain {in_index:>2} ({clock}) FAIL {fault}")
        except (KeyError, TraceError) as error:
            result["fault"] = str(error)
            print(f"trace: chain {in_index:>2} ({clock}) FAIL {error}")
        results.append(result)

    # Write the table for the testbench and the members of each chain
    write_header(arguments.header, results)
    with open(arguments.report, "w") as handle:
        for result in results:
            handle.write(f"chain {result['in']} {result['clock']} listed {result['listed']} "
                         f"traced {result['traced']} inverted {result['inverted']}\n")
            for member in result["members"]:
                handle.write(f"  {member}\n")
    return 1 if any(result["fault"] for result in results) else 0


if __name__ == "__main__":
    sys.exit(main())
