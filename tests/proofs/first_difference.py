#!/usr/bin/env python3
# ===========================================================================
# first_difference.py
# First compared difference in a proof trace
# ===========================================================================
"""Usage: first_difference.py TRACE.vcd

Prints the first step of the trace at which the top's trigger is set after
its first cycle, with the outputs gold_NAME and gate_NAME of the miter that
differ there.
"""
import re
import sys

STEP = 10


def read_vcd(path):
    names = {}
    scope = []
    changes = []
    time = 0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
        elif words[0].startswith("#"):
            time = int(words[0][1:])
        elif words[0][0] == "b":
            changes.append((time, words[1], words[0][1:]))
        elif words[0][0] in "01xz" and len(words) == 1:
            changes.append((time, words[0][1:], words[0][0]))
    return names, changes


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        sys.exit(1)
    names, changes = read_vcd(sys.argv[1])
    last = max(t for t, _, _ in changes)

    # Values at each step, sampled at the clock's rising edge
    values = {}
    current = {}
    pending = sorted(changes, key=lambda change: change[0])
    for step in range(last // STEP + 1):
        while pending and pending[0][0] <= step * STEP:
            _, code, value = pending.pop(0)
            current[code] = value
        values[step] = dict(current)

    top = {}
    pairs = {}
    for code, full_names in names.items():
        for full_name in full_names:
            parts = full_name.split(".")
            if len(parts) == 2:
                top[parts[1]] = code
            match = re.search(r"u_miter\.(gold|gate)_(.+)$", full_name)
            if match:
                pairs.setdefault(match.group(2), {})[match.group(1)] = code
    if "trigger" not in top or "first" not in top:
        print("first_difference: no trigger or first at the top of the trace")
        sys.exit(1)

    for step, value in values.items():
        if value.get(top["trigger"]) != "1" or value.get(top["first"]) != "0":
            continue
        differ = [(port, value.get(pair["gold"]), value.get(pair["gate"]))
                  for port, pair in sorted(pairs.items())
                  if len(pair) == 2 and value.get(pair["gold"]) != value.get(pair["gate"])]
        print(f"first difference in step {step} of {last // STEP + 1}, {len(differ)} outputs or registers:")
        for port, gold, gate in differ[:12]:
            print(f"  {port}: original {gold}, mutated {gate}")
        return
    print("first_difference: trigger is never set after the first cycle")
    sys.exit(1)


if __name__ == "__main__":
    main()
