#!/usr/bin/env python3
# ===========================================================================
# enable_fanin.py
# Fan-in of every register load enable
# ===========================================================================
"""Usage: enable_fanin.py LEVEL OUT_DIR FILE_LIST... [--lib LIBERTY]... [--netlist NETLIST] [--design JSON]

Elaborates the level's RTL flat in Yosys, maps it to single bits, and
traces the combinational cone of the enable of every register that has one.
A register is loaded on the selector's decision where its cone reaches an
output of u_selector. Writes OUT_DIR/LEVEL_enables.tsv, one line a
register, and OUT_DIR/LEVEL_startpoints.tsv, one line a start point of each
cone. The Liberty files give the cells and macros that the RTL instantiates.
With --design an existing JSON netlist is read instead. Yosys gives a
register bit every name that copies it, so the name is taken from the
flip-flops of the synthesized netlist where one is given, since sign-off
pairs registers by those names, and else from the first name inside a unit.
"""
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The partition is hardened apart, so its logic ends a cone at the top
BOX_LISTS = {"mcs_top": ["rtl/mcs_chan.f"]}
DECISION = re.compile(r"^u_selector\.select\w*$")
FLOP = re.compile(r"^\$_(S?DFFE?|ALDFFE?|DFFSRE?)_")


def fail(message):
    print(f"enable fanin: FAIL {message}")
    sys.exit(1)


def unique_files(lists):
    files = []
    for name in lists:
        for line in (ROOT / name).read_text().splitlines():
            word = line.strip()
            if word and not word.startswith(("#", "//")) and word not in files:
                files.append(word)
    return files


def elaborate(level, files, libs, out_dir):
    design = out_dir / f"{level}_design.json"
    steps = [f"read_liberty -lib {lib}" for lib in libs]
    steps += [
        "read_slang --top " + level + " " + " ".join(str(ROOT / name) for name in files),
        f"hierarchy -top {level}",
        f"synth -flatten -top {level} -run begin:fine",
        "techmap",
        "opt -fast",
        f"write_json {design}",
    ]
    script = out_dir / f"{level}_design.ys"
    script.write_text("\n".join(steps) + "\n")
    log = out_dir / f"{level}_yosys.log"
    with log.open("w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", str(log) + ".full", str(script)], stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode or not design.exists():
        fail(f"Yosys ended with {result.returncode}, see {log}")
    return design


def load(design, level, box_files):
    modules = json.loads(design.read_text())["modules"]
    if level not in modules:
        fail(f"{design} holds no module {level}")
    module = modules[level]

    # Names of each bit, public ones first
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                width = len(net["bits"])
                label = name if width == 1 else f"{name}[{index}]"
                names[bit].append((name.startswith("$"), name, label))
    for bit in names:
        names[bit].sort()

    drivers = {}
    flops = []
    ports = set()
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            ports.update(bit for bit in port["bits"] if isinstance(bit, int))
    for name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        sources = {Path(entry.split(":")[0]).name for entry in cell.get("attributes", {}).get("src", "").split("|")}
        if sources and sources <= box_files:
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        drivers[bit] = ("box", "partition")
            continue
        if FLOP.match(kind):
            flops.append((name, cell))
            for bit in cell["connections"]["Q"]:
                drivers[bit] = ("flop", name)
            continue
        inputs = [bit for port, bits in cell["connections"].items()
                  if directions.get(port) == "input" for bit in bits if isinstance(bit, int)]
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        # Black boxes and macros start a cone like a register
                        combinational = kind.startswith("$")
                        drivers[bit] = ("logic", inputs) if combinational else ("box", name)
    return names, drivers, flops, ports


NETLIST_BITS = set()


def netlist_bits(path):
    """Register bits named by the flip-flops of a netlist."""
    found = set()
    for match in re.finditer(r"^\s*sg13g2_\w+\s+\\(\S+?)\$_[A-Z]\w*\s", Path(path).read_text(), re.M):
        found.add(match.group(1))
    if not found:
        fail(f"{path} holds no flip-flop named after its register")
    return found


