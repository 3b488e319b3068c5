#!/usr/bin/env python3
# ===========================================================================
# miter.py
# Miter of the release and present netlists on one state
# ===========================================================================
"""Usage: miter.py RTL.json RELEASE.json PRESENT.json PRESENT_CUT.json MITER.sv

RELEASE.json holds module release with every register exposed as an output
and the SRAM macros cut into ports, PRESENT.json module present with the
macros cut alike. RTL.json is the release before that, for the names of its
ports. Every register of the release must be a register of the same width
in the present.
"""
import json
import sys

REGISTERS = ("$aldff", "$aldffe")


def fail(message):
    print(f"miter: FAIL  {message}")
    sys.exit(1)


def module_of(path, name):
    design = json.load(open(path))
    if name not in design["modules"]:
        fail(f"{path} holds no module {name}")
    return design, design["modules"][name]


def widths(module, direction):
    return {port: len(value["bits"]) for port, value in module["ports"].items()
            if value["direction"] == direction}


def escaped(name):
    return "\\" + name + " "


# The present reads the release's register values instead of its own, and
# shows the value that each register would take at the next clock edge.
# Registers of the present alone stay.
def cut(module, registers):
    cells = module["cells"]
    netnames = module["netnames"]
    next_bit = 1 + max(b for n in netnames.values() for b in n["bits"] if isinstance(b, int))

    def fresh(count):
        nonlocal next_bit
        next_bit += count
        return list(range(next_bit - count, next_bit))

    owner = {}
    for name, cell in cells.items():
        if cell["type"] in REGISTERS:
            for index, bit in enumerate(cell["connections"]["Q"]):
                owner[bit] = (name, index)

    # Next value and reset value of every bit of a cut register
    following, reset, removed, values = {}, {}, set(), {}
    for name in sorted(registers):
        if name not in netnames or len(netnames[name]["bits"]) != registers[name]:
            fail(f"the present has no register {name} of width {registers[name]}")
        for bit in netnames[name]["bits"]:
            if bit not in owner:
                fail(f"{name} is not a register in the present")
            removed.add(owner[bit][0])
    for name in sorted(removed):
        cell = cells.pop(name)
        pins = cell["connections"]
        value = pins["D"]
        if cell["type"] == "$aldffe":
            value = fresh(len(pins["Q"]))
            width = format(len(pins["Q"]), "032b")
            held, loaded = pins["Q"], pins["D"]
            if not cell["parameters"]["EN_POLARITY"].strip("0"):
                held, loaded = loaded, held
            cells[name + ".hold"] = {
                "hide_name": 0, "type": "$mux", "attributes": {},
                "parameters": {"WIDTH": width},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": held, "B": loaded, "S": pins["EN"], "Y": value},
            }
        for bit, bit_next, bit_reset in zip(pins["Q"], value, pins["AD"]):
            following[bit] = bit_next
            reset[bit] = bit_reset

    # Shared values in, next values out. Where two registers of the release
    # share bits, the first drives them and the other's input stays open.
    driven = set()
    for name in sorted(registers):
        bits = netnames[name]["bits"]
        shared = [b if b not in driven else fresh(1)[0] for b in bits]
        driven.update(bits)
        netnames[name]["bits"] = shared
        module["ports"][name] = {"direction": "input", "bits": shared}
        module["ports"][name + ".next"] = {"direction": "output", "bits": [following[b] for b in bits]}
        netnames[name + ".next"] = {"hide_name": 0, "bits": [following[b] for b in bits], "attributes": {}}
        values[name] = "".join(reset[b] for b in reversed(bits))
    for bit in following:
        if bit not in driven:
            fail(f"register bit {bit} of the present shares a cell with a register of the release")
    return values, len(removed)


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip())
    _, rtl = module_of(sys.argv[1], "mcs_chan")
    _, release = module_of(sys.argv[2], "release")
    design, present = module_of(sys.argv[3], "present")

    inputs = widths(release, "input")
    if inputs != widths(present, "input"):
        fail("the release and the present differ in their inputs")
    for name in ("clk", "rst_n", "scan_en"):
        if inputs.get(name) != 1:
            fail(f"no one-bit input {name}")
    outputs = {p: w for p, w in widths(release, "output").items() if p in rtl["ports"] or ".u_macro." in p}
    registers = {p: w for p, w in widths(release, "output").items() if p not in outputs}
    for port, width in sorted(outputs.items()):
        if widths(present, "output").get(port) != width:
            fail(f"the present has no output {port} of width {width}")

    values, cells = cut(present, registers)
    json.dump(design, open(sys.argv[4], "w"), indent=1)

    lines = ["// Generated by tests/equal/miter.py", "", "module miter ("]
    lines.append(",\n".join(f"  input logic [{w - 1}:0] {escaped(p)}" for p, w in sorted(inputs.items())))
    lines += [");", ""]

    # Release
    for port, width in sorted({**outputs, **registers}.items()):
        lines.append(f"  logic [{width - 1}:0] {escaped('release.' + port)};")
    connections = [f"    .{escaped(p)}({escaped(p)})" for p in sorted(inputs)]
    connections += [f"    .{escaped(p)}({escaped('release.' + p)})" for p in sorted({**outputs, **registers})]
    lines += ["", "  release u_release (", ",\n".join(connections), "  );", ""]

    # Present on the release's registers
    for port, width in sorted(outputs.items()):
        lines.append(f"  logic [{width - 1}:0] {escaped('present.' + port)};")
    for port, width in sorted(registers.items()):
        for part in ("next", "q"):
            lines.append(f"  logic [{width - 1}:0] {escaped('present.' + port + '.' + part)};")
    connections = [f"    .{escaped(p)}({escaped(p)})" for p in sorted(inputs)]
    connections += [f"    .{escaped(p)}({escaped('present.' + p)})" for p in sorted(outputs)]
    connections += [f"    .{escaped(p)}({escaped('release.' + p)})" for p in sorted(registers)]
    connections += [f"    .{escaped(p + '.next')}({escaped('present.' + p + '.next')})" for p in sorted(registers)]
    lines += ["", "  present u_present (", ",\n".join(connections), "  );", ""]

    # Registers of the present with their asynchronous reset
    lines.append("  always_ff @(posedge clk) begin")
    for port in sorted(registers):
        lines.append(f"    {escaped('present.' + port + '.q')}<= rst_n ? {escaped('present.' + port + '.next')}"
                     f": {registers[port]}'b{values[port]};")
    lines += ["  end", ""]

    # Reset in the first cycle, functional mode throughout
    lines += [
        "  logic first = 1'b1;",
        "",
        "  always_ff @(posedge clk) first <= 1'b0;",
        "",
        "  always_comb begin",
        "    assume (!scan_en);",
        "    if (first) assume (!rst_n);",
        "  end",
        "",
    ]

    # One assertion for each output and register, named in a comment
    lines.append("  always_comb begin")
    for index, port in enumerate(sorted(outputs)):
        kind = "port" if port in rtl["ports"] else "sram"
        lines.append(f"    {kind}_{index}: assert ({escaped('release.' + port)}== {escaped('present.' + port)});"
                     f"  // {port}")
    for index, port in enumerate(sorted(registers)):
        present_value = f"(rst_n ? {escaped('present.' + port + '.q')}: {registers[port]}'b{values[port]})"
        lines.append(f"    register_{index}: assert ({escaped('release.' + port)}== {present_value});  // {port}")
    lines += ["  end", "", "endmodule"]
    open(sys.argv[5], "w").write("\n".join(lines) + "\n")

    ports = sum(1 for p in outputs if p in rtl["ports"])
    print(f"miter: {ports} outputs, {len(outputs) - ports} SRAM inputs and {len(registers)} registers "
          f"of the release compared, {len(inputs)} inputs shared")
    print(f"miter: the present reads the release's registers, {cells} of its register cells cut")


if __name__ == "__main__":
    main()
