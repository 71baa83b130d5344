#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 3.0


class Missing(Exception):
    pass


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Missing(f"{what} is not a number: {value!r}")
    return float(value)


def level_drops(path):
    try:
        report = json.loads(Path(path).read_text())
    except FileNotFoundError:
        raise Missing(f"{path} not found")
    except (OSError, ValueError) as error:
        raise Missing(f"{path} cannot be read: {error}")
    if not isinstance(report, dict):
        raise Missing(f"{path} holds no report")

    if "ir" in report.get("not_run", []):
        raise Missing(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Missing(f"{path} has no ir check")

    # per rail, from the items drop/NET ("1.23 % (at most 1.5), 14.8 mV at ...")
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name.split("/", 1)[1]
        if item.get("status") not in ("pass", "fail"):
            raise Missing(f"{path}: {name} has no value ({item.get('status')}: {item.get('text')})")
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        try:
            rails[net] = number(float(match.group(1)), f"{path}: {name}")
        except (AttributeError, ValueError):
            raise Missing(f"{path}: {name} reads {item.get('text')!r}, not a drop in %")
    if not rails:
        raise Missing(f"{path}: the ir check has no drop/NET item")

    figures = report.get("figures", {})
    for figure in ("ir_drop_pct", "ir_drop_mv"):
        if figure not in figures:
            raise Missing(f"{path} has no figure {figure}")
    worst = number(figures["ir_drop_pct"], f"{path}: ir_drop_pct")
    worst_mv = number(figures["ir_drop_mv"], f"{path}: ir_drop_mv")

    # The items are printed to five digits, the figure in full.
    if not math.isclose(worst, max(rails.values()), rel_tol=1e-4, abs_tol=1e-6):
        raise Missing(f"{path}: ir_drop_pct {worst:g} is not the worst rail's {max(rails.values()):g}")
    return rails, worst, worst_mv


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of rng_channel and rng_top added per rail.")
    parser.add_argument("--channel", default=PROJECT / "build/signoff/rng_channel/report.json")
    parser.add_argument("--top", default=PROJECT / "build/signoff/rng_top/report.json")
    arguments = parser.parse_args()

    levels = {}
    failed = False
    for level, path in (("rng_channel", arguments.channel), ("rng_top", arguments.top)):
        try:
            levels[level] = level_drops(path)
        except Missing as error:
            print(f"FAIL {level}: {error}")
            failed = True
    if failed:
        print("IR SPLIT FAIL")
        return 1

    channel, top = levels["rng_channel"][0], levels["rng_top"][0]
    for level, (rails, worst, worst_mv) in levels.items():
        print(f"{level}: worst ir_drop_pct {worst:.4g} ({worst_mv:.4g} mV)")

    print(f"{'rail':<8}{'channel %':>11}{'top %':>9}{'sum %':>9}{'limit %':>9}")
    for net in sorted(channel.keys() | top.keys()):
        if net not in channel or net not in top:
            print(f"FAIL {net}: measured at one level only")
            failed = True
            continue
        total = channel[net] + top[net]
        verdict = "pass" if round(total, 6) <= LIMIT_PCT else "FAIL"
        failed |= verdict != "pass"
        print(f"{net:<8}{channel[net]:>11.4g}{top[net]:>9.4g}{total:>9.4g}{LIMIT_PCT:>9.4g}  {verdict}")

    print("IR SPLIT FAIL" if failed else "IR SPLIT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
