#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, mapped onto the spare cell types.

Both netlists are flat JSON from scripts/eco_flat_json.tcl. Every net gets a signature from random values on the
ports, register outputs and macro outputs, the same value for the same name in both netlists. A register of the
patched netlist is unchanged when the base has a register of that name whose next state has the same signature;
registers that fail this, and any register that reads them, are the patch's registers. A patch register takes over
a base register whose next state it equals once their outputs are tied together (a register that synthesis merged
in the base), and otherwise a spare flop. The next-state logic of the patch's registers is copied from the patched
netlist back to the first nets whose signature a base net has, and those base nets are tapped. The copied logic is
mapped by ABC onto the spare types alone.
"""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


# LIBERTY
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            node = ("not", atom())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = atom()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, atom())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk).group(1)
            function = re.search(r'function\s*:\s*"([^"]*)"', chunk.split("\n    pin")[0])
            pins[pin.group(1)] = (direction, function.group(1) if function else None)
        for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*{', body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 4000]).group(1)
            pins[bus.group(1)] = (direction, None)
        cells[name] = {"sequential": sequential or not name.startswith("sg13g2_"), "pins": pins}
    return cells


# NETLIST
class Netlist:
    def __init__(self, path, cells, label):
        top = json.load(open(path))["modules"]["wharfe_rxeq"]
        self.label = label
        self.cells = {name: cell for name, cell in top["cells"].items() if cell["type"] != "$scopeinfo"}
        self.ports = top["ports"]
        self.names = {}
        for name, net in top["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", f"{name}[{index}]" if len(port["bits"]) > 1 else name)
        for name, cell in self.cells.items():
            library = cells.get(cell["type"])
            if library is None:
                fail(f"{label}: cell {name} of type {cell['type']} is in no Liberty")
            for pin, bits in cell["connections"].items():
                direction = library["pins"][pin][0]
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{index}]")
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.library = cells
        self.registers = {name for name, cell in self.cells.items()
                          if cells[cell["type"]]["sequential"] and "D" in cell["connections"]}

    def source_key(self, bit, renamed):
        driver = self.driver.get(bit)
        if driver is None:
            return f"undriven:{self.label}:{bit}"
        if driver[0] == "port":
            return "port:" + driver[1]
        name, pin = driver[1], driver[2]
        if name in self.registers and self.label == "patched" and name not in renamed:
            return "new:" + name + "/" + pin
        return "out:" + renamed.get(name, name) + "/" + pin

    def signatures(self, renamed):
        values = {}
        order = []

        def value(bit):
            if bit == "0":
                return 0
            if bit == "1":
                return MASK
            if not isinstance(bit, int):
                return random_value(f"x:{bit}")
            if bit in values:
                return values[bit]
            stack = [bit]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None or driver[0] == "port" or self.library[self.cells[driver[1]]["type"]]["sequential"] \
                        or self.library[self.cells[driver[1]]["type"]]["pins"][driver[2]][1] is None:
                    values[current] = random_value(self.source_key(current, renamed))
                    stack.pop()
                    continue
                cell = self.cells[driver[1]]
                pending = [input_bit for pin, bits in cell["connections"].items()
                           if self.library[cell["type"]]["pins"][pin][0] == "input"
                           for input_bit in bits if isinstance(input_bit, int) and input_bit not in values]
                if pending:
                    stack.extend(pending)
                    if len(stack) > 200000:
                        fail(f"{self.label}: combinational loop near {driver[1]}")
                    continue
                inputs = {pin: value(bits[0]) for pin, bits in cell["connections"].items()
                          if self.library[cell["type"]]["pins"][pin][0] == "input"}
                tree = function_tree(cell["type"], driver[2])
                values[current] = evaluate(tree, inputs)
                order.append(current)
                stack.pop()
            return values[bit]

        return value


TREES = {}
LIBRARY = {}


def function_tree(cell_type, pin):
    key = (cell_type, pin)
    if key not in TREES:
        TREES[key] = parse_function(LIBRARY[cell_type]["pins"][pin][1])
    return TREES[key]


# Each block of the vectors sets a bit with its own probability, so that wide AND and OR terms, which uniform
# values almost never toggle, are told apart too.
BIASES = (0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.06, 0.94)


RANDOM = {}


def random_value(key):
    if key in RANDOM:
        return RANDOM[key]
    digest = b""
    counter = 0
    while len(digest) < WIDTH:
        digest += hashlib.sha256(f"{key}#{counter}".encode()).digest()
        counter += 1
    value = 0
    block = WIDTH // len(BIASES)
    for position in range(WIDTH):
        if digest[position] < 256 * BIASES[position // block]:
            value |= 1 << position
    RANDOM[key] = value
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--spare-types", required=True)
    parser.add_argument("--flop-type", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    LIBRARY.update(read_liberty(arguments.liberty))
    for path in arguments.macro_liberty:
        LIBRARY.update(read_liberty(path))
    base = Netlist(arguments.base, LIBRARY, "base")
    patched = Netlist(arguments.patched, LIBRARY, "patched")

    # REGISTERS
    # renamed maps a patched register to the base register whose output it is; a patched register that is not in
    # renamed is a new one on a spare flop. A register whose next state differs keeps its flop and gets new logic at
    # its input.
    renamed = {name: name for name in patched.registers if name in base.registers}
    base_value = base.signatures({})

    def next_state(netlist, value, name):
        return value(netlist.cells[name]["connections"]["D"][0])

    patched_value = patched.signatures(renamed)
    changed = {name for name, base_name in renamed.items()
               if next_state(patched, patched_value, name) != next_state(base, base_value, base_name)}

    # A new register may equal a base register whose name the patched netlist no longer has (one that synthesis
    # merged with another in the patched netlist only). It then takes that register's flop. A base register whose
    # name the patched netlist keeps stays that register, with new input logic where its next state changed, so
    # that every flop keeps the name of the RTL register it holds.
    for name in sorted(patched.registers - set(renamed)):
        for base_name in sorted(base.registers - patched.registers):
            if base.cells[base_name]["type"] != patched.cells[name]["type"]:
                continue
            trial = {other: flop for other, flop in renamed.items() if flop != base_name}
            trial[name] = base_name
            trial_value = patched.signatures(trial)
            if next_state(patched, trial_value, name) == next_state(base, base_value, base_name):
                renamed = trial
                break
    patched_value = patched.signatures(renamed)
    new_registers = sorted(patched.registers - set(renamed))
    rebuilt = sorted(name for name, base_name in renamed.items()
                     if next_state(patched, patched_value, name) != next_state(base, base_value, base_name))
    for name in rebuilt:
        if renamed[name] != name:
            fail(f"register {name} takes the base register {renamed[name]} but differs from it")
    print(f"eco_patch: {len(patched.registers)} registers; {len(new_registers)} on spare flops: {' '.join(new_registers)}")
    print(f"eco_patch: {len(rebuilt)} keep their flop with new input logic: {' '.join(rebuilt)}")
    for name, base_name in sorted(renamed.items()):
        if name != base_name:
            print(f"eco_patch: register {name} is the base register {base_name}")

    # OUTPUTS
    for name, port in patched.ports.items():
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            if patched_value(bit) != base_value(base.ports[name]["bits"][index]):
                fail(f"output {name}[{index}] changes, which the patch does not support")

    # TAPPED NETS
    by_signature = {}
    for bit in base.driver:
        driver = base.driver[bit]
        by_signature.setdefault(base_value(bit), []).append(bit)

    # Every base net of the signature is given, so that the layout can take the nearest one that it still has.
    def base_tap(bit):
        candidates = []
        for candidate in by_signature[base_value(bit)]:
            driver = base.driver[candidate]
            if driver[0] == "port":
                candidates.append({"port": driver[1]})
            else:
                candidates.append({"inst": driver[1], "pin": driver[2], "net": base.names.get(candidate, "")})
        return {"kind": "tap", "candidates": candidates}

    gates = {}
    inputs = {}

    def build(bit):
        if bit in ("0", "1"):
            return ("const", int(bit))
        signature = patched_value(bit)
        driver = patched.driver.get(bit)
        if driver is not None and driver[0] == "cell" and driver[1] in new_registers:
            return ("register", driver[1])
        if signature in (0, MASK):
            return ("const", 1 if signature else 0)
        if signature in by_signature:
            candidates = sorted(by_signature[signature], key=lambda candidate: base.driver[candidate][0] != "cell")
            return ("tap", candidates[0])
        if driver is None or driver[0] == "port":
            fail(f"patched net {patched.names.get(bit, bit)} has no source in the base")
        name = driver[1]
        if name not in gates:
            cell = patched.cells[name]
            gates[name] = None
            connections = {}
            for pin, bits in cell["connections"].items():
                if LIBRARY[cell["type"]]["pins"][pin][0] == "input":
                    connections[pin] = build(bits[0])
                else:
                    connections[pin] = ("gate", name, pin)
            gates[name] = {"type": cell["type"], "connections": connections}
        return ("gate", name, driver[2])

    roots = {name: build(patched.cells[name]["connections"]["D"][0]) for name in new_registers + rebuilt}
    print(f"eco_patch: {len(gates)} gates copied from the patched netlist")

    # MAPPING
    # The copied gates become one module, whose inputs are the tapped nets and the patch registers' outputs and
    # whose outputs are the patch registers' next states, mapped by ABC onto the spare types.
    sources = {}
    wire_of = {}

    def signal(source):
        if source[0] == "gate":
            return wire_of[(source[1], source[2])]
        if source[0] == "const":
            return f"1'b{source[1]}"
        if source not in sources:
            sources[source] = f"i_{len(sources)}"
        return sources[source]

    lines = []
    for name, gate in gates.items():
        for pin, source in gate["connections"].items():
            if source[0] == "gate" and source[1] == name:
                wire_of[(name, pin)] = f"w_{len(wire_of)}"
    for name, gate in gates.items():
        pins = [f".{pin}({signal(source)})" for pin, source in gate["connections"].items()]
        lines.append(f"  {gate['type']} \\{name}  ({', '.join(pins)});")
    outputs = {}
    for name, source in roots.items():
        output = f"o_{len(outputs)}"
        outputs[output] = name
        lines.append(f"  assign {output} = {signal(source)};")
    ports = list(sources.values()) + list(outputs)
    os.makedirs(arguments.work, exist_ok=True)
    verilog = os.path.join(arguments.work, "patch.v")
    with open(verilog, "w") as handle:
        handle.write(f"module eco_patch ({', '.join(ports)});\n")
        for name in sources.values():
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output {name};\n")
        for wire in wire_of.values():
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")

    spare_types = arguments.spare_types.split(",")
    banned = [name for name, cell in LIBRARY.items() if name not in spare_types and not cell["sequential"]
              and name.startswith("sg13g2_")]
    mapped = os.path.join(arguments.work, "patch_mapped.json")
    script = os.path.join(arguments.work, "patch_map.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {arguments.liberty}\n")
        handle.write(f"read_verilog {verilog}\n")
        handle.write("hierarchy -top eco_patch\nflatten\nsynth -run coarse\nopt -full\n")
        handle.write("abc -liberty " + arguments.liberty + "".join(f" -dont_use {name}" for name in banned) + "\n")
        handle.write("opt_clean\nstat\n")
        handle.write(f"write_verilog -noattr {os.path.join(arguments.work, 'patch_mapped.v')}\n")
        handle.write(f"write_json {mapped}\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(arguments.work, "patch_map.log"), "-s", script],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(f"yosys could not map the patch: {result.stderr[-2000:]}")
    module = json.load(open(mapped))["modules"]["eco_patch"]
    bit_source = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            bit_source[bit] = name
    mapped_gates = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] == "$scopeinfo":
            continue
        if cell["type"] not in spare_types:
            fail(f"ABC used {cell['type']}, which is not a spare type")
        pins = {}
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            if bit in ("0", "1"):
                pins[pin] = {"kind": "const", "value": int(bit)}
            elif bit in bit_source and bit_source[bit].startswith("i_"):
                pins[pin] = {"kind": "input", "name": bit_source[bit]}
            else:
                pins[pin] = {"kind": "net", "name": f"eco_net_{bit}"}
        mapped_gates.append({"type": cell["type"], "pins": pins})

    # Outputs of the mapped module: a next state driven straight by an input or a constant needs no gate.
    register_inputs = {}
    for output, register in outputs.items():
        bit = module["ports"][output]["bits"][0]
        if bit in ("0", "1"):
            register_inputs[register] = {"kind": "const", "value": int(bit)}
        elif bit in bit_source and bit_source[bit].startswith("i_"):
            register_inputs[register] = {"kind": "input", "name": bit_source[bit]}
        else:
            register_inputs[register] = {"kind": "net", "name": f"eco_net_{bit}"}

    input_nets = {}
    for source, name in sources.items():
        if source[0] == "tap":
            input_nets[name] = base_tap(source[1])
        elif source[0] == "register":
            input_nets[name] = {"kind": "register", "name": source[1]}
        else:
            fail(f"unexpected patch input {source}")

    # Clock and reset of each patch register are taken from a base register on the same nets.
    registers = []
    for name in new_registers:
        cell = patched.cells[name]
        if cell["type"] != arguments.flop_type:
            fail(f"patch register {name} is a {cell['type']}, and the spare flop stands in for {arguments.flop_type}")
        reference = None
        for other, base_name in sorted(renamed.items()):
            connections = patched.cells[other]["connections"]
            if connections.get("CLK") == cell["connections"]["CLK"] and \
                    connections.get("RESET_B") == cell["connections"]["RESET_B"]:
                reference = base_name
                break
        if reference is None:
            fail(f"no base register shares the clock and reset of {name}")
        registers.append({"name": name, "d": register_inputs[name], "reference": reference,
                          "q_net": name.split("$")[0]})
    for name in rebuilt:
        registers.append({"name": name, "d": register_inputs[name], "reuse": name})

    # CHECK
    # The mapped patch, fed with the tapped nets' values, must give every patch register's next state.
    mapped_value = {}
    for source, name in sources.items():
        if source[0] == "tap":
            value = base_value(source[1])
        else:
            value = random_value("new:" + source[1] + "/Q")
        for bit in module["ports"][name]["bits"]:
            mapped_value[bit] = value
    pending = [cell for cell in module["cells"].values() if cell["type"] != "$scopeinfo"]
    while pending:
        waiting = []
        for cell in pending:
            pins = LIBRARY[cell["type"]]["pins"]
            inputs = {}
            for pin, bits in cell["connections"].items():
                if pins[pin][0] != "input":
                    continue
                bit = bits[0]
                if bit in ("0", "1"):
                    inputs[pin] = MASK if bit == "1" else 0
                elif bit in mapped_value:
                    inputs[pin] = mapped_value[bit]
            if len(inputs) < sum(1 for pin in cell["connections"] if pins[pin][0] == "input"):
                waiting.append(cell)
                continue
            for pin, bits in cell["connections"].items():
                if pins[pin][0] == "output":
                    mapped_value[bits[0]] = evaluate(function_tree(cell["type"], pin), inputs)
        if len(waiting) == len(pending):
            fail("the mapped patch has a loop or an undriven gate input")
        pending = waiting
    for output, register in outputs.items():
        bit = module["ports"][output]["bits"][0]
        value = (MASK if bit == "1" else 0) if bit in ("0", "1") else mapped_value[bit]
        if value != next_state(patched, patched_value, register):
            fail(f"the mapped patch does not give the next state of {register}")
    print(f"eco_patch: the mapped patch gives the next state of all {len(outputs)} patch registers on {WIDTH} vectors")

    # Base registers whose output the patch reads but whose name the patched netlist gives to another function keep
    # their instance; a register listed here keeps its next state.
    patch = {"registers": registers, "gates": mapped_gates, "inputs": input_nets,
             "base_registers": {name: base_name for name, base_name in renamed.items() if name != base_name}}
    json.dump(patch, open(arguments.out, "w"), indent=1)
    counts = {}
    for gate in mapped_gates:
        counts[gate["type"]] = counts.get(gate["type"], 0) + 1
    print(f"eco_patch: {len(mapped_gates)} spare gates ({', '.join(f'{count} {name}' for name, count in sorted(counts.items()))}),"
          f" {len(new_registers)} spare flops, {len(rebuilt)} flops with new input logic, {len(input_nets)} inputs")


if __name__ == "__main__":
    main()
