#!/usr/bin/env python3
# ===========================================================================
# power_analysis.py
# Power of both levels by unit, memory port and register
# ===========================================================================
"""Usage: power_analysis.py CHAN_POWER TOP_POWER PROBE_LOG OUTPUT [CHAN_RUN TOP_RUN PROBE_RUN]

CHAN_POWER and TOP_POWER are the power folders of sign-off runs of the
partition and of the top. PROBE_LOG is the workload run of
scripts/power_probe.sh. OUTPUT receives the tables in reStructuredText.
The run labels default to the reports' names.
"""
import json
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"^sg13g2_(sdfr\w*|dfr\w*|sdfb\w*|dfb\w*|dll\w*|dlh\w*)$")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)_\d+$")
SRAM = re.compile(r"^RM_IHPSG13_\w+$")
KIT_CELL = re.compile(r"^sg13g2_\w+$")

UNITS = {
    "mcs_chan": {
        "u_queue_write": "queue write", "u_queue_read": "queue read", "u_queue": "queue memory wrapper",
        "u_window": "window", "u_bank_timer": "bank timer", "u_slot_fit": "slot fit",
        "u_selector": "selector", "u_maintenance": "maintenance", "u_registers": "registers",
        "u_dfi": "DFI",
    },
    "mcs_top": {
        "u_budget": "budget", "u_intake": "intake", "u_credit": "credit", "u_sequencer": "sequencer",
        "u_regs": "regs", "u_ring_node": "ring", "u_ring_port": "ring",
        "u_core_reset_sync": "reset synchronizers", "u_ring_reset_sync": "reset synchronizers",
    },
}

