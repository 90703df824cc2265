#!/usr/bin/env python3
"""Add the partition's and the top's worst static IR drop per rail and hold the sum to the Scup-HLB requirements."""
import argparse
import json
import math
import re
import sys

from floorplan_check import Check, InputError, read_pending

# TARGETS
DROP_MAX_PCT = 3.0
RAILS = ("VDD", "VSS")
LEVELS = ("hlb_chan", "hlb_top")
# Both levels must have been analysed at one supply, or their shares do not add.
SUPPLY_TOLERANCE = 0.02
# Rounding of the report: the share has five significant digits, the drop in mV three.
PCT_TOLERANCE = 1e-4
MV_TOLERANCE = 5e-3

DROP_TEXT = re.compile(r"(\S+) % \(at most (\S+)\), (\S+) mV at (.+)")


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{what} {text!r} is not a number")
    if not math.isfinite(value) or value < 0:
        raise InputError(f"{what} {text!r} is not a drop")
    return value


def figure(figures, name, path):
    entry = figures.get(name)
    value = entry.get("value") if isinstance(entry, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"{path}: the ir check has no figure {name}")
    return float(value)


def read_level(path, level):
    """Worst drop per rail of one level's sign-off report: share of the supply in %, mV and where."""
    try:
        with open(path, encoding="utf-8") as text:
            report = json.load(text)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise InputError(f"{path} is not JSON: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise InputError(f"{path} has no checks")
    if report.get("top") != level:
        raise InputError(f"{path} reports on {report.get('top')!r}, not {level}")
    ir = report["checks"].get("ir")
    if not isinstance(ir, dict):
        raise InputError(f"{path} has no ir check (not run: {', '.join(report.get('not_run') or []) or 'none'})")
    if ir.get("status") not in ("pass", "fail"):
        raise InputError(f"{path}: the ir check ended as {ir.get('status')!r}")
    items = {}
    for item in ir.get("items") or []:
        if isinstance(item, dict) and str(item.get("name", "")).startswith("drop/"):
            items[item["name"][len("drop/"):]] = item
    others = sorted(set(items) - set(RAILS))
    if others:
        raise InputError(f"{path}: drop of a rail that is not summed: {', '.join(others)}")

    drops = {}
    for rail in RAILS:
        item = items.get(rail)
        if item is None:
            raise InputError(f"{path}: no drop/{rail} item")
        text = str(item.get("text", ""))
        if item.get("status") not in ("pass", "fail"):
            raise InputError(f"{path}: drop/{rail} not measured: {text}")
        found = DROP_TEXT.fullmatch(text)
        if found is None:
            raise InputError(f"{path}: cannot read drop/{rail}: {text!r}")
        where = f"{found.group(4)}, at most {found.group(2)}% in the level"
        drops[rail] = (number(found.group(1), f"drop/{rail} share"), number(found.group(3), f"drop/{rail} mV"), where)

    # The check's figures are the worst rail; they must agree with the items.
    figures = ir.get("figures") if isinstance(ir.get("figures"), dict) else {}
    worst_pct = figure(figures, "ir_drop_pct", path)
    worst_mv = figure(figures, "ir_drop_mv", path)
    items_pct = max(pct for pct, mv, where in drops.values())
    items_mv = max(mv for pct, mv, where in drops.values())
    if abs(items_pct - worst_pct) > PCT_TOLERANCE * max(worst_pct, 1e-3):
        raise InputError(f"{path}: figure ir_drop_pct {worst_pct:.5g} is not the worst rail's {items_pct:.5g}")
    if abs(items_mv - worst_mv) > MV_TOLERANCE * max(worst_mv, 1e-3):
        raise InputError(f"{path}: figure ir_drop_mv {worst_mv:.4g} is not the worst rail's {items_mv:.3g}")
    return drops


def check_rail(rail, levels):
    drops = [levels[level][rail] for level in LEVELS]
    supplies = [mv * 100 / pct for pct, mv, where in drops if pct > 0]
    if len(supplies) == 2 and abs(supplies[0] - supplies[1]) > SUPPLY_TOLERANCE * max(supplies):
        raise InputError(f"the levels were analysed at {supplies[0]:.0f} and {supplies[1]:.0f} mV, "
                         f"so their shares do not add")
    total_pct = sum(pct for pct, mv, where in drops)
    total_mv = sum(mv for pct, mv, where in drops)
    parts = " + ".join(f"{level} {pct:.3f}% ({mv:.3g} mV at {where})"
                       for level, (pct, mv, where) in zip(LEVELS, drops))
    return total_pct <= DROP_MAX_PCT, f"{total_pct:.3f}%, {total_mv:.3g} mV ({parts}; at most {DROP_MAX_PCT:g}%)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chan-report", required=True, help="the sign-off report.json of the partition's full run")
    parser.add_argument("--top-report", required=True, help="the sign-off report.json of the top's full run")
    parser.add_argument("--pending", help="list of open items; rows block_ir_drop_vdd and block_ir_drop_vss "
                                           "keep that rail open")
    args = parser.parse_args()
    try:
        check = Check(read_pending(args.pending, ""))
    except InputError as error:
        Check().report("inputs", False, str(error))
        return 1

    levels = {}
    problems = []
    for level, path in zip(LEVELS, (args.chan_report, args.top_report)):
        try:
            levels[level] = read_level(path, level)
        except InputError as error:
            problems.append(str(error))
    if problems:
        check.report("inputs", False, f"{len(problems)} problems: {'; '.join(problems)}")
        return 1
    check.report("inputs", True, f"drops of {', '.join(RAILS)} in {args.chan_report} and {args.top_report}")

    for rail in RAILS:
        check.run(f"block_ir_drop_{rail.lower()}", check_rail, rail, levels)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
