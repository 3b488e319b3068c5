#!/usr/bin/env python3
# ===========================================================================
# mutate.py
# Applies one listed mutant to a Yosys JSON netlist
# ===========================================================================
"""Usage: mutate.py LIST NAME IN.json OUT.json

Finds the one cell that the line NAME of LIST describes and ties the named
pin bit to a constant. Fails unless exactly one cell matches.
"""
import json
import re
import sys


def fail(message):
    print(f"mutate: FAIL  {message}")
    sys.exit(1)


def read_list(path, name):
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == name:
            if len(fields) != 8:
                fail(f"{path}: line {name} has {len(fields)} fields, 8 expected")
            return fields
    fail(f"{path}: no line {name}")


# A net is written name[bit], as in the netnames of the JSON, or as 0 or 1
def net_bit(netnames, text):
    if text in ("0", "1"):
        return text
    match = re.fullmatch(r"(.+)\[(\d+)\]", text)
    if not match or match.group(1) not in netnames:
        fail(f"no net {text}")
    bits = netnames[match.group(1)]["bits"]
    index = int(match.group(2))
    if index >= len(bits):
        fail(f"net {text} has only {len(bits)} bits")
    return bits[index]


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip())
    list_path, name, in_path, out_path = sys.argv[1:]
    _, source, cell_type, pin, position, net, value, where = read_list(list_path, name)

    design = json.load(open(in_path))
    modules = [m for m in design["modules"].values()
               if not m.get("attributes", {}).get("blackbox")]
    if len(modules) != 1:
        fail(f"{in_path} holds {len(modules)} modules, one flat module expected")
    module = modules[0]
    netnames = module["netnames"]

    # The pin bit must carry the named net before the change
    position = int(position)
    wanted = net_bit(netnames, net)
    if value not in ("0", "1") or value == wanted:
        fail(f"value {value} of {name} is not a change to 0 or 1")

    # Another pin of the cell that must carry a net, to tell like cells apart
    other_pin, other_bit = None, None
    if where != "-":
        other_pin, _, other_net = where.partition("=")
        other_bit = net_bit(netnames, other_net)

    found = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] != cell_type:
            continue
        if not cell.get("attributes", {}).get("src", "").startswith(source + "."):
            continue
        bits = cell["connections"].get(pin, [])
        if position >= len(bits) or bits[position] != wanted:
            continue
        if other_pin and other_bit not in cell["connections"].get(other_pin, []):
            continue
        found.append(cell_name)

    if len(found) != 1:
        fail(f"{name}: {len(found)} cells of type {cell_type} at {source} match pin {pin}[{position}] ({found})")

    cell = module["cells"][found[0]]
    cell["connections"][pin][position] = value
    print(f"mutate: {name}  cell {found[0]} ({cell_type}, {cell['attributes']['src']})")
    print(f"mutate: {name}  pin {pin} bit {position}: {net} -> {value}")

    json.dump(design, open(out_path, "w"), indent=1)


if __name__ == "__main__":
    main()
