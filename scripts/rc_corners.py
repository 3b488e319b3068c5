#!/usr/bin/env python3
# ===========================================================================
# rc_corners.py
# Wire RC factors by corner and scaled extraction rules
# ===========================================================================
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
KINDS = ["resistance", "ground", "coupling"]

# Rows of the extraction tables: separation, coupling, ground, resistance.
# The resistance tables hold widths and separations in their first columns.
COLUMNS = {"coupling": 1, "ground": 2, "resistance": 3}


def read_tables(path):
    tables = {}
    key = None
    with open(path) as rules:
        for line in rules:
            match = re.match(r"^Metal (\d+) (\w+) (\d+)\s*$", line)
            if match:
                key = (int(match.group(1)), match.group(2), int(match.group(3)))
                continue
            if line.startswith("Metal") or line.startswith("END"):
                key = None
                continue
            fields = line.split()
            if key and len(fields) == 4:
                tables.setdefault(key, []).append([float(value) for value in fields])
    return tables


def derive(rules_dir):
    nominal = read_tables(f"{rules_dir}/ihp-sg13g2.nom.magic.rules")
    factors = {}
    for corner, name in (("slow", "max"), ("fast", "min")):
        spread = read_tables(f"{rules_dir}/ihp-sg13g2.{name}.magic.rules")
        ratios = {}
        for key, rows in nominal.items():
            if key not in spread or len(spread[key]) != len(rows):
                raise SystemExit(f"rc_corners: table {key} differs in shape at the {name} corner")
            for row, other in zip(rows, spread[key]):
                for kind, column in COLUMNS.items():
                    if kind != "resistance" and key[1] == "RESOVER":
                        continue
                    if row[column] > 0 and other[column] > 0:
                        ratios.setdefault((key[0], kind), []).append(other[column] / row[column])
        for number, layer in enumerate(LAYERS, start=1):
            for kind in KINDS:
                found = ratios.get((number, kind))
                if not found:
                    raise SystemExit(f"rc_corners: no {kind} values for {layer} at the {name} corner")
                factors[(corner, layer, kind)] = sum(found) / len(found)

    rule = "==========  " + "  ".join(["======="] * 6)
    print(rule)
    print("Layer       slow R   slow Cg  slow Cc  fast R   fast Cg  fast Cc")
    print(rule)
    for layer in LAYERS:
        values = [factors[(corner, layer, kind)] for corner in ("slow", "fast") for kind in KINDS]
        print(f"{layer:<12}" + "  ".join(f"{value:7.3f}" for value in values))
    signal = LAYERS[1:5]
    values = [sum(factors[(corner, layer, kind)] for layer in signal) / len(signal)
              for corner in ("slow", "fast") for kind in KINDS]
    print(f"{'Metal2-5':<12}" + "  ".join(f"{value:7.3f}" for value in values))
    print(rule)


USAGE = "usage: rc_corners.py derive RULES_DIR"

if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "derive":
        derive(sys.argv[2])
    else:
        raise SystemExit(USAGE)
