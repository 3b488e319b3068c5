#!/usr/bin/env python3
# ===========================================================================
# power_trial_summary.py
# Gated bits of the trial syntheses by register
# ===========================================================================
"""Usage: power_trial_summary.py TRIAL_DIR OUT_FILE LEVEL... [--variants NAMES]

Reads TRIAL_DIR/LEVEL/VARIANT/{registers.tsv,results.rpt,synth.log} of every
variant and writes the gated bits of every register with a load enable and
of every set of the power plan. The variant base has no gating, and its
flip-flops named $_DFFE_ are the registers with a load enable.
"""
import re
import sys
from collections import OrderedDict, defaultdict
from pathlib import Path

VARIANTS = ["keep", "policy", "registers", "free", "base"]
COUNTERS = r"u_bank_timer\.(g_bank\[\d\]\.u_(act|pre|col)|u_(rrd|read|write|any))\.(count|ready_p[01])"
SETS = OrderedDict([
    ("configuration copies", {"mcs_chan": r"u_bank_timer\.(distance_p[01]|precharge_to_act_q)|"
                                          r"u_slot_fit\.(limit_\w+_q|charge_\w+_q)"}),
    ("bank timer counters", {"mcs_chan": COUNTERS + r"|u_bank_timer\.faw_count"}),
    ("capture flip-flops", {"mcs_chan": r"u_queue_read\.capture_q"}),
])
INFERRED = re.compile(r"behind the clock gate (clockgate\S*)")
RTL_GATE = re.compile(r"behind the clock gate (\S+)")


def fail(message):
    print(f"power trial: FAIL {message}")
    sys.exit(1)


def register(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def read_record(path):
    if not path.exists():
        fail(f"{path} is missing")
    bits = OrderedDict()
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: line cannot be parsed: {line}")
        source, fate, instance, _, _, detail = fields
        bits[source] = (fate, instance, detail)
    if not bits:
        fail(f"{path} holds no register bit")
    return bits


def read_results(folder):
    results = {}
    text = (folder / "results.rpt").read_text()
    for key in ("cells", "registers", "area", "worst slack"):
        match = re.search(rf"^{key} (\S+)", text, re.M)
        if not match:
            fail(f"{folder}/results.rpt has no line {key}")
        results[key] = match.group(1)
    log = (folder / "synth.log").read_text()
    gating = re.findall(r"\[SEQ-011\] module \S+: (\d+) clock gates for (\d+) bits, of which (\d+) keep a "
                        r"multiplexer; no gate for (\d+) bits in small sets and (\d+) with a late or untimed enable",
                        log)
    results["gating"] = gating
    return results


def main():
    args = sys.argv[1:]
    variants = VARIANTS
    if "--variants" in args:
        index = args.index("--variants")
        variants = args[index + 1].split()
        del args[index:index + 2]
    if len(args) < 3 or "base" not in variants:
        print(__doc__)
        return 2
    trial, out_file, levels = Path(args[0]), Path(args[1]), args[2:]
    lines = []

    for level in levels:
        records = {variant: read_record(trial / level / variant / "registers.tsv") for variant in variants}
        results = {variant: read_results(trial / level / variant) for variant in variants}
        base = records["base"]

        # Runs
        lines += [f"== {level}: runs", "variant\tcells\tregisters\tarea\tworst_slack\tinferred_gates\t"
                  "inferred_bits\tgates_by_message\tbits_by_message\tkeep_mux\tsmall_sets\tlate"]
        for variant in variants:
            gated = [bit for bit, (_, _, detail) in records[variant].items() if INFERRED.search(detail)]
            gates = {INFERRED.search(records[variant][bit][2]).group(1) for bit in gated}
            message = results[variant]["gating"]
            totals = [str(sum(int(entry[index]) for entry in message)) if message else "-" for index in range(5)]
            lines.append("\t".join([variant] + [results[variant][key] for key in
                                               ("cells", "registers", "area", "worst slack")]
                                   + [str(len(gates)), str(len(gated))] + totals))
            if variant != "base" and message and int(totals[1]) != len(gated):
                fail(f"{level} {variant}: SEQ-011 counts {totals[1]} gated bits, the register record {len(gated)}")

        # Registers with a load enable
        enabled = OrderedDict()
        for bit, (fate, instance, detail) in base.items():
            if fate == "kept" and "$_DFFE_" in instance:
                enabled.setdefault(register(bit), []).append(bit)
        if not enabled:
            fail(f"{level}: the base netlist has no flip-flop named $_DFFE_")
        lines += ["", f"== {level}: registers with a load enable (base)",
                  "register\tbits\trtl_gate\t" + "\t".join(f"gated_{variant}" for variant in variants
                                                                 if variant != "base")]
        for name in sorted(enabled):
            bits = enabled[name]
            rtl_gate = {RTL_GATE.search(base[bit][2]).group(1) for bit in bits if RTL_GATE.search(base[bit][2])}
            counts = []
            for variant in variants:
                if variant == "base":
                    continue
                counts.append(str(sum(1 for bit in bits if bit in records[variant]
                                      and INFERRED.search(records[variant][bit][2]))))
            lines.append("\t".join([name, str(len(bits)), ",".join(sorted(rtl_gate)) or "-"] + counts))
        lines.append("\t".join(["all", str(sum(len(bits) for bits in enabled.values())), "-"] + ["-"] * (len(variants) - 1)))
        lines.append(f"registers\t{len(enabled)}")

        # Gated bits that the base has without an enable
        others = defaultdict(int)
        for variant in variants:
            for bit, (_, _, detail) in records[variant].items():
                if INFERRED.search(detail) and register(bit) not in enabled:
                    others[(variant, register(bit))] += 1
        if others:
            lines += ["", f"== {level}: inferred gates on registers without $_DFFE_ in base", "variant\tregister\tbits"]
            lines += [f"{variant}\t{name}\t{count}" for (variant, name), count in sorted(others.items())]

        # Sets of the plan
        lines += ["", f"== {level}: sets", "set\tregisters\tbits_kept\tbits_removed\tgated_keep"]
        for title, patterns in SETS.items():
            if level not in patterns:
                continue
            pattern = re.compile(rf"^({patterns[level]})$")
            names = defaultdict(lambda: [0, 0, 0])
            for bit, (fate, _, detail) in base.items():
                if pattern.match(register(bit)):
                    names[register(bit)][0 if fate == "kept" else 1] += 1
            for bit, (fate, _, detail) in records.get("keep", {}).items():
                if pattern.match(register(bit)) and INFERRED.search(detail):
                    names[register(bit)][2] += 1
            if not names:
                fail(f"{level}: set {title} matches no register")
            lines.append("\t".join([title, str(len(names))] + [str(sum(entry[index] for entry in names.values()))
                                                              for index in range(3)]))
            lines += [f"  {name}\t\t{entry[0]}\t{entry[1]}\t{entry[2]}" for name, entry in sorted(names.items())]
        lines.append("")

    out_file.parent.mkdir(parents=True, exist_ok=True)
    out_file.write_text("\n".join(lines) + "\n")
    print(f"power trial: {len(levels)} levels, {len(variants)} variants, written to {out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
