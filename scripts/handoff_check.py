#!/usr/bin/env python3
# ===========================================================================
# handoff_check.py
# Hand-off constraints timed against the sign-off run
# ===========================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]

# With sign-off's own parasitics only the choice of the reference register
# can differ. The hand-off SPEF carries the kit's resistance spread, which
# sign-off's extraction leaves nominal, so it is held to the record's
# tolerance, 2% of the core clock period.
SAME_PARASITICS_NS = 0.010
HANDOFF_PARASITICS_SHARE = 0.02


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", action="append", required=True, help="CORNER:FILES, once for each corner")
    parser.add_argument("--spef", required=True, help="hand-off SPEF with {corner}")
    parser.add_argument("--signoff-spef", required=True, help="sign-off's SPEF with {corner}")
    parser.add_argument("--sdc", required=True, help="hand-off SDC with {mode} and {corner}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.corner_libs = dict(entry.split(":", 1) for entry in args.libs)
    if sorted(args.corner_libs) != sorted(CORNERS):
        parser.error("--libs must name the corners " + " ".join(CORNERS))
    return args


# The timer runs in a mount namespace in which the sign-off command's
# installation is an empty folder, so nothing of it can be read.
def hidden_install():
    command = shutil.which("signoff")
    if command is None:
        return None
    return os.path.dirname(os.path.dirname(os.path.realpath(command)))


def time_one(args, install, mode, corner, parasitics, spef):
    label = f"{args.level} {mode} {corner} {parasitics}"
    log = os.path.join(args.out, f"{mode}.{corner}.{parasitics}.log")
    env = dict(os.environ,
               HANDOFF_LIBS=args.corner_libs[corner],
               HANDOFF_NETLIST=args.netlist, HANDOFF_TOP=args.level,
               HANDOFF_SPEF=spef, HANDOFF_SDC=args.sdc.format(mode=mode, corner=corner),
               HANDOFF_LABEL=label)
    timer = "sta -no_init -no_splash -exit scripts/handoff_timing.tcl"
    if install:
        command = ["unshare", "-m", "sh", "-c", f"mount -t tmpfs none {install} && exec {timer}"]
    else:
        command = ["sh", "-c", f"exec {timer}"]
    with open(log, "w") as out:
        status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    with open(log) as text:
        found = re.findall(r"^handoff-timing: .* setup (\S+) hold (\S+)$", text.read(), re.M)
    if status != 0 or len(found) != 1:
        return None, f"timer failed (exit {status}), see {log}"
    return tuple(float(value) for value in found[0]), None


def main():
    args = parse()
    os.makedirs(args.out, exist_ok=True)
    with open(args.report) as report:
        figures = json.load(report)["figures"]
    period = figures.get("period_ns")
    if period is None:
        print(f"handoff: FAIL  {args.level}: the sign-off report has no period_ns")
        return 1
    period = period["value"] if isinstance(period, dict) else period
    install = hidden_install()

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in MODES:
            for corner in CORNERS:
                for parasitics, pattern in (("signoff", args.signoff_spef), ("handoff", args.spef)):
                    spef = pattern.format(corner=corner, corner_name=CORNERS[corner])
                    jobs[(mode, corner, parasitics)] = pool.submit(time_one, args, install, mode, corner, parasitics, spef)

    failed = 0
    print(f"handoff: {args.level}, worst slack in ns, sign-off run against the hand-off constraints")
    for mode in MODES:
        for corner, name in CORNERS.items():
            reference = []
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{name}_ns"
                if key not in figures:
                    print(f"handoff: FAIL  {args.level} {mode} {corner}: the sign-off report has no {key}")
                    failed += 1
                    reference = None
                    break
                value = figures[key]
                reference.append(value["value"] if isinstance(value, dict) else value)
            if reference is None:
                continue
            for parasitics, tolerance in (("signoff", SAME_PARASITICS_NS),
                                          ("handoff", HANDOFF_PARASITICS_SHARE * period)):
                measured, error = jobs[(mode, corner, parasitics)].result()
                if error:
                    print(f"handoff: FAIL  {args.level} {mode} {corner} {parasitics} parasitics: {error}")
                    failed += 1
                    continue
                worst = max(abs(a - b) for a, b in zip(measured, reference))
                verdict = "pass" if worst <= tolerance else "FAIL"
                failed += verdict == "FAIL"
                print(f"handoff: {verdict:<5} {args.level:<9} {mode:<6} {corner:<5} {parasitics:<8} parasitics  "
                      f"setup {measured[0]:+.4f} ({reference[0]:+.4f})  hold {measured[1]:+.4f} ({reference[1]:+.4f})  "
                      f"off by {worst:.4f}, at most {tolerance:.4f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