# Names that the flow gives, first match wins
FLOW_NAMES = [
    (re.compile(r"^spare_"), "spares"),
    (re.compile(r"^clkbuf_.*_ring_clk$"), "clock tree, ring_clk"),
    (re.compile(r"^clkbuf_.*_clk$"), "clock tree, clk"),
    (re.compile(r"^clkbuf_"), "clock tree, gated branches"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+(_\d+)?$"), "repair buffers"),
    (re.compile(r"^remap\d+$"), "logic rebuilt by the setup repair"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(\w+_tree_\d+_\d+|\w+_inverter)$"), "reset and scan_en fanout trees"),
    (re.compile(r"^(FILLER|ECO_FILLER|ANTENNA|partition_diode)_"), "fill, diodes and ties"),
]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_FRAME = re.compile(r"^(foreach |\s+foreach |\s+set name |\s+if \{\[info exists |\s*\}$)")
PROBE_LINE = re.compile(r"^POWER_PROBE (\S+)((?: \w+=\d+)+)$")


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_instances(path):
    rows = []
    with open(need(path), encoding="utf-8") as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise InputError(f"{path}:1: unexpected header '{header}'")
        for line_number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError(f"{where}: cannot be parsed: '{line.rstrip()}'")
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if not math.isclose(total, internal + switching + leakage, rel_tol=1e-6, abs_tol=1e-15):
                raise InputError(f"{where}: total is not the sum of its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise InputError(f"{path} has no instance")
    return rows


def read_power_log(path):
    text = open(need(path), encoding="utf-8").read()
    pins = re.search(r"^PINS (\d+)$", text, re.M)
    if not pins or not re.search(r"^SCRIPT FINISHED$", text, re.M) or re.search(r"^Error", text, re.M):
        raise InputError(f"{path}: the power script did not finish")
    return int(pins.group(1))


def read_report(path):
    try:
        report = json.load(open(need(path), encoding="utf-8"))
        check = report["checks"]["power"]
        figures = report["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power section ({error})") from None
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "period_ns"]
    missing = [key for key in keys if key not in figures]
    if missing:
        raise InputError(f"{path}: figures missing: {', '.join(missing)}")
    total = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    found = re.match(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not found:
        raise InputError(f"{path}: the power check states no run, mode and corner")
    blocks = {}
    for note in check.get("notes", []):
        block = re.match(r"^each (\S+) counts with the ([\d.]+) mW of its own run$", note)
        if block:
            blocks[block.group(1)] = float(block.group(2))
    return {"name": report.get("name"), "top": report.get("top"), "verdict": report.get("verdict"),
            "figures": figures, "run": found.group(2), "mode": found.group(3), "corner": found.group(4),
            "notes": check.get("notes", []), "blocks": blocks}


def read_activity(path):
    activity = {}
    with open(need(path), encoding="utf-8") as source:
        for line_number, line in enumerate(source, start=1):
            line = line.rstrip("\n")
            found = ACTIVITY_LINE.match(line)
            if found:
                where = f"{path}:{line_number}"
                activity[found.group(1).replace("\\", "")] = (number(found.group(2), where),
                                                              number(found.group(3), where))
            elif not ACTIVITY_FRAME.match(line):
                raise InputError(f"{path}:{line_number}: cannot be parsed: '{line[:80]}'")
    if "clk" not in activity:
        raise InputError(f"{path}: no activity on the clk port")
    return activity


def liberty_groups(text, kind):
    for found in re.finditer(kind + r"\s*\(\s*([^)]*)\)\s*\{", text):
        depth, index = 1, found.end()
        while depth:
            if index >= len(text):
                raise InputError(f"unbalanced braces after {kind}({found.group(1)})")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield found.group(1).strip().strip('"'), text[found.end():index - 1]


# Energy in pJ of each rising clock edge, by the state of the enables
def read_clock_energy(folder, cell):
    for path in sorted(folder.glob("macro*.lib")):
        text = open(path, encoding="utf-8").read()
        for name, body in liberty_groups(text, "cell"):
            if name != cell:
                continue
            ports = {}
            for pin, pin_body in liberty_groups(body, r"\bpin"):
                if not re.fullmatch(r"[A-Z]_CLK", pin):
                    continue
                arcs = []
                for _, arc in liberty_groups(pin_body, "internal_power"):
                    when = re.search(r'when\s*:\s*"([^"]*)"', arc)
                    rise = re.search(r'rise_power\s*\("scalar"\)\s*\{\s*values\s*\(\s*"?([\d.eE+-]+)', arc)
                    fall = re.search(r'fall_power\s*\("scalar"\)\s*\{\s*values\s*\(\s*"?([\d.eE+-]+)', arc)
                    if not (when and rise and fall):
                        raise InputError(f"{path}: {cell} {pin} has an internal_power group that cannot be parsed")
                    arcs.append((when.group(1), float(rise.group(1)) + float(fall.group(1))))
                ports[pin[0]] = arcs
            if not ports:
                raise InputError(f"{path}: {cell} has no clock pin power")
            return ports
    raise InputError(f"no macro*.lib in {folder} has the cell {cell}")


def energy(arcs, port, state):
    for when, value in arcs:
        terms = [term.strip() for term in when.split("&")]
        if all(state[term.lstrip("!")[2:]] != term.startswith("!") for term in terms):
            return value
    raise InputError(f"no clock power arc of port {port} matches {state}")


def read_probe(path):
    probes = {}
    if not path.is_file():
        raise InputError(f"{path} is missing (make power-probe writes it)")
    text = open(path, encoding="utf-8").read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise InputError(f"{path}: the workload run did not pass")
    for line_number, line in enumerate(text.splitlines(), start=1):
        if not line.startswith("POWER_PROBE"):
            continue
        found = PROBE_LINE.match(line)
        if not found:
            raise InputError(f"{path}:{line_number}: cannot be parsed: '{line}'")
        probes[found.group(1)] = {key: int(value) for key, value in
                                  (pair.split("=") for pair in found.group(2).split())}
    if not probes:
        raise InputError(f"{path} has no probe line")
    return probes


def probe(probes, path):
    if path not in probes:
        raise InputError(f"the probe log has no line for {path}")
    return probes[path]


# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
def classify(name, cell, level):
    if SRAM.match(cell):
        return f"SRAM {name}"
    if not KIT_CELL.match(cell):
        return f"partition {name}"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo") and not name.startswith("spare_"):
        return "fill, diodes and ties"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    for pattern, label in FLOW_NAMES:
        if pattern.match(name):
            return label
    if "." in name:
        first = name.split(".")[0]
        return UNITS[level].get(first, first)
    if "$_" in name:
        return f"{level} port registers"
    if re.fullmatch(r"_\d+_", name):
        return "unclassed, synthesis names"
    return "unclassed, other"


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def mw(watts):
    return f"{abs(watts) * 1e3:.3f}" if abs(watts) < 5e-7 else f"{watts * 1e3:.3f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "--"


# ---------------------------------------------------------------------------
# One level
# ---------------------------------------------------------------------------
def load_level(folder):
    report = read_report(folder.parent / "report.json")
    level = report["top"]
    if level not in UNITS:
        raise InputError(f"{folder}: unknown level {report['top']}")
    pins = read_power_log(folder / "power.log")
    instances = read_instances(folder / "instances.tsv")
    activity = read_activity(folder.parent / "activity" / "activity.tcl")
    return {"folder": folder, "report": report, "level": level, "pins": pins, "instances": instances,
            "activity": activity}


def analyse(data, label, out):
    report, level, instances, activity = data["report"], data["level"], data["instances"], data["activity"]
    figures = report["figures"]
    edges = activity["clk"][0] / 2.0

    # Instances by class
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    groups = defaultdict(float)
    partitions = []
    for name, cell, internal, switching, leakage, total in instances:
        kind = classify(name, cell, level)
        if kind.startswith("partition "):
            partitions.append(name)
        row = rows[kind]
        row[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            row[index] += value
        if SRAM.match(cell) or not KIT_CELL.match(cell):
            groups["macro"] += total
        elif kind.startswith("clock tree") or CLOCK_GATE.match(cell):
            groups["clock"] += total
        elif FLOP.match(cell):
            groups["sequential"] += total
        else:
            groups["combinational"] += total

    # Hardened partitions count with their own run's power, which the report
    # rounds in its note and holds in full in the macro figure
    if partitions:
        cells = {cell for name, cell, *_ in instances if name in partitions}
        if len(cells) != 1 or next(iter(cells)) not in report["blocks"]:
            raise InputError(f"{data['folder']}: the report gives no power for {', '.join(sorted(cells))}")
        watts = (figures["macro_power_mw"] * 1e-3 - groups["macro"]) / len(partitions)
        if abs(watts * 1e3 - report["blocks"][next(iter(cells))]) > 0.01:
            raise InputError(f"{data['folder']}: macro power leaves {watts * 1e3:.3f} mW for each partition, "
                             f"the note says {report['blocks'][next(iter(cells))]} mW")
        for name in partitions:
            rows[f"partition {name}"][4] += watts
        groups["macro"] += watts * len(partitions)

    # Agreement with the command's split
    summed = sum(row[4] for row in rows.values())
    stated = figures["power_mw"] * 1e-3
    if not math.isclose(summed, stated, rel_tol=0.005):
        raise InputError(f"{data['folder']}: instances add up to {summed * 1e3:.3f} mW, the report states "
                         f"{stated * 1e3:.3f} mW (truncated or foreign instances.tsv?)")

    out.append(f"Split of {level} as the command reports it (run {label}), beside the same groups summed "
               f"from instances.tsv by the classes of the next table (clock: clock tree and clock gates; "
               f"sequential: flip-flops; macro: SRAMs and partitions).\n")
    split_rows = [
        ["internal", f"{figures['internal_power_mw']:.3f}", mw(sum(i[2] for i in instances)), ""],
        ["switching", f"{figures['switching_power_mw']:.3f}", mw(sum(i[3] for i in instances)), ""],
        ["leakage", f"{figures['leakage_power_mw']:.3f}", mw(sum(i[4] for i in instances)), ""],
    ]
    for group in ("clock", "sequential", "combinational", "macro"):
        split_rows.append([group, f"{figures[group + '_power_mw']:.3f}", mw(groups[group]),
                           pct(figures[group + "_power_mw"] * 1e-3, stated)])
    split_rows.append(["total", f"{figures['power_mw']:.3f}", mw(summed), "100.0"])
    out.append(table(["Part", f"{label} mW", "Summed mW", "% of total"], split_rows))

    # Power by unit
    order = sorted(rows, key=lambda key: -rows[key][4])
    unit_rows = []
    for key in order:
        count, internal, switching, leakage, total = rows[key]
        estimate = " (e)" if key.startswith("SRAM") or key.startswith("partition") else ""
        unit_rows.append([key + estimate, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(total),
                          pct(total, summed)])
    out.append(f"Power of {level} by class (run {label}), largest first. (e) marks a figure that rests on "
               f"the SRAMs' typical-only Liberty.\n")
    out.append(table(["Class", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "%"],
                     unit_rows))

    # Registers: clock edges and changes of Q per clock cycle
    flops = []
    for name, cell, internal, switching, leakage, total in instances:
        if not FLOP.match(cell) or name.startswith("spare_"):
            continue
        try:
            clock = activity[f"{name}.CLK"][0] / 2.0
            changes = activity[f"{name}.Q"][0]
        except KeyError:
            raise InputError(f"{data['folder']}: no activity for the clock or Q pin of {name}") from None
        flops.append((name, cell, classify(name, cell, level), clock / edges, changes / edges, total))
    free = [flop for flop in flops if flop[3] > 0.99]
    gated = [flop for flop in flops if flop[3] <= 0.99]
    unit_flops = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, cell, unit, clocked, changed, total in flops:
        entry = unit_flops[unit]
        entry[0] += 1
        entry[1] += clocked <= 0.99
        entry[2] += clocked
        entry[3] += changed
        entry[4] += total
    register_rows = []
    for unit in sorted(unit_flops, key=lambda key: -unit_flops[key][4]):
        count, behind, clocked, changed, total = unit_flops[unit]
        register_rows.append([unit, f"{count:,}", f"{behind:,}", f"{clocked:.1f}", f"{changed:.1f}",
                              pct(changed, clocked), mw(total)])
    all_clocked = sum(flop[3] for flop in flops)
    all_changed = sum(flop[4] for flop in flops)
    register_rows.append(["all", f"{len(flops):,}", f"{len(gated):,}", f"{all_clocked:.1f}",
                          f"{all_changed:.1f}", pct(all_changed, all_clocked), mw(sum(f[5] for f in flops))])
    out.append(f"Register bits of {level} in the workload (run {label}, activity.tcl): clock edges at the "
               f"CLK pins and changes of Q, per cycle of clk, summed over the flip-flops of each unit.\n")
    out.append(table(["Unit", "Flip-flops", "Gated", "Clocked per cycle", "Changed per cycle",
                      "Changed %", "Power mW"], register_rows))

    # Register groups on the free-running clock
    bundles = defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, unit, clocked, changed, total in free:
        key = re.sub(r"\[\d+\]", "", name.split("$")[0])
        bundles[key][0] += 1
        bundles[key][1] += changed
        bundles[key][2] += total
    bundle_rows = []
    for key in sorted(bundles, key=lambda key: -bundles[key][2])[:14]:
        bits, changed, total = bundles[key]
        bundle_rows.append([key, str(bits), f"{changed:.3f}", mw(total)])
    out.append(f"Largest registers of {level} on the free-running clock (run {label}): bits, changes of Q "
               f"per cycle over all bits, and power.\n")
    out.append(table(["Register", "Bits", "Changed per cycle", "Power mW"], bundle_rows))

    # Clock tree of the free-running clock and its sinks
    if "clock tree, clk" not in rows:
        raise InputError(f"{data['folder']}: no clock tree cell (clkbuf_*_clk) in instances.tsv")
    tree = rows["clock tree, clk"][4]
    sinks = len(free) + sum(1 for name, cell, *_ in instances if CLOCK_GATE.match(cell)) \
        + sum(2 if "2P" in cell else 1 for name, cell, *_ in instances if SRAM.match(cell))
    gated_power = [flop[5] for flop in gated if flop[1].endswith("_1")]
    free_power = [flop[5] for flop in free if flop[1].endswith("_1")]
    gate_power = [total for name, cell, *_, total in instances if CLOCK_GATE.match(cell)]
    return {
        "level": level, "rows": rows, "flops": flops, "free": free, "gated": gated, "edges": edges,
        "tree_w": tree, "sinks": sinks, "summed": summed,
        "gated_flop_w": statistics.median(gated_power) if gated_power else 0.0,
        "free_flop_w": statistics.median(free_power) if free_power else 0.0,
        "gate_w": statistics.median(gate_power) if gate_power else 0.0,
    }


# ---------------------------------------------------------------------------
# SRAM ports
# ---------------------------------------------------------------------------
def sram_ports(chan, top, probes, out, labels):
    chan_label, top_label, probe_label = labels
    rows = []
    estimates = {}
    for data, label, prefix in ((chan, chan_label, "mcs_tb.dut.u_chan0"), (top, top_label, "mcs_tb.dut")):
        activity, figures = data["activity"], data["report"]["figures"]
        for name, cell, *_, total in data["instances"]:
            if not SRAM.match(cell):
                continue
            ports = read_clock_energy(data["folder"], cell)
            duty = {}
            for port in ports:
                for pin in ("MEN", "WEN", "REN", "CLK"):
                    key = f"{name}.{port}_{pin}"
                    if key not in activity:
                        raise InputError(f"{data['folder']}: no activity for {key}")
                    duty[port + pin] = activity[key]
            edges = activity[f"{name}.{next(iter(ports))}_CLK"][0] / 2.0

            # Counted accesses of the same run on the RTL
            if "2P" in cell:
                queue = probe(probes, f"{prefix}.u_queue.u_power_probe")
                reader = probe(probes, f"{prefix}.u_queue_read.u_power_probe")
                cycles = queue["cycles"]
                b_idle = cycles - queue["b_read"] - queue["b_write"] - queue["b_both"]
                counted = {"A": [("write", queue["a_write"], {"MEN": 1, "WEN": 1, "REN": 0}),
                                 ("idle", cycles - queue["a_write"], {"MEN": 0, "WEN": 0, "REN": 0})],
                           "B": [("read", queue["b_read"], {"MEN": 1, "WEN": 0, "REN": 1}),
                                 ("write", queue["b_write"], {"MEN": 1, "WEN": 1, "REN": 0}),
                                 ("read and write", queue["b_both"], {"MEN": 1, "WEN": 1, "REN": 1}),
                                 ("idle", b_idle, {"MEN": 0, "WEN": 0, "REN": 0})]}
                used = {"A": (queue["a_write"], "written entries"),
                        "B": (reader["used"], "reads whose entry was taken")}
            else:
                index = name.split("u_table_")[1].split(".")[0]
                memory = probe(probes, f"{prefix}.u_sequencer.u_table_{index}.u_power_probe")
                sequencer = probe(probes, f"{prefix}.u_sequencer.u_power_probe")
                cycles = memory["cycles"]
                # The wrapper drives REN as the inverse of WEN, so an idle cycle has REN high
                counted = {"A": [("read", memory["read"], {"MEN": 1, "WEN": 0, "REN": 1}),
                                 ("write", memory["write"], {"MEN": 1, "WEN": 1, "REN": 0}),
                                 ("idle", cycles - memory["read"] - memory["write"],
                                  {"MEN": 0, "WEN": 0, "REN": 1})]}
                used = {"A": (None, "not enabled in the workload")}
                if memory["read"] + memory["write"] > 0:
                    used["A"] = (memory["read"] + memory["write"],
                                 f"all: {sequencer['fetch']} window fetches, {sequencer['register_read']} "
                                 f"register reads, {sequencer['register_write']} writes (both tables)")
            # The probe counts the cycles of the run that gave the activity
            if cycles != round(edges * figures["workload_ns"] * 1e-9):
                raise InputError(f"the probe counts {cycles} cycles, the activity of {label} "
                                 f"{edges * figures['workload_ns'] * 1e-9:.0f}")

            for port, arcs in ports.items():
                enabled = duty[port + "MEN"][1]
                accesses = sum(count for kind, count, _ in counted[port] if kind != "idle")
                taken, meaning = used[port]
                rows.append([f"{name} {port}", f"{100 * enabled:.2f}", f"{accesses:,}",
                             f"{100 * accesses / cycles:.2f}", "--" if taken is None else f"{taken:,}", meaning])

                # The command multiplies the duties of the enables, as if they were independent
                independent = 0.0
                for when, value in arcs:
                    probability = 1.0
                    for term in (term.strip() for term in when.split("&")):
                        high = duty[port + term.lstrip("!")[2:]][1]
                        probability *= (1.0 - high) if term.startswith("!") else high
                    independent += value * probability
                independent *= duty[port + "CLK"][0] / 2.0 * 1e-12
                joint = sum(count * energy(arcs, port, state) for _, count, state in counted[port]) \
                    * 1e-12 * edges / cycles
                estimate = estimates.setdefault(name, {"total": total, "independent": 0.0, "joint": 0.0,
                                                       "label": label, "arcs": ports})
                estimate["independent"] += independent
                estimate["joint"] += joint

    out.append(f"Ports of the SRAMs in the workload. Enabled is the duty of the MEN pin in the activity of runs "
               f"{chan_label} and {top_label}. Accesses and taken are counted on the RTL in run {probe_label}, for "
               f"u_chan0 and the top's tables.\n")
    out.append(table(["SRAM and port", f"Enabled % ({chan_label}, {top_label})", f"Accesses ({probe_label})",
                      "Accesses %", f"Taken ({probe_label})", "What is taken"], rows))

    estimate_rows = []
    for name, estimate in estimates.items():
        corrected = estimate["total"] - estimate["independent"] + estimate["joint"]
        estimate["corrected"] = corrected
        estimate_rows.append([name, estimate["label"], mw(estimate["total"]), mw(estimate["independent"]),
                              mw(estimate["joint"]), mw(corrected)])
    out.append(f"Clock-pin energy of each SRAM (e), from the Liberty's energy per edge for each state of MEN, "
               f"WEN and REN. The command weights each state by the product of the pins' duties; run {probe_label} "
               f"counts the states cycle by cycle. The last column replaces the first by the second in the "
               f"command's figure.\n")
    out.append(table(["SRAM", "Run", "Command mW", "Clock pins, duties multiplied mW",
                      f"Clock pins, counted ({probe_label}) mW", f"Corrected ({probe_label}) mW"], estimate_rows))
    return estimates


def channels(probes, out, probe_label):
    rows = []
    for index in range(4):
        queue = probe(probes, f"mcs_tb.dut.u_chan{index}.u_queue.u_power_probe")
        reader = probe(probes, f"mcs_tb.dut.u_chan{index}.u_queue_read.u_power_probe")
        rows.append([f"u_chan{index}", f"{queue['cycles']:,}", f"{queue['a_write']:,}", f"{reader['read']:,}",
                     f"{reader['used']:,}", f"{reader['waited']:,}",
                     f"{reader['read'] - reader['used'] - reader['waited']:,}"])
    out.append(f"Queue memory of each partition in the workload (run {probe_label}): writes of port A, reads "
               f"of port B, reads whose entry was taken, reads whose entry waited for room, and reads that "
               f"started an eviction or were cut by one. Entries that were not taken are read again.\n")
    out.append(table(["Partition", "Cycles", "Writes", "Reads", "Taken", "Waited", "Other"], rows))


# ---------------------------------------------------------------------------
# Reducible items
# ---------------------------------------------------------------------------
# Registers on the free-running clock that a clock gate could stop, by the
# change that would gate them. A register goes to the first set whose
# pattern matches its name.
GATING = [
    ("configuration copies", "RTL", re.compile(
        r"^u_bank_timer\.(distance_p[01]|precharge_to_act_q)\[|^u_slot_fit\.(limit_\w+|charge_\w+)_q\[")),
    ("bank timer counters", "RTL", re.compile(r"^u_bank_timer\..*\.(count\[\d+\]|ready_p[01])\$")),
    ("enable flip-flops", "synthesis", re.compile(r"\$_DFFE_")),
]


def register_key(name):
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


# A gated register is taken as clocked only in the cycles in which it loads,
# at most the sum of its bits' changes. The free-running tree is taken to
# fall in proportion to the sinks it loses, so both are upper estimates.
def gating(result, minimum_bits=4):
    per_sink = result["tree_w"] / result["sinks"]
    idle, gate = result["gated_flop_w"], result["gate_w"]
    # Bits of one name with and without an enable are registers apart
    registers = defaultdict(list)
    for flop in result["free"]:
        registers[(register_key(flop[0]), "$_DFFE_" in flop[0])].append(flop)
    sets = {name: [0, 0, 0.0, 0.0, 0.0] for name, _, _ in GATING}
    for key, flops in registers.items():
        if len(flops) < minimum_bits:
            continue
        name = next((name for name, _, pattern in GATING if pattern.search(flops[0][0])), None)
        if name is None:
            continue
        now = sum(flop[5] for flop in flops)
        load = min(1.0, sum(flop[4] for flop in flops))
        after = load * now + (1.0 - load) * len(flops) * idle + gate
        tree = (len(flops) - 1) * per_sink * (1.0 - load)
        if now - after + tree <= 0.0:
            continue
        entry = sets[name]
        entry[0] += 1
        entry[1] += len(flops)
        entry[2] += now
        entry[3] += after
        entry[4] += tree
    return sets, per_sink


def reducible(chan, top, estimates, probes, out, labels):
    rows = []
    saved = defaultdict(float)
    for result, label in ((chan, labels[0]), (top, labels[1])):
        sets, per_sink = gating(result)
        result["per_sink"] = per_sink
        for name, change, _ in GATING:
            registers, bits, now, after, tree = sets[name]
            if not registers:
                continue
            saved[(result["level"], name)] = now - after + tree
            rows.append([name, change, f"{result['level']} ({label})", str(registers), f"{bits:,}", mw(now),
                         mw(after), mw(tree), mw(now - after + tree)])
    out.append(f"Registers on the free-running clock that a clock gate of their own could stop (runs "
               f"{labels[0]} and {labels[1]}). A register of four bits or more is counted when gating saves; "
               f"it is taken as clocked in the cycles in which it loads, at most the sum of its bits' changes "
               f"per cycle. After gating, an idle bit costs the median gated flip-flop "
               f"({chan['gated_flop_w'] * 1e6:.2f} uW in {chan['level']}), each register one clock gate "
               f"({chan['gate_w'] * 1e6:.2f} uW), and the free-running tree loses "
               f"{chan['per_sink'] * 1e6:.2f} uW for each sink taken off it ({chan['tree_w'] * 1e3:.3f} mW "
               f"over {chan['sinks']:,} sinks; {top['per_sink'] * 1e6:.2f} uW in {top['level']}).\n")
    out.append(table(["Set", "Change", "Level", "Registers", "Bits", "Now mW", "After mW", "Tree mW",
                      "Saved mW"], rows))

    # Capture flip-flops at the queue memory, gated on the returned read
    reader = probe(probes, "mcs_tb.dut.u_chan0.u_queue_read.u_power_probe")
    queue = probe(probes, "mcs_tb.dut.u_chan0.u_queue.u_power_probe")
    capture = [flop for flop in chan["flops"] if register_key(flop[0]) == "u_queue_read.capture_q"]
    capture_w = sum(flop[5] for flop in capture)
    returned = reader["returned"] / queue["cycles"]
    saved[(chan["level"], "capture flip-flops")] = (
        (capture_w - len(capture) * chan["gated_flop_w"]) * (1.0 - returned) - chan["gate_w"]
        + (len(capture) - 1) * chan["per_sink"] * (1.0 - returned))

    # Queue reads whose entry waits for room and is read again later
    halves = [estimate for name, estimate in estimates.items() if "u_queue" in name]
    read_pj = sum(energy(estimate["arcs"]["B"], "B", {"MEN": 1, "WEN": 0, "REN": 1}) for estimate in halves)
    saved[(chan["level"], "queue reads that wait (e)")] = \
        reader["waited"] * read_pj * 1e-12 * chan["edges"] / queue["cycles"]

    # Every partition counts with the partition's run at the top
    places = sum(1 for key in top["rows"] if key.startswith("partition "))
    items = defaultdict(lambda: [0.0, 0.0])
    for (level, name), watts in saved.items():
        items[name][0 if level == chan["level"] else 1] += watts
    changes = {name: change for name, change, _ in GATING}
    changes.update({"capture flip-flops": "RTL", "queue reads that wait (e)": "RTL"})
    summary = []
    for name in sorted(items, key=lambda name: -(places * items[name][0] + items[name][1])):
        partition, own = items[name]
        whole = places * partition + own
        summary.append([name, changes[name], mw(partition), mw(own), mw(whole), pct(whole, top["summed"])])
    out.append(f"Reducible items, largest first: the saving in one {chan['level']} (run {labels[0]}), in "
               f"{top['level']}'s own logic (run {labels[1]}), and in {top['level']} with its {places} "
               f"partitions, against its {top['summed'] * 1e3:.3f} mW. The capture flip-flops hold a returned "
               f"read in {100 * returned:.1f} % of the cycles and {reader['waited']:,} of {reader['read']:,} "
               f"reads wait (run {labels[2]}).\n")
    out.append(table(["Item", "Change", f"{chan['level']} mW", f"{top['level']} own mW",
                      f"{top['level']} mW", "% of top"], summary))


def main(arguments):
    if len(arguments) not in (4, 7):
        print(__doc__.strip())
        return 2
    chan_folder, top_folder, probe_log, output = (Path(argument) for argument in arguments[:4])
    try:
        chan = load_level(chan_folder)
        top = load_level(top_folder)
        if chan["level"] != "mcs_chan" or top["level"] != "mcs_top":
            raise InputError(f"expected the partition then the top, got {chan['level']} and {top['level']}")
        probes = read_probe(probe_log)
        labels = tuple(arguments[4:]) or (chan["report"]["name"], top["report"]["name"], "probe")
        out = [".. Generated by scripts/power_analysis.py (make power-analysis) from",
               f".. {chan_folder}, {top_folder} and {probe_log}.", ""]
        for data, label in ((chan, labels[0]), (top, labels[1])):
            report = data["report"]
            out.append(f"Run {label} ({report['name']}): {report['run']}, mode {report['mode']}, corner "
                       f"{report['corner']}, {report['figures']['workload_ns']:.0f} ns of workload, "
                       f"{data['pins']:,} pins annotated, verdict {report['verdict']}.\n")
        chan_result = analyse(chan, labels[0], out)
        top_result = analyse(top, labels[1], out)
        estimates = sram_ports(chan, top, probes, out, labels)
        channels(probes, out, labels[2])
        reducible(chan_result, top_result, estimates, probes, out, labels)
    except InputError as error:
        print(f"power analysis: FAIL  {error}")
        return 1
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(out))
    for data, result in ((chan, chan_result), (top, top_result)):
        unclassed = sum(row[4] for key, row in result["rows"].items() if key.startswith("unclassed"))
        print(f"power analysis: {data['level']} {data['report']['figures']['power_mw']:.3f} mW, "
              f"unclassed {unclassed * 1e3:.3f} mW ({pct(unclassed, result['summed'])} %)")
    print(f"power analysis: tables in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
