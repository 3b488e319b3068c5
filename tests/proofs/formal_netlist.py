#!/usr/bin/env python3
# ===========================================================================
# formal_netlist.py
# Flat partition netlist prepared for model checking
# ===========================================================================
"""Usage: formal_netlist.py IN.json OUT.json

Every register clocked by a kit clock gate (sg13g2_slgcp_1) is clocked by
the gate's own clock instead and enabled by GATE | SCE, and the gate cell
goes. Every register, reset by rst_n low to a constant, gets its reset value as
its initial value. Fails on a gated clock that reaches anything but a
register clock pin, and on a register without such a reset.
"""
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
ENABLED = {"$aldff": "$aldffe", "$aldffe": "$aldffe"}


def fail(message):
    print(f"formal_netlist: FAIL  {message}")
    sys.exit(1)


def flat_module(design):
    modules = [m for m in design["modules"].values()
               if not m.get("attributes", {}).get("blackbox")]
    if len(modules) != 1:
        fail(f"{len(modules)} modules, one flat module expected")
    return modules[0]


def clock_enables(module):
    cells = module["cells"]
    netnames = module["netnames"]
    next_bit = 1 + max(b for n in netnames.values() for b in n["bits"] if isinstance(b, int))

    # One OR cell for each gate, GATE | SCE
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells[name + ".enable_or"] = {
            "hide_name": 0,
            "type": "$or",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": cell.get("attributes", {}),
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["GATE"], "B": pins["SCE"], "Y": [enable]},
        }
        netnames[name + ".enable"] = {"hide_name": 0, "bits": [enable], "attributes": {}}
        gates[pins["GCLK"][0]] = (pins["CLK"], enable)
        del cells[name]
    if not gates:
        fail("no clock gate found")

    moved = 0
    for name, cell in cells.items():
        pins = cell["connections"]
        for pin, bits in list(pins.items()):
            if not any(b in gates for b in bits):
                continue
            if cell["type"] != "$aldff" or pin != "CLK":
                fail(f"gated clock reaches pin {pin} of {name} ({cell['type']})")
            clock, enable = gates[bits[0]]
            cell["type"] = ENABLED[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            pins["CLK"] = clock
            pins["EN"] = [enable]
            moved += 1
    print(f"formal_netlist: {len(gates)} clock gates, {moved} registers enabled instead")


# The proof asserts the reset in its first cycle anyway. Starting from the
# reset values keeps free start values out of the model, where two copies
# of a register would otherwise start apart.
def reset_values(module):
    reset = module["ports"]["rst_n"]["bits"]
    value = {}
    for name, cell in module["cells"].items():
        if "dff" not in cell["type"]:
            continue
        pins = cell["connections"]
        if cell["type"] not in ENABLED or pins["ALOAD"] != reset \
                or cell["parameters"]["ALOAD_POLARITY"].strip("0") != "" \
                or any(b not in ("0", "1") for b in pins["AD"]):
            fail(f"register {name} ({cell['type']}) has no constant reset on rst_n low")
        for bit, start in zip(pins["Q"], pins["AD"]):
            value[bit] = start

    for netname in module["netnames"].values():
        bits = netname["bits"]
        if any(b in value for b in bits):
            netname.setdefault("attributes", {})["init"] = "".join(value.get(b, "x") for b in reversed(bits))
    print(f"formal_netlist: {len(value)} register bits start from their reset values")


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip())
    design = json.load(open(sys.argv[1]))
    module = flat_module(design)
    clock_enables(module)
    reset_values(module)
    json.dump(design, open(sys.argv[2], "w"), indent=1)


if __name__ == "__main__":
    main()
