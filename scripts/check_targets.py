#!/usr/bin/env python3
# SLVT share of each level and IR drop over both levels
import argparse
import json
import math
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    try:
        os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])
    except OSError as error:
        print(f"FAIL  openroad cannot be started ({error}), so no database can be read")
        print("TARGETS FAIL")
        sys.exit(1)

# Cardoon-TRE specification, section Power and IR drop
SLVT_LIMIT_PCT = 32.0
IR_TOTAL_PCT = 3.0

LEVELS = {"slice": "port_slice", "top": "cardoon_tre"}
PHYSICAL = {"TAPCELL": "taps", "FILLER": "fillers", "DECAP": "decaps"}
PHYSICAL_TYPES = {"CORE_WELLTAP": "taps", "CORE_SPACER": "fillers"}
DROP = re.compile(r"(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most (\d+(?:\.\d*)?)\)(?:,|$)")

failures = []


def result(what, measured, limit, passed):
    print(f"{what:<34} {measured:<40} {limit:<14} {'PASS' if passed else 'FAIL'}")
    if not passed:
        failures.append(what)


def broken(what, reason):
    print(f"{what:<34} {reason}  FAIL")
    failures.append(what)


# SLVT share

def count_cells(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"cannot read {path}")
    counts = {"cells": 0, "SL": 0, "L": 0, "R": 0, "other": 0,
              "taps": 0, "fillers": 0, "decaps": 0, "macros": 0}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            counts["macros"] += 1
            continue
        physical = next((group for prefix, group in PHYSICAL.items() if name.startswith(prefix)), None)
        physical = physical or PHYSICAL_TYPES.get(master.getType())
        if physical:
            counts[physical] += 1
            continue
        counts["cells"] += 1
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        counts[flavour.group(1) if flavour else "other"] += 1
    return counts


def check_slvt(level, path, limit):
    what = f"SLVT share, {LEVELS[level]}"
    if not os.path.isfile(path):
        broken(what, f"no database {path}")
        return
    try:
        counts = count_cells(path)
    except ValueError as error:
        broken(what, str(error))
        return
    print(f"  {path}: {counts['cells']:,} standard cells counted "
          f"({counts['SL']:,} SLVT, {counts['L']:,} LVT, {counts['R']:,} RVT, {counts['other']:,} of no flavour); "
          f"left out {counts['taps']:,} taps, {counts['fillers']:,} fillers, {counts['decaps']:,} decaps "
          f"and {counts['macros']:,} macros or blocks")
    if counts["cells"] == 0:
        broken(what, f"no standard cells in {path}")
        return
    share = 100.0 * counts["SL"] / counts["cells"]
    result(what, f"{counts['SL']:,} of {counts['cells']:,} cells, {share:.2f}%", f"at most {limit:g}%", share <= limit)


# IR drop

def share_of(level):
    path = f"signoff/{LEVELS[level]}.limits.toml"
    try:
        with open(path, "rb") as file:
            return float(tomllib.load(file)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise ValueError(f"no IR-drop share in {path} ({error!r})")


# Drop of each rail from a level's sign-off report
def rail_drops(level, path):
    if not os.path.isfile(path):
        raise ValueError(f"no report {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        raise ValueError(f"cannot read {path} ({error})")
    if not isinstance(report, dict):
        raise ValueError(f"{path} is not a sign-off report")
    if report.get("name") != LEVELS[level]:
        raise ValueError(f"{path} is the report of {report.get('name')!r}, not {LEVELS[level]}")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        raise ValueError(f"{path} has no ir check")
    if ir.get("status") != "pass":
        raise ValueError(f"ir check {ir.get('status')!r} in {path}, not pass")
    drops = {}
    for item in ir.get("items") or []:
        if not isinstance(item, dict):
            raise ValueError(f"unparsed ir item in {path}: {item!r}")
        name = str(item.get("name"))
        found = DROP.match(str(item.get("text")))
        if not name.startswith("drop/") or not found:
            raise ValueError(f"unparsed ir item in {path}: {name}: {item.get('text')!r}")
        drops[name.removeprefix("drop/")] = float(found.group(1))
    if not drops:
        raise ValueError(f"ir check in {path} lists no rail")
    figure = (ir.get("figures") or {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)) or not math.isclose(figure, max(drops.values()), abs_tol=1e-4):
        raise ValueError(f"ir_drop_pct figure {figure!r} in {path} is not the worst rail {max(drops.values())}")
    return drops


def check_ir(slice_report, top_report):
    drops = {}
    for level, path in (("slice", slice_report), ("top", top_report)):
        what = f"IR drop, {LEVELS[level]}"
        try:
            share = share_of(level)
            drops[level] = rail_drops(level, path)
        except ValueError as error:
            broken(what, str(error))
            continue
        for rail, drop in sorted(drops[level].items()):
            result(f"{what} {rail}", f"{drop:.3f}%", f"at most {share:g}%", drop <= share)
    if len(drops) < 2:
        broken("IR drop, both levels", "needs both reports")
        return
    rails = set(drops["slice"]) | set(drops["top"])
    for rail in sorted(rails):
        what = f"IR drop, both levels {rail}"
        if rail not in drops["slice"] or rail not in drops["top"]:
            broken(what, "rail is missing from one level's report")
            continue
        total = drops["slice"][rail] + drops["top"][rail]
        result(what, f"{drops['slice'][rail]:.3f}% + {drops['top'][rail]:.3f}% = {total:.3f}%",
               f"at most {IR_TOTAL_PCT:g}%", total <= IR_TOTAL_PCT)


def main():
    parser = argparse.ArgumentParser(description="SLVT share at each level and IR drop over both levels")
    parser.add_argument("--slice-db", default="build/port_slice/6_final.odb")
    parser.add_argument("--top-db", default="build/cardoon_tre/6_final.odb")
    parser.add_argument("--slice-report", default="build/signoff/port_slice/report.json")
    parser.add_argument("--top-report", default="build/signoff/cardoon_tre/report.json")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT, help="percent of the standard cells")
    arguments = parser.parse_args()
    if arguments.slvt_limit > SLVT_LIMIT_PCT:
        parser.error(f"the SLVT limit can be tightened, not raised above {SLVT_LIMIT_PCT:g}%")

    check_slvt("slice", arguments.slice_db, arguments.slvt_limit)
    check_slvt("top", arguments.top_db, arguments.slvt_limit)
    check_ir(arguments.slice_report, arguments.top_report)

    print(f"TARGETS {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
