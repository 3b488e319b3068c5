#!/usr/bin/env python3
# ===========================================================================
# design_json.py
# Writes the design descriptions of both levels
# ===========================================================================
"""Usage: design_json.py [--check] [--eco]

Reads the file lists rtl/mcs_chan.f, rtl/mcs_top.f and tb/mcs_tb.f and the
bench runs in tb/runs.txt, and writes designs/mcs_top.json and
designs/mcs_chan.json. With --eco it also writes designs/mcs_top_eco.json
and designs/mcs_chan_eco.json from the patched copy in build/eco/src, which
make eco-sources writes. With --check it only compares, and fails on a
difference.
"""
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


ECO_SOURCES = "build/eco/src"


def read_list(name, source="", paths=True):
    lines = (ROOT / source / name).read_text().splitlines()
    prefix = source + "/" if source and paths else ""
    return [prefix + line.strip() for line in lines if line.strip() and not line.startswith("#")]


def unique(files):
    seen = []
    for name in files:
        if name not in seen:
            seen.append(name)
    return seen


def descriptions(source=""):
    """The top's and the partition's descriptions, from the sources below source."""
    prefix = source + "/" if source else ""

    # Sources
    chan_files = read_list("rtl/mcs_chan.f", source)
    top_files = unique(chan_files + read_list("rtl/mcs_top.f", source))
    rest_of_top = [name for name in top_files if name not in chan_files]
    bench_files = read_list("tb/mcs_tb.f", source)
    bench_inc = [prefix + "tb"]
    plusargs = read_list("tb/runs.txt", source, paths=False)
    model = prefix + "model/mcs_model_pkg.sv"

    # Common parts
    clock_core = {"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727}
    clock_ring = {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
    reset_core = {"port": "rst_n", "active": "low", "sync": False}
    reset_ring = {"port": "ring_rst_n", "active": "low", "sync": False}
    bench_seconds = 40
    lineage = {"kind": "own", "documents": []}

    top = {
        "top": "mcs_top",
        "files": top_files,
        "inc": [],
        "clocks": [clock_core, clock_ring],
        "reset": reset_core,
        "more_resets": [reset_ring],
        "bench": {
            "top": "mcs_tb",
            "files": bench_files,
            "inc": bench_inc,
            "data": [],
            "seconds": bench_seconds,
            "plusargs": plusargs,
        },
        "spec": "doc/specification.rst",
        "model": model,
        "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "mcs_chan"],
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/mcs_top/settings.tcl", "sdc": ["constraints/mcs_top.func.sdc"]},
        "goal": {"figure": "bench_row_hit_mbps", "claimed": None},
        "lineage": lineage,
    }

    # The partition is tested where it stands, by the top's bench
    chan = {
        "top": "mcs_chan",
        "files": chan_files,
        "inc": [],
        "clocks": [clock_core],
        "reset": reset_core,
        "bench": {
            "top": "mcs_tb",
            "files": rest_of_top + bench_files,
            "inc": bench_inc,
            "data": [],
            "seconds": bench_seconds,
            "plusargs": plusargs,
            "instance": "dut.u_chan0",
        },
        "spec": "doc/specification.rst",
        "model": model,
        "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/mcs_chan/settings.tcl", "sdc": ["constraints/mcs_chan.func.sdc"]},
        "goal": {"figure": "bench_row_hit_mbps", "claimed": None},
        "lineage": lineage,
    }
    return top, chan


# Write or compare
top, chan = descriptions()
outputs = [("designs/mcs_top.json", top), ("designs/mcs_chan.json", chan)]
if "--eco" in sys.argv:
    if not (ROOT / ECO_SOURCES / "rtl/mcs_chan.f").exists():
        print(f"{ECO_SOURCES} holds no patched sources; run make eco-sources")
        sys.exit(1)
    top_eco, chan_eco = descriptions(ECO_SOURCES)
    outputs += [("designs/mcs_top_eco.json", top_eco), ("designs/mcs_chan_eco.json", chan_eco)]

status = 0
for name, content in outputs:
    text = json.dumps(content, indent=2) + "\n"
    path = ROOT / name
    if "--check" in sys.argv:
        if not path.exists() or path.read_text() != text:
            print(f"{name} differs from the file lists; run scripts/design_json.py")
            status = 1
    else:
        path.write_text(text)
sys.exit(status)
