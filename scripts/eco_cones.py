"""Functional ECO patch: the cones of changed registers, from a new netlist into a routed database.

Both netlists are simulated bit-parallel over the same random values of the registers (by name)
and ports that bound their cones. Every register input, clock gate enable and output port whose
value differs, and every register that is new, has its cone copied from the new netlist. The result
is a Tcl file of edits for flow/eco_edits.tcl and a summary.
"""

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "gate_sim"))
from netlist import read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CLOCK_PINS = {"CLK"}
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()'])")


class PatchError(Exception):
    pass


# CELL FUNCTIONS
def liberty_cells(paths):
    """Output pins and their functions, and input pins, of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", chunk, re.S):
                body = pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells[name] = (outputs, inputs)
    return cells


def compile_function(text, mask):
    """A Liberty function as a Python function of a dict of bit-parallel input values."""
    tokens = [t for t in FUNCTION_TOKEN.findall(text)]
    if "".join(tokens).replace(" ", "") != text.replace(" ", ""):
        raise PatchError(f"function not understood: {text}")
    position = 0

    def expression():
        nonlocal position
        terms = [term()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(term())
        return "(" + " | ".join(terms) + ")"

    # Liberty binds XOR tighter than AND, and AND may be written by adjacency
    def term():
        nonlocal position
        factors = [xor_term()]
        while position < len(tokens) and tokens[position] not in ("+", ")"):
            if tokens[position] == "*":
                position += 1
            factors.append(xor_term())
        return "(" + " & ".join(factors) + ")"

    def xor_term():
        nonlocal position
        factors = [factor()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            factors.append(factor())
        return "(" + " ^ ".join(factors) + ")"

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = f"(~{factor()} & MASK)"
        elif token == "(":
            value = expression()
            if tokens[position] != ")":
                raise PatchError(f"unbalanced function: {text}")
            position += 1
        elif token in ("0", "1"):
            value = "0" if token == "0" else "MASK"
        else:
            value = f"v[{token!r}]"
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f"(~{value} & MASK)"
        return value

    body = expression()
    if position != len(tokens):
        raise PatchError(f"trailing tokens in function: {text}")
    return eval(f"lambda v: {body}", {"MASK": mask})


# NETLISTS
def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Design:
    def __init__(self, path, top, cells):
        modules = read_netlist(path)
        if top not in modules:
            raise PatchError(f"{path}: no module {top}")
        module = modules[top]
        self.path = path
        self.module = module
        self.instances = {instance.name: instance for instance in module.instances}
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in module.instances:
            if instance.cell not in cells:
                raise PatchError(f"{path}: cell {instance.cell} of {instance.name} has no Liberty view")
            outputs, _ = cells[instance.cell]
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if pin in outputs:
                        if bit in self.driver:
                            raise PatchError(f"{path}: net {bit} has two drivers")
                        self.driver[bit] = (instance, pin)
                    else:
                        self.loads[bit].append((instance, pin))
        for left, right in module.assigns:
            raise PatchError(f"{path}: assign statements are not expected in a mapped netlist")
        self.inputs = [bit for port in module.ports if module.directions.get(port) == "input"
                       for bit in module.port_bits(port)]
        self.outputs = [bit for port in module.ports if module.directions.get(port) == "output"
                        for bit in module.port_bits(port)]
        self.registers = {}
        for instance in module.instances:
            if SEQUENTIAL.match(instance.cell):
                key = register_key(instance.name)
                if key in self.registers:
                    raise PatchError(f"{path}: two registers named {key}")
                self.registers[key] = instance


def simulate(design, cells, functions, states, port_values, mask):
    """Value of every net, bit-parallel. Registers and clock gates give their state by name."""
    values = {}
    input_set = set(design.inputs)

    def value(bit):
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            name, _ = net
            if name.startswith("1'b"):
                values[net] = mask if name.endswith("1") else 0
                stack.pop()
                continue
            if net in input_set:
                values[net] = port_values[net]
                stack.pop()
                continue
            driver = design.driver.get(net)
            if driver is None:
                values[net] = 0
                stack.pop()
                continue
            instance, pin = driver
            if SEQUENTIAL.match(instance.cell):
                state = states[(register_key(instance.name), pin)]
                values[net] = state
                stack.pop()
                continue
            waiting = [b for p, bits in instance.pins.items() if p not in cells[instance.cell][0]
                       for b in bits if b not in values]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {p: values[bits[0]] for p, bits in instance.pins.items()
                      if p not in cells[instance.cell][0] and bits}
            values[net] = functions[(instance.cell, pin)](inputs)
            stack.pop()
        return values[bit]

    return value


# PATCH
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob")
    parser.add_argument("--vectors", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="edits for the layout")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    paths = sorted({p for pattern in args.liberty for p in glob.glob(pattern)})
    if not paths:
        raise PatchError("no Liberty file found")
    cells = liberty_cells(paths)
    mask = (1 << args.vectors) - 1
    functions = {}
    for cell, (outputs, _) in cells.items():
        for pin, text in outputs.items():
            if text is not None and not SEQUENTIAL.match(cell):
                functions[(cell, pin)] = compile_function(text, mask)

    old = Design(args.old, args.top, cells)
    new = Design(args.new, args.top, cells)
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        raise PatchError("the two netlists have different ports")

    # Same random state for a register of either netlist, and for each port bit
    generator = random.Random(args.seed)
    states = {}
    for key in sorted(set(old.registers) | set(new.registers)):
        for design in (old, new):
            instance = design.registers.get(key)
            if instance is None:
                continue
            outputs, _ = cells[instance.cell]
            for pin in sorted(outputs):
                if (key, pin) not in states:
                    states[(key, pin)] = generator.getrandbits(args.vectors)
        # QN is the complement of the register's Q where both exist
        if (key, "QN") in states and (key, "Q") in states:
            states[(key, "QN")] = ~states[(key, "Q")] & mask
    port_values = {bit: generator.getrandbits(args.vectors) for bit in sorted(old.inputs, key=str)}
    old_value = simulate(old, cells, functions, states, port_values, mask)
    new_value = simulate(new, cells, functions, states, port_values, mask)

    # Changed register inputs and new registers
    changed = []
    added_registers = []
    for key in sorted(new.registers):
        instance = new.registers[key]
        outputs, inputs = cells[instance.cell]
        if key not in old.registers:
            added_registers.append(instance)
            continue
        previous = old.registers[key]
        if previous.cell.split("_")[0] != instance.cell.split("_")[0]:
            raise PatchError(f"register {key} is {previous.cell} in the old netlist and {instance.cell} in the new")
        for pin in inputs:
            if pin in CLOCK_PINS:
                continue
            new_bits = instance.pins.get(pin, [])
            old_bits = previous.pins.get(pin, [])
            if len(new_bits) != len(old_bits):
                raise PatchError(f"register {key} pin {pin} is connected in one netlist only")
            if new_bits and new_value(new_bits[0]) != old_value(old_bits[0]):
                changed.append((previous.name, pin, new_bits[0]))
    removed_registers = sorted(set(old.registers) - set(new.registers))
    for bit in new.outputs:
        if new_value(bit) != old_value(bit):
            raise PatchError(f"output {bit} changes: an ECO of a port is not handled")

    # Clock and clears of a new register: the old registers that share them in the new netlist
    def sharing_candidates(instance, pins):
        nets = [instance.pins[pin][0] for pin in pins]
        names = []
        for other, pin in new.loads[nets[0]]:
            key = register_key(other.name)
            if pin != pins[0] or key not in old.registers or other.cell.split("_")[0] != instance.cell.split("_")[0]:
                continue
            if all(other.pins.get(p, [None])[0] == net for p, net in zip(pins, nets)):
                names.append(old.registers[key].name)
        if not names:
            raise PatchError(f"no existing register shares {', '.join(pins)} with {instance.name}")
        prefix = instance.name.rsplit(".", 1)[0] + "."
        while prefix and not any(name.startswith(prefix) for name in names):
            prefix = prefix.rsplit(".", 2)[0] + "." if prefix.count(".") > 1 else ""
        return sorted(name for name in names if name.startswith(prefix))

    # Copy of each cone, one gate for each gate of the new netlist
    lines = []
    gate_names = {}
    added_gates = 0
    new_register_names = {register_key(instance.name): instance.name for instance in added_registers}

    def reference(bit):
        name, index = bit
        if name.startswith("1'b"):
            return f"{{const {name[-1]}}}"
        if bit in new_inputs:
            port = name if index is None else f"{name}[{index}]"
            return f"{{port {{{port}}}}}"
        driver = new.driver.get(bit)
        if driver is None:
            raise PatchError(f"net {bit} of the new netlist has no driver")
        instance, pin = driver
        if SEQUENTIAL.match(instance.cell):
            key = register_key(instance.name)
            if key in new_register_names:
                return f"{{pin {{{new_register_names[key]}}} {pin}}}"
            return f"{{pin {{{old.registers[key].name}}} {pin}}}"
        return f"{{pin {{{copy_gate(instance)}}} {pin}}}"

    def copy_gate(instance):
        nonlocal added_gates
        if instance.name in gate_names:
            return gate_names[instance.name]
        name = f"eco_gate_{len(gate_names)}"
        gate_names[instance.name] = name
        outputs, inputs = cells[instance.cell]
        connections = []
        for pin in inputs:
            bits = instance.pins.get(pin, [])
            if bits:
                connections.append(f"{pin} {reference(bits[0])}")
        lines.append(f"eco_gate {{{name}}} {instance.cell} {{{' '.join(connections)}}}")
        added_gates += 1
        return name

    new_inputs = set(new.inputs)
    sys.setrecursionlimit(100000)
    for instance in added_registers:
        key = register_key(instance.name)
        if instance.cell.startswith("DFFHQN"):
            kind, shared = "plain", ["CLK"]
        elif instance.cell.startswith("DFFASRHQN"):
            kind, shared = "reset", ["CLK", "RESETN", "SETN"]
        else:
            raise PatchError(f"new register {instance.name} is a {instance.cell}, which is not handled")
        candidates = " ".join(sharing_candidates(instance, shared))
        lines.append(f"eco_register {{{new_register_names[key]}}} {kind} {{{candidates}}}")
    for instance in added_registers:
        key = register_key(instance.name)
        lines.append(f"eco_connect {{{new_register_names[key]}}} D {reference(instance.pins['D'][0])}")
    for name, pin, bit in changed:
        lines.append(f"eco_connect {{{name}}} {pin} {reference(bit)}")

    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}\n")
        handle.write("\n".join(lines) + "\n")
    with open(args.summary, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}\n")
        handle.write(f"vectors,{args.vectors}\n")
        handle.write(f"new_registers,{len(added_registers)}\n")
        handle.write(f"removed_registers,{len(removed_registers)}\n")
        handle.write(f"changed_register_inputs,{len(changed)}\n")
        handle.write(f"copied_gates,{added_gates}\n")
        for name, pin, _ in changed:
            handle.write(f"changed,{name}/{pin}\n")
        for instance in added_registers:
            handle.write(f"new,{instance.name}\n")
        for key in removed_registers:
            handle.write(f"removed,{key}\n")
    print(f"eco cones: {len(added_registers)} new registers, {len(changed)} changed register inputs, "
          f"{added_gates} gates copied, {len(removed_registers)} registers gone")
    if removed_registers:
        raise PatchError(f"registers gone from the new netlist: {', '.join(removed_registers[:10])}")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco cones: {error}", file=sys.stderr)
        sys.exit(1)
