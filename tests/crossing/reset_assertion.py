#!/usr/bin/env python3

import argparse
import json
import re
import sys

RESETS = {"rst_core_n": "clk_core", "hresetn": "hclk", "rst_adc_n": "adc_fclk"}
ASYNC_PINS = {"ARST", "AD", "L", "SET", "CLR", "ALOAD"}
DATA_PINS = {"D", "EN", "SRST", "CE"}
FLAG_FLOPS = re.compile(r"^u_ahb\.core_reset_stages$")
OR_CELLS = {"$or", "$logic_or", "$reduce_or"}


def fail(text):
    print(f"CROSSING FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--pairs", default="all",
                        help="comma-separated RESET:CLOCK pairs to judge, or all")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get("wharfe_rxeq")
    if module is None:
        fail("no module wharfe_rxeq in the netlist")

    # NAMES AND PORTS
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)
    ports = {}
    for name, port in module["ports"].items():
        ports[name] = port["bits"]
    for port in list(RESETS) + list(RESETS.values()):
        if port not in ports:
            fail(f"no port {port}")

    def bit_names(bit):
        return names.get(bit, [])

    def register_name(bit):
        plain = [n for n in bit_names(bit) if not n.startswith("$")]
        return min(plain, key=len) if plain else f"net {bit}"

    # CELLS
    driver = {}
    readers = {}
    cells = module["cells"]
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {cell_name} has no port directions")
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[pin] == "output":
                    driver[bit] = (cell_name, pin)
                else:
                    readers.setdefault(bit, []).append((cell_name, pin))

    def is_register(cell):
        return cell["type"].startswith("$") and "CLK" in cell["connections"] and "Q" in cell["connections"]

    def is_gate(cell):
        return cell["type"].startswith("sg13g2_slgcp")

    def is_logic(cell):
        return cell["type"].startswith("$") and not is_register(cell) and not cell["type"].startswith("$mem")

    unknown = sorted({c["type"] for c in cells.values()
                      if c["type"].startswith("$") and not is_register(c) and not is_logic(c)})
    if unknown:
        fail(f"cell types not handled: {', '.join(unknown)} (memories must be mapped)")

    # CLOCK DOMAINS
    clock_ports = {ports[clock][0]: clock for clock in RESETS.values()}

    def clock_of(bit, depth=0):
        if bit in clock_ports:
            return clock_ports[bit]
        if bit not in driver or depth > 8:
            return None
        cell_name, pin = driver[bit]
        cell = cells[cell_name]
        if is_gate(cell):
            return clock_of(cell["connections"]["CLK"][0], depth + 1)
        return None

    domain = {}
    for cell_name, cell in cells.items():
        if is_register(cell) or is_gate(cell):
            clock = clock_of(cell["connections"]["CLK"][0])
            if clock is None:
                fail(f"{cell_name} ({register_name(cell['connections']['Q'][0]) if 'Q' in cell['connections'] else cell['type']}) has a clock from no port")
            domain[cell_name] = clock

    # RESET VIEWS
    # A reset ORed with a view of the victim domain's own reset asserts only while that
    # domain is in reset, so a foreign assertion stops at such a gate.
    views = {reset: set() for reset in RESETS}
    found = 0
    for name, net in module["netnames"].items():
        match = re.match(r"^(.*)\.rst_n_sync$", name)
        if not match:
            continue
        source = module["netnames"].get(match.group(1) + ".rst_n_async")
        if source is None:
            fail(f"no rst_n_async beside {name}")
        for reset in RESETS:
            if source["bits"] == ports[reset]:
                views[reset].update(b for b in net["bits"] if isinstance(b, int))
                found += 1
    if found < 3:
        fail(f"found {found} reset synchronizer outputs, expected one for each reset at least")

    # The flops of rxeq_reset_sync synchronize the reset itself.
    def in_reset_sync(bit):
        for name in bit_names(bit):
            match = re.match(r"^(.*)\.u_sync\.(meta|q)$", name)
            if match and match.group(1) + ".rst_n_async" in module["netnames"]:
                return True
        return False

    # The first flop of rxeq_sync2 and the core-reset flag's flops may take a foreign bit
    # as data, not as a reset.
    def is_first_stage(bit):
        return any(re.search(r"(^|\.)meta$", name) for name in bit_names(bit))

    def is_flag(bit):
        return any(FLAG_FLOPS.match(name) for name in bit_names(bit))

    # PAIRS
    # A bit is reached when it can change at once as the reset asserts: through logic, and
    # through the asynchronous inputs of registers, never through their data.
    pairs = [(reset, clock) for reset in RESETS for clock in RESETS.values() if RESETS[reset] != clock]
    if options.pairs != "all":
        wanted = [tuple(p.split(":")) for p in options.pairs.split(",")]
        for pair in wanted:
            if pair not in pairs:
                fail(f"no pair {pair}")
        pairs = wanted

    findings = []
    for reset, clock in pairs:
        own_reset = [r for r, c in RESETS.items() if c == clock][0]
        blocking = views[own_reset]
        reached = set(b for b in ports[reset])
        work = list(reached)
        while work:
            bit = work.pop()
            for cell_name, pin in readers.get(bit, []):
                cell = cells[cell_name]
                if is_logic(cell):
                    if cell["type"] in OR_CELLS:
                        inputs = [b for p, bits in cell["connections"].items()
                                  if cell["port_directions"][p] == "input" for b in bits]
                        if any(b in blocking for b in inputs):
                            continue
                    outputs = [b for p, bits in cell["connections"].items()
                               if cell["port_directions"][p] == "output" for b in bits]
                elif is_register(cell) and pin in ASYNC_PINS:
                    outputs = cell["connections"]["Q"]
                else:
                    continue
                for out in outputs:
                    if isinstance(out, int) and out not in reached:
                        reached.add(out)
                        work.append(out)

        for cell_name, cell in cells.items():
            if domain.get(cell_name) != clock:
                continue
            if is_gate(cell):
                if any(b in reached for b in cell["connections"]["GATE"]):
                    findings.append(f"{reset} -> {clock}: clock gate {cell_name} on its enable")
                continue
            q_bits = cell["connections"]["Q"]
            flop = register_name(q_bits[0])
            if in_reset_sync(q_bits[0]):
                continue
            for pin, bits in cell["connections"].items():
                if pin not in ASYNC_PINS | DATA_PINS | {"CLK", "Q"}:
                    fail(f"{flop} has a pin {pin} of no known kind")
                if not any(isinstance(b, int) and b in reached for b in bits):
                    continue
                if pin in ASYNC_PINS:
                    findings.append(f"{reset} -> {clock}: {flop} on its asynchronous {pin}")
                elif pin in DATA_PINS:
                    if is_first_stage(q_bits[0]) or is_flag(q_bits[0]):
                        continue
                    findings.append(f"{reset} -> {clock}: {flop} on its {pin}")
        print(f"{reset} -> {clock}: {len(reached)} bits change at once at its assertion")

    for line in sorted(set(findings)):
        print(f"FOUND {line}")
    if findings:
        print(f"CROSSING FAIL: {len(set(findings))} registers or gates take a foreign reset's assertion")
        sys.exit(1)
    print(f"CROSSING PASS: {len(pairs)} pairs of reset and clock domain")


if __name__ == "__main__":
    main()
