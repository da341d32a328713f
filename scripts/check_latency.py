#!/usr/bin/env python3
"""Both fixed latencies on every port: the bench's latency run on the RTL and on the gate-level netlists."""
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gate_sim import ROOT, SRAM_MODEL, CheckFailed, fail, need_tools, run_logged, verilate, write_cell_models  # noqa: E402

# The run asserts a first beat exactly 6 cycles after the release time and
# the next winner within max(6, beats) on all four ports, and fails when a
# port gives fewer checked frames than its program states.
RUN = ["+test=latency", "+period_ns=0.853"]


def run(name, binary, out, limit):
    log = os.path.join(out, name, "latency.log")
    started = time.time()
    status = run_logged([binary, *RUN], log, limit)
    seconds = time.time() - started
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    if status != 0 or failures or not verdicts or verdicts[-1] != "BENCH PASS":
        shown = failures[:5] or lines[-5:]
        fail(f"{name}: latency run failed, see {log}\n  " + "\n  ".join(shown))
    return seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to simulate (default rtl)")
    parser.add_argument("--slice", default="build/port_slice/views/port_slice.v", help="port_slice netlist")
    parser.add_argument("--top", default="build/cardoon_tre/6_final.v",
                        help="cardoon_tre netlist, with port_slice as a black box")
    parser.add_argument("--out", default="build/verif/latency")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-rtl", action="store_true", help="run the netlists only")
    parser.add_argument("--no-gates", action="store_true", help="run the RTL only")
    arguments = parser.parse_args()
    out = os.path.join(ROOT, arguments.out)
    rtl = arguments.rtl.rstrip("/")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]["files"]
    top = design["bench"]["top"]
    results = []

    try:
        need_tools("verilator")
        os.makedirs(out, exist_ok=True)
        cells = os.path.join(out, "cells.v")
        write_cell_models(cells, "scripts/check_latency.py")

        if not arguments.no_rtl:
            sources = [re.sub(r"^rtl/", rtl + "/", path) for path in design["files"]]
            binary, built = verilate([*sources, SRAM_MODEL, cells, *bench], top, os.path.join(out, "rtl"),
                                     arguments.threads)
            seconds = run("rtl", binary, out, 300)
            results.append(f"RTL in {rtl}: passed (build {built:.0f} s, run {seconds:.1f} s)")

        if not arguments.no_gates:
            for path in (arguments.slice, arguments.top):
                if not os.path.isfile(os.path.join(ROOT, path)):
                    fail(f"netlist {path} not found")
            sources = [rtl + "/tre_pkg.sv", arguments.slice, arguments.top, SRAM_MODEL, cells, *bench]
            binary, built = verilate(sources, top, os.path.join(out, "gates"), arguments.threads)
            seconds = run("gates", binary, out, 1800)
            results.append(f"netlists {arguments.top} and {arguments.slice}: passed "
                           f"(build {built:.0f} s, run {seconds:.1f} s)")
    except CheckFailed as error:
        results.append(str(error))
        for line in results:
            print(f"latency: {line}")
        print("LATENCY FAIL")
        return 1

    for line in results:
        print(f"latency: {line}")
    print("LATENCY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
