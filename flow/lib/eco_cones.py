#!/usr/bin/env python3
"""Functional ECO cones

Compares the released and the patched synthesis netlists register by
register and writes the fan-in cones that the ECO must take into the
released database.
"""

import hashlib
import json
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)|^fakeram|^dprx_lane$")
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def load(path):
    with open(path) as handle:
        data = json.load(handle)
    tops = [name for name, module in data["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"ERROR: {path}: expected one top module, found {tops}")
    return data["modules"][tops[0]], data["modules"]


class Netlist:
    def __init__(self, path):
        self.module, modules = load(path)
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.driver = {}
        self.loads = {}
        for port, entry in self.ports.items():
            if entry["direction"] == "input":
                for index, bit in enumerate(entry["bits"]):
                    self.driver[bit] = ("port", port, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                sys.exit(f"ERROR: {path}: cell {name} of {cell['type']} has no pin directions")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        if bit in self.driver:
                            sys.exit(f"ERROR: {path}: net bit {bit} has two drivers")
                        self.driver[bit] = ("cell", name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.signatures = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.search(self.cells[name]["type"]))

    def width(self, name, pin):
        return len(self.cells[name]["connections"][pin])

    def signature(self, bit):
        """Structure of a bit's cone, cut at registers, macros and ports"""
        if isinstance(bit, str):
            return "const:" + bit
        if bit in self.signatures:
            return self.signatures[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.signatures[current] = "undriven"
                stack.pop()
                continue
            if source[0] == "port":
                self.signatures[current] = f"port:{source[1]}[{source[2]}]"
                stack.pop()
                continue
            _, name, out_pin, out_index = source
            cell = self.cells[name]
            if self.sequential(name):
                self.signatures[current] = f"reg:{name}:{out_pin}[{out_index}]"
                stack.pop()
                continue
            pending = [b for pin, bits in cell["connections"].items()
                       if cell["port_directions"][pin] == "input"
                       for b in bits if not isinstance(b, str) and b not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            parts = [cell["type"], out_pin]
            for pin in sorted(cell["connections"]):
                if cell["port_directions"][pin] != "input":
                    continue
                parts.append(pin + "=" + ",".join(
                    "const:" + b if isinstance(b, str) else self.signatures[b]
                    for b in cell["connections"][pin]))
            self.signatures[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return self.signatures[bit]

    def endpoints(self):
        """Register, macro and block input pins, and output ports"""
        found = {}
        for name, cell in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                for index, bit in enumerate(bits):
                    found[(name, pin, index)] = bit
        for port, entry in self.ports.items():
            if entry["direction"] == "output":
                for index, bit in enumerate(entry["bits"]):
                    found[("port", port, index)] = bit
        return found

    def cone(self, bits, stop=()):
        """Combinational cells behind the bits, and the leaves where they stop"""
        cells = set()
        leaves = set()
        stack = [b for b in bits if not isinstance(b, str)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                sys.exit(f"ERROR: net bit {bit} in an ECO cone has no driver")
            if source[0] == "port" or self.sequential(source[1]) or bit in stop:
                leaves.add(bit)
                continue
            name = source[1]
            if name in cells:
                continue
            cells.add(name)
            cell = self.cells[name]
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(b for b in pin_bits if not isinstance(b, str))
        return cells, leaves


def placed_instances(path):
    """Instance names of a netlist that the database wrote"""
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z0-9_]+\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(match.group(1).lstrip("\\").replace("\\[", "[").replace("\\]", "]"))
    if not names:
        sys.exit(f"ERROR: no instance found in {path}")
    return names


def escape(name):
    return "\\" + name + " "


def cone_module(netlist, module, ends, leaf_names):
    """Verilog of the cones of some endpoints, their leaves as inputs"""
    cells, leaves = netlist.cone([bit for _, bit in ends])

    def net(bit):
        if isinstance(bit, str):
            return "1'b1" if bit == "1" else "1'b0"
        if bit in leaves:
            return escape(leaf_names[netlist.signature(bit)])
        return f"{module}_n{bit}"

    lines = [f"module {module} (" + ", ".join(
        [escape(name) for name in sorted(set(leaf_names.values()))] +
        [f"end_{number}" for number in range(len(ends))]) + ");"]
    for name in sorted(set(leaf_names.values())):
        lines.append(f"  input {escape(name)};")
    for number in range(len(ends)):
        lines.append(f"  output end_{number};")
    internal = {b for name in cells for bits in netlist.cells[name]["connections"].values()
                for b in bits if not isinstance(b, str) and b not in leaves}
    for bit in sorted(internal):
        lines.append(f"  wire {module}_n{bit};")
    for number, (_, bit) in enumerate(ends):
        lines.append(f"  assign end_{number} = {net(bit)};")
    for number, name in enumerate(sorted(cells)):
        cell = netlist.cells[name]
        pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
        lines.append(f"  {cell['type']} {module}_g{number} ({pins});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove_equal(old, new, keys, old_ends, new_ends, work, liberty_files):
    """Endpoints among keys whose old and new cones are proved equal"""
    if not keys:
        return set()
    leaf_names = {}
    for netlist, ends in ((old, old_ends), (new, new_ends)):
        _, leaves = netlist.cone([ends[key] for key in keys])
        for bit in leaves:
            signature = netlist.signature(bit)
            leaf_names.setdefault(signature, f"leaf_{len(leaf_names)}")
    source = work + "/cones.v"
    with open(source, "w") as handle:
        handle.write(cone_module(old, "cones_old", [(key, old_ends[key]) for key in keys], leaf_names))
        handle.write(cone_module(new, "cones_new", [(key, new_ends[key]) for key in keys], leaf_names))
    script = work + "/prove.ys"
    with open(script, "w") as handle:
        for file in liberty_files:
            handle.write(f"read_liberty -ignore_miss_func {file}\n")
        handle.write(f"read_verilog {source}\n")
        handle.write("hierarchy -check\nflatten\nopt_clean -purge\n")
        handle.write("equiv_make cones_old cones_new cones_equiv\n")
        handle.write("hierarchy -top cones_equiv\n")
        handle.write("equiv_simple -undef\nequiv_status\n")
    result = subprocess.run(["yosys", "-q", "-l", work + "/prove.log", "-s", script],
                            capture_output=True, text=True)
    with open(work + "/prove.log") as handle:
        log = handle.read()
    if result.returncode != 0 or "equiv_status" not in log and "Found" not in log:
        sys.exit(f"ERROR: the equivalence run failed (see {work}/prove.log)\n{result.stderr[-2000:]}")
    unproven = set()
    for line in log.splitlines():
        if not line.strip().startswith("Unproven $equiv"):
            continue
        match = re.search(r"\\end_(\d+)_gold", line)
        if not match:
            sys.exit(f"ERROR: unparsed line in {work}/prove.log: {line}")
        unproven.add(int(match.group(1)))
    match = re.search(r"Found (\d+) \$equiv cells", log)
    if not match or int(match.group(1)) != len(keys):
        sys.exit(f"ERROR: the equivalence run compared {match.group(1) if match else 'no'} of "
                 f"{len(keys)} endpoints (see {work}/prove.log)")
    return {key for number, key in enumerate(keys) if number not in unproven}


def pin_name(netlist, name, pin, index):
    if netlist.width(name, pin) > 1:
        return f"{pin}[{index}]"
    return pin


def tcl(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: eco_cones.py RELEASED.json PATCHED.json RELEASED_FINAL.v PLAN.tcl LIBERTY...")
    old = Netlist(sys.argv[1])
    new = Netlist(sys.argv[2])
    placed = placed_instances(sys.argv[3])
    plan_path = sys.argv[4]
    liberty_files = sys.argv[5:]
    work = plan_path.rsplit("/", 1)[0] if "/" in plan_path else "."

    # Compare each endpoint's cone by structure
    print("ECO cones: comparing endpoints")
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    added = sorted(k for k in new_ends if k not in old_ends)
    removed = sorted(k for k in old_ends if k not in new_ends)
    differ = sorted(k for k in new_ends if k in old_ends
                    and new.signature(new_ends[k]) != old.signature(old_ends[k]))

    # Prove the cones that differ in structure only, since synthesis maps
    # the whole module afresh
    print(f"ECO cones: {len(differ)} endpoints differ in structure, proving them")
    equal = prove_equal(old, new, differ, old_ends, new_ends, work, liberty_files)
    changed = [key for key in differ if key not in equal]
    print(f"ECO cones: {len(equal)} proved equal, {len(changed)} changed")
    new_registers = sorted(name for name in new.cells
                           if name not in old.cells and new.sequential(name))
    gone_registers = sorted(name for name in old.cells
                            if name not in new.cells and old.sequential(name))
    print(f"ECO cones: {len(new_ends)} endpoints, {len(changed)} changed, {len(added)} new, "
          f"{len(removed)} gone")
    for key in changed:
        print("  changed", *key)
    for key in added:
        print("  new    ", *key)
    if removed or gone_registers:
        for key in removed:
            print("  gone   ", *key)
        sys.exit("ERROR: the patched netlist drops endpoints, which this ECO does not handle")
    for name in new_registers:
        if not FLOP.match(new.cells[name]["type"]):
            sys.exit(f"ERROR: new register {name} is a {new.cells[name]['type']}, not a DFFHQN flop")
    for key in changed + added:
        if key[0] != "port" and key[1] == "CLK":
            if key[0] not in new_registers:
                sys.exit(f"ERROR: the clock of {key[0]} changes")
    ports_changed = [key for key in changed + added if key[0] == "port"]
    if ports_changed:
        sys.exit(f"ERROR: output ports change: {ports_changed}")

    # Reuse a released gate wherever the patched cone holds one of the same
    # structure over the same leaves, so that only logic that is new is
    # added. A gate qualifies only if the released database still holds it.
    released_gates = {}
    for bit, signature in old.signatures.items():
        source = old.driver.get(bit)
        if source is None or source[0] != "cell" or old.sequential(source[1]):
            continue
        if source[1] in placed:
            released_gates.setdefault(signature, (source[1], pin_name(old, source[1], source[2], source[3])))
    targets = [key for key in changed + added if key[1] != "CLK"]
    for key in targets:
        new.signature(new_ends[key]) if not isinstance(new_ends[key], str) else None
    reused = {bit: released_gates[signature] for bit, signature in new.signatures.items()
              if signature in released_gates}

    # Take the cones of the changed and new data pins
    cells, leaves = new.cone([new_ends[key] for key in targets], reused)

    # Estimate what the released netlist loses: cells of the old cones that
    # no unchanged endpoint reaches
    old_cells, _ = old.cone([old_ends[key] for key in changed if key[1] != "CLK"])
    kept_ends = [bit for key, bit in old_ends.items() if key not in set(changed)]
    still_used, _ = old.cone(kept_ends)
    dead = old_cells - still_used

    # Name the new nets and the leaves
    net_names = {}
    for bit in sorted({b for name in cells for pin, bits in new.cells[name]["connections"].items()
                       for b in bits if not isinstance(b, str)} |
                      {new_ends[key] for key in targets if not isinstance(new_ends[key], str)}):
        net_names[bit] = f"eco_net_{bit}"
    leaf_lines = []
    for bit in sorted(leaves):
        source = new.driver[bit]
        if bit in reused:
            name, pin = reused[bit]
            leaf_lines.append(f"  {{{net_names[bit]} pin {tcl(name)} {tcl(pin)}}}")
        elif source[0] == "port":
            port = source[1]
            width = len(new.ports[port]["bits"])
            name = f"{port}[{source[2]}]" if width > 1 else port
            leaf_lines.append(f"  {{{net_names[bit]} port {tcl(name)}}}")
        else:
            _, name, pin, index = source
            leaf_lines.append(f"  {{{net_names[bit]} pin {tcl(name)} {tcl(pin_name(new, name, pin, index))}}}")

    cell_lines = []
    for number, name in enumerate(sorted(cells), 1):
        cell = new.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            for index, bit in enumerate(bits):
                net = f"const_{bit}" if isinstance(bit, str) else net_names[bit]
                pins.append(f"{pin_name(new, name, pin, index)} {net}")
        cell_lines.append(f"  {{eco_cell_{number} {cell['type']} {{{' '.join(pins)}}} {tcl(name)}}}")

    flop_lines = []
    for name in new_registers:
        cell = new.cells[name]
        match = FLOP.match(cell["type"])
        twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        clock_bits = cell["connections"]["CLK"]
        source = new.driver.get(clock_bits[0])
        if source is None or source[0] != "port":
            sys.exit(f"ERROR: new register {name} is not clocked from a clock port")
        flop_lines.append(f"  {{{tcl(name)} {twin} {source[1]}}}")

    end_lines = []
    for key in targets:
        name, pin, index = key
        bit = new_ends[key]
        net = f"const_{bit}" if isinstance(bit, str) else net_names[bit]
        end_lines.append(f"  {{{tcl(name)} {tcl(pin_name(new, name, pin, index))} {net}}}")

    with open(plan_path, "w") as handle:
        handle.write("# Generated by flow/lib/eco_cones.py from the released and patched netlists\n")
        handle.write("set eco_new_flops {\n" + "\n".join(flop_lines) + "\n}\n")
        handle.write("set eco_cells {\n" + "\n".join(cell_lines) + "\n}\n")
        handle.write("set eco_leaves {\n" + "\n".join(leaf_lines) + "\n}\n")
        handle.write("set eco_endpoints {\n" + "\n".join(end_lines) + "\n}\n")
        handle.write(f"set eco_estimate {{cells_added {len(cells) + len(new_registers)} "
                     f"cells_removed {len(dead)} nets {len(net_names)}}}\n")

    print(f"ECO cones: {len(targets)} data pins to take, {len(cells)} gates and "
          f"{len(new_registers)} new registers, {len(leaves)} leaves, "
          f"{len([bit for bit in leaves if bit in reused])} of them released gates")
    print(f"ECO cones: the released netlist's cones of the changed pins hold {len(old_cells)} gates, "
          f"{len(dead)} of which serve no other endpoint")
    print(f"Wrote {plan_path}")


if __name__ == "__main__":
    main()
