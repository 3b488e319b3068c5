# ===========================================================================
# check_antenna.py
# Antenna violations of a KLayout report by rule
# ===========================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# A ratio up to this factor over the rule's limit is listed as a note and
# may stand. For the metal rule that is 220 against 200.
MARGIN = 1.1

METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUMS   = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RULES      = (["Ant.a", "Ant.c"] + [f"Ant.{kind}_{metal}" for kind in "be" for metal in METAL_SUMS]
              + [f"Ant.{kind}_{via}" for kind in "df" for via in VIA_SUMS] + ["Ant.g", "Ant.h", "Ant.i"])


def fail(message):
    print(f"antenna: FAIL  {message}")
    sys.exit(1)


def ratio_tag(rule):
    kind, _, layer = rule.partition("_")
    if kind in ("Ant.b", "Ant.e"):
        return METAL_SUMS[layer]
    if kind in ("Ant.d", "Ant.f"):
        return VIA_SUMS[layer]
    return None


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--deck", help="deck that the report must name")
parser.add_argument("--worst", type=int, default=10)
arguments = parser.parse_args()

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {arguments.report}: {error}")
if root.tag != "report-database":
    fail(f"{arguments.report} is no report database")

generator = root.findtext("generator") or ""
if arguments.deck and arguments.deck not in generator:
    fail(f"{arguments.report} was written by '{generator}', not by {arguments.deck}")
top_cell = root.findtext("top-cell")

limits = {}
for category in root.iterfind("categories/category"):
    name = category.findtext("name")
    description = category.findtext("description") or ""
    match = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
    limits[name] = float(match.group(1)) if match and name not in ("Ant.g",) else None
missing = [rule for rule in RULES if rule not in limits]
if missing:
    fail(f"{arguments.report} lacks the rules {', '.join(missing)}")
for rule in RULES:
    if ratio_tag(rule) and limits[rule] is None:
        fail(f"{arguments.report} gives no limit for {rule}")

# ---------------------------------------------------------------------------
# Items
# ---------------------------------------------------------------------------
items = root.find("items")
if items is None:
    fail(f"{arguments.report} has no item list")

counts = {rule: {"fail": 0, "note": 0, "worst": 0.0} for rule in RULES}
gates = {}
for item in items.iterfind("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in counts:
        fail(f"item of unknown rule '{rule}' in {arguments.report}")
    cell = item.findtext("cell") or ""
    multiplicity = int(item.findtext("multiplicity") or 1)

    shape = None
    values = {}
    for value in item.iterfind("values/value"):
        text = value.text or ""
        tagged = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)$", text)
        if tagged:
            values[tagged.group(1)] = float(tagged.group(2))
        elif re.match(r"(polygon|box|edge-pair|edge|path): ", text):
            shape = text
        else:
            fail(f"unparsed value '{text}' of {rule} in {arguments.report}")
    if shape is None:
        fail(f"item of {rule} without a shape in {arguments.report}")

    # Rules without a ratio in the report fail whole
    ratio = None
    verdict = "fail"
    tag = ratio_tag(rule)
    if tag:
        if tag not in values:
            fail(f"item of {rule} without its ratio {tag} in {arguments.report}")
        ratio = values[tag]
        if ratio < limits[rule]:
            fail(f"item of {rule} at ratio {ratio:.1f}, below the limit of {limits[rule]:g}")
        verdict = "note" if ratio <= MARGIN * limits[rule] else "fail"
        counts[rule]["worst"] = max(counts[rule]["worst"], ratio)

    counts[rule][verdict] += multiplicity

    # A gate over the limit at one layer stays over it at every higher
    # layer, so each gate is listed once with its worst ratio and lowest rule
    figure = float("inf") if ratio is None else ratio
    known = gates.get((cell, shape))
    if known is None or figure > known[0] or (figure == known[0] and verdict == "fail" and known[2] == "note"):
        gates[(cell, shape)] = (figure, rule, verdict)

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
print(f"antenna: report {arguments.report}, top cell {top_cell}")
print(f"antenna: {'rule':<16} {'limit':>8} {'failures':>9} {'notes':>6} {'worst':>8}")
for rule in RULES:
    entry = counts[rule]
    if entry["fail"] or entry["note"]:
        limit = "--" if limits[rule] is None else f"{limits[rule]:g}"
        worst = f"{entry['worst']:.1f}" if entry["worst"] else "--"
        print(f"antenna: {rule:<16} {limit:>8} {entry['fail']:>9} {entry['note']:>6} {worst:>8}")

worst = sorted(gates.items(), key=lambda entry: entry[1][0], reverse=True)
for (cell, shape), (ratio, rule, verdict) in worst[:arguments.worst]:
    figure = "no ratio" if ratio == float("inf") else f"ratio {ratio:.1f}"
    print(f"antenna: {verdict:<4}  {rule:<16} {figure:<14} in {cell}: {shape}")

failures = sum(entry["fail"] for entry in counts.values())
notes = sum(entry["note"] for entry in counts.values())
failed_gates = sum(1 for entry in gates.values() if entry[2] == "fail")
summary = (f"{failures} violations over {MARGIN:g} times the limit on {failed_gates} gates, "
           f"{notes} notes within it on {len(gates) - failed_gates} gates")
if failures:
    fail(summary)
print(f"antenna: pass  {summary}")
