#!/usr/bin/env python3
# ===========================================================================
# formal_netlist.py
# Flat netlist prepared for model checking
# ===========================================================================
"""Usage: formal_netlist.py IN.json OUT.json [--free-start]

Every register clocked through kit clock gates (sg13g2_slgcp_1) is clocked
by the ungated clock instead and enabled by GATE | SCE of each gate on its
path, and the gate cells go. Every register reset by rst_n low to a
constant gets its reset value as its initial value. Fails on a gated clock
that reaches anything but a register's clock pin, and on a register without
such a reset unless --free-start lets it start from any value.
"""
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}


def fail(message):
    print(f"formal_netlist: FAIL  {message}")
    sys.exit(1)


def flat_module(design):
    modules = [m for m in design["modules"].values()
               if not m.get("attributes", {}).get("blackbox")]
    if len(modules) != 1:
        fail(f"{len(modules)} modules, one flat module expected")
    return modules[0]


def logic_cell(kind, inputs, output):
    return {
        "hide_name": 0,
        "type": kind,
        "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [inputs[0]], "B": [inputs[1]], "Y": [output]},
    }


# The gate's latch is transparent while its clock is low, so in the
# functional mode it passes a rising edge exactly when GATE | SCE was high
# before it. A register behind it is a register on the gate's own clock with
# that enable, and a gate behind another adds its enable with an AND.
def clock_enables(module):
    cells = module["cells"]
    netnames = module["netnames"]
    next_bit = 1 + max(b for n in netnames.values() for b in n["bits"] if isinstance(b, int))

    # One OR cell for each gate
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells[name + ".enable_or"] = logic_cell("$or", (pins["GATE"][0], pins["SCE"][0]), enable)
        netnames[name + ".enable"] = {"hide_name": 0, "bits": [enable], "attributes": {}}
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable, name)
        del cells[name]

    # Gates in series
    def resolve(clock, path=()):
        nonlocal next_bit
        source, enable, name = gates[clock]
        if source not in gates:
            return source, enable
        if name in path:
            fail(f"clock gates in a loop: {' '.join(path)}")
        root, upper = resolve(source, path + (name,))
        both = next_bit
        next_bit += 1
        cells[name + ".enable_and"] = logic_cell("$and", (upper, enable), both)
        netnames[name + ".enable_path"] = {"hide_name": 0, "bits": [both], "attributes": {}}
        return root, both

    roots = {clock: resolve(clock) for clock in gates}

    moved = 0
    for name, cell in cells.items():
        pins = cell["connections"]
        for pin, bits in list(pins.items()):
            if not any(b in gates for b in bits):
                continue
            if cell["type"] not in ENABLED or pin != "CLK":
                fail(f"gated clock reaches pin {pin} of {name} ({cell['type']})")
            clock, enable = roots[bits[0]]
            cell["type"] = ENABLED[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            pins["CLK"] = [clock]
            pins["EN"] = [enable]
            moved += 1
    print(f"formal_netlist: {len(gates)} clock gates, {moved} registers enabled instead")


def constant_reset(cell, reset):
    pins = cell["connections"]
    parameters = cell["parameters"]
    if cell["type"] in ("$aldff", "$aldffe"):
        if pins["ALOAD"] != reset or parameters["ALOAD_POLARITY"].strip("0") != "":
            return None
        values = pins["AD"]
    elif cell["type"] in ("$adff", "$adffe"):
        if pins["ARST"] != reset or parameters["ARST_POLARITY"].strip("0") != "":
            return None
        values = list(reversed(parameters["ARST_VALUE"]))
    else:
        return None
    if any(v not in ("0", "1") for v in values):
        return None
    return values


# The proofs assert the reset in their first cycle anyway. Starting from the
# reset values keeps free start values out of the model, where two copies
# of a register would otherwise start apart.
def reset_values(module, free_start):
    reset = module["ports"]["rst_n"]["bits"]
    value = {}
    free = []
    for name, cell in module["cells"].items():
        if "dff" not in cell["type"]:
            continue
        start = constant_reset(cell, reset)
        if start is None:
            if not free_start:
                fail(f"register {name} ({cell['type']}) has no constant reset on rst_n low")
            free.append(name)
            continue
        for bit, level in zip(cell["connections"]["Q"], start):
            value[bit] = level

    for netname in module["netnames"].values():
        bits = netname["bits"]
        if any(b in value for b in bits):
            netname.setdefault("attributes", {})["init"] = "".join(value.get(b, "x") for b in reversed(bits))
    print(f"formal_netlist: {len(value)} register bits start from their reset values")
    for name in free:
        print(f"formal_netlist: register {name} has no reset and starts free")


def main():
    arguments = [a for a in sys.argv[1:] if a != "--free-start"]
    if len(arguments) != 2:
        fail(__doc__.strip())
    design = json.load(open(arguments[0]))
    module = flat_module(design)
    clock_enables(module)
    reset_values(module, "--free-start" in sys.argv[1:])
    json.dump(design, open(arguments[1], "w"), indent=1)


if __name__ == "__main__":
    main()