def register_of(names, bit):
    """Register name and bit label of a flip-flop output."""
    public = [entry for entry in names.get(bit, []) if not entry[0]]
    if not public:
        return f"${bit}", f"${bit}"
    named = [entry for entry in public if entry[2] in NETLIST_BITS or entry[1] in NETLIST_BITS]
    inside = [entry for entry in public if "." in entry[1]]
    _, name, label = (named or inside or public)[0]
    return name, label


def trace(enable_bits, drivers, names, ports):
    starts = set()
    decision = set()
    seen = set()
    stack = list(enable_bits)
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        for _, name, label in names.get(bit, []):
            if DECISION.match(name):
                decision.add(name)
        driver = drivers.get(bit)
        if driver is None:
            starts.add(("port", register_of(names, bit)[0]) if bit in ports else ("undriven", str(bit)))
        elif driver[0] == "flop":
            starts.add(("register", register_of(names, bit)[0]))
        elif driver[0] == "box":
            starts.add(("instance", driver[1]))
        else:
            stack.extend(driver[1])
    return starts, decision, len(seen)


def main():
    args = sys.argv[1:]
    design = None
    libs = []
    while "--lib" in args:
        index = args.index("--lib")
        libs.append(args[index + 1])
        del args[index:index + 2]
    if "--netlist" in args:
        index = args.index("--netlist")
        NETLIST_BITS.update(netlist_bits(args[index + 1]))
        del args[index:index + 2]
    if "--design" in args:
        index = args.index("--design")
        design = Path(args[index + 1])
        del args[index:index + 2]
    if len(args) < 3:
        print(__doc__)
        return 2
    level, out_dir, lists = args[0], Path(args[1]), args[2:]
    out_dir.mkdir(parents=True, exist_ok=True)
    if design is None:
        design = elaborate(level, unique_files(lists + BOX_LISTS.get(level, [])), libs, out_dir)

    box_files = {Path(name).name for name in unique_files(BOX_LISTS.get(level, []))} - \
                {Path(name).name for name in unique_files(lists)}
    names, drivers, flops, ports = load(design, level, box_files)
    if not flops:
        fail(f"{design} holds no flip-flop")

    # Group enable flip-flops by register
    registers = defaultdict(lambda: {"bits": 0, "enables": set(), "clocks": set()})
    for name, cell in flops:
        if "E" not in cell["connections"]:
            continue
        register, _ = register_of(names, cell["connections"]["Q"][0])
        entry = registers[register]
        entry["bits"] += 1
        entry["enables"].update(bit for bit in cell["connections"]["E"])
        clock = cell["connections"]["C"][0]
        clock_names = [label for _, name, label in names.get(clock, []) if "." not in name] if isinstance(clock, int) else []
        entry["clocks"].add(clock_names[0] if clock_names else register_of(names, clock)[1])
    if not registers:
        fail(f"{design} holds no flip-flop with an enable")

    lines = ["register\tbits\tclock\tselector\tcone_bits\tregisters\tports\tinstances\tdecision_nets"]
    start_lines = ["register\tkind\tstart"]
    for register in sorted(registers):
        entry = registers[register]
        starts, decision, size = trace(entry["enables"], drivers, names, ports)
        undriven = [start for kind, start in starts if kind == "undriven"]
        if undriven:
            fail(f"the enable of {register} reaches undriven bits {', '.join(undriven[:4])}")
        count = {kind: sum(1 for start in starts if start[0] == kind) for kind in ("register", "port", "instance")}
        lines.append("\t".join([register, str(entry["bits"]), ",".join(sorted(entry["clocks"])),
                                "yes" if decision else "no", str(size), str(count["register"]),
                                str(count["port"]), str(count["instance"]),
                                ",".join(sorted(decision)) or "-"]))
        start_lines += [f"{register}\t{kind}\t{start}" for kind, start in sorted(starts)]

    (out_dir / f"{level}_enables.tsv").write_text("\n".join(lines) + "\n")
    (out_dir / f"{level}_startpoints.tsv").write_text("\n".join(start_lines) + "\n")
    loaded = sum(1 for line in lines[1:] if line.split("\t")[3] == "yes")
    print(f"enable fanin: {level} {len(registers)} registers with an enable, "
          f"{sum(entry['bits'] for entry in registers.values())} bits, {loaded} loaded on the selector's decision")
    return 0


if __name__ == "__main__":
    sys.exit(main())
