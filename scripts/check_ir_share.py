#!/usr/bin/env python3
# ============================================================================
# check_ir_share.py : summed static IR drop of both levels
# ============================================================================

import json
import re
import sys

TOTAL_LIMIT_PCT = 2.5


def level_drop(path):
    """The level's ir_drop_pct and its worst rail, or None and a reason."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return None, None, f"{path} could not be read: {error}"

    # Top-level figures are plain numbers; a check's own are records.
    ir = report.get("checks", {}).get("ir", {})
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        return None, None, f"{path} has no ir_drop_pct figure (ir check {ir.get('status', 'not run')})"

    worst = None
    for item in ir.get("items", []):
        found = re.match(r"drop/(\S+)", item.get("name", ""))
        share = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if found and share and (worst is None or float(share.group(1)) > worst[1]):
            worst = (found.group(1), float(share.group(1)), item["text"])
    return float(figure), worst, None


def main():
    if len(sys.argv) != 3:
        print("usage: check_ir_share.py ENGINE_REPORT TOP_REPORT")
        return 2

    failures = 0
    drops = {}
    for level, path in (("sector_engine", sys.argv[1]), ("ilion_rm", sys.argv[2])):
        figure, worst, problem = level_drop(path)
        if problem:
            print(f"FAIL  {level}: {problem}")
            failures += 1
            continue
        drops[level] = figure
        print(f"NOTE  {level:<13} ir_drop_pct {figure:.4f}% ({path})")
        if worst:
            print(f"NOTE  {level:<13} worst rail {worst[0]}: {worst[2]}")

    if len(drops) == 2:
        total = sum(drops.values())
        ok = total <= TOTAL_LIMIT_PCT
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  summed static IR drop {drops['sector_engine']:.4f}% + "
              f"{drops['ilion_rm']:.4f}% = {total:.4f}%, at most {TOTAL_LIMIT_PCT}%")

    print(f"check_ir_share: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
