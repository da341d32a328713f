#!/usr/bin/env python3
"""Runs the state bench: the top-level bench's wrap program with the time base and the event counts moved near their wrap,
and every SRAM macro's clock edges checked against its enables."""
import argparse
import json
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from gate_sim import SRAM_MODEL, CheckFailed, fail, need_tools, run_logged, verilate, write_cell_models  # noqa: E402

BENCH = "tb/tre_state_tb.sv"
TOP = "tre_state_tb"
RUN = ["+test=wrap", "+period_ns=0.853"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to simulate (default rtl)")
    parser.add_argument("--out", default="build/verif/state")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    out = os.path.join(ROOT, arguments.out)
    rtl = arguments.rtl.rstrip("/")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)

    try:
        need_tools("verilator")
        os.makedirs(out, exist_ok=True)
        cells = os.path.join(out, "cells.v")
        write_cell_models(cells, "tb/state_bench.py")
        sources = [re.sub(r"^rtl/", rtl + "/", path) for path in design["files"]]
        binary, built = verilate([*sources, SRAM_MODEL, cells, *design["bench"]["files"], BENCH], TOP,
                                 os.path.join(out, "build"), arguments.threads)
        log = os.path.join(out, "wrap.log")
        started = time.time()
        status = run_logged([binary, *RUN], log, 120)
        seconds = time.time() - started
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if line.strip()]
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
        if status != 0 or failures or not verdicts or verdicts[-1] != "BENCH PASS":
            shown = failures[:5] or lines[-5:]
            fail(f"wrap run failed, see {log}\n  " + "\n  ".join(shown))
        for line in lines:
            if line.startswith("state:"):
                print(line)
        print(f"state: RTL in {rtl}: passed (build {built:.0f} s, run {seconds:.1f} s)")
        print("STATE PASS")
    except CheckFailed as error:
        print(f"state: {error}")
        print("STATE FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
