#!/usr/bin/env python3
"""Static IR drop along each supply path of the block"""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("fdb_top", "fdb_home", "fdb_cache")
RAILS = ("VDD", "VSS")
PATHS = {"top and home": ("fdb_top", "fdb_home"), "top and cache": ("fdb_top", "fdb_cache")}


def report_paths(folders):
    """Each level's report.json: FOLDER/LEVEL/report.json, or LEVEL=FOLDER for one level."""
    roots = [folder for folder in folders if "=" not in folder] or ["build/signoff"]
    paths = {level: Path(roots[-1]) / level / "report.json" for level in LEVELS}
    for folder in folders:
        if "=" in folder:
            level, _, place = folder.partition("=")
            if level not in LEVELS:
                sys.exit(f"ir_sum: unknown level {level} in --report-dir {folder}")
            paths[level] = Path(place) / "report.json"
    return paths


def rail_drops(path):
    """Drop in percent of the supply on each rail, or the reason that none can be read."""
    if not path.is_file():
        return None, f"no report {path}"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"report {path} unreadable: {error}"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, f"no ir check in {path}"

    # Take each net's drop from its item, "drop/NET" with the percentage first in its text
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        found = re.match(r"\s*(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if name.startswith("drop/") and found:
            drops[name[len("drop/"):]] = float(found.group(1))
    if not drops:
        return None, f"no ir figure per net in {path}"

    # Hold the items to the check's own figure, which is the worst net's drop
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        return None, f"no ir figure ir_drop_pct in {path}"
    if abs(figure - max(drops.values())) > 0.001:
        return None, f"ir figure ir_drop_pct {figure:.4f} in {path} is not its worst net's {max(drops.values())}"
    return drops, f"{report.get('verdict', 'no verdict')}, ir check {check.get('status')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report-dir", action="append", default=[],
                        help="folder holding LEVEL/report.json, or LEVEL=FOLDER holding that level's report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="limit per rail in percent of the supply")
    arguments = parser.parse_args()
    paths = report_paths(arguments.report_dir)

    # Read every level
    drops = {}
    failed = 0
    for level in LEVELS:
        drops[level], text = rail_drops(paths[level])
        if drops[level] is None:
            print(f"FAIL: {level}: {text}")
            failed += 1
        else:
            rails = ", ".join(f"{net} {value:.2f}%" for net, value in sorted(drops[level].items()))
            print(f"read: {level}: {paths[level]} ({text}): {rails}")

    # Add the levels along each path, rail by rail
    rails = sorted(set(RAILS) | {net for level in LEVELS if drops[level] for net in drops[level]})
    if arguments.limit != 3.0:
        print(f"note: limit taken as {arguments.limit:g}% from --limit")
    print(f"\n  {'rail':6} {'top':>8} {'home':>8} {'cache':>8} {'top+home':>9} {'top+cache':>10}")
    verdicts = []
    for rail in rails:
        figure = {level: drops[level].get(rail) if drops[level] else None for level in LEVELS}
        sums = {}
        for name, levels in PATHS.items():
            if all(figure[level] is not None for level in levels):
                sums[name] = sum(figure[level] for level in levels)
        row = [f"{figure[level]:.2f}%" if figure[level] is not None else "missing" for level in LEVELS]
        row += [f"{sums[name]:.2f}%" if name in sums else "-" for name in PATHS]
        print(f"  {rail:6} {row[0]:>8} {row[1]:>8} {row[2]:>8} {row[3]:>9} {row[4]:>10}")

        # Judge the worse path, or fail on what is missing
        missing = [level for level in LEVELS if figure[level] is None]
        if missing:
            text = f"FAIL: {rail}: no figure of {', '.join(missing)}"
            partial = max(sum(figure[level] for level in levels if figure[level] is not None)
                          for levels in PATHS.values())
            if partial > arguments.limit:
                text += f", and the levels read already give {partial:.2f}%, over {arguments.limit:g}%"
            verdicts.append(text)
            continue
        worst = max(sums, key=sums.get)
        state = "pass" if sums[worst] <= arguments.limit else "FAIL"
        relation = "at most" if state == "pass" else "over"
        verdicts.append(f"{state}: {rail}: {sums[worst]:.2f}% along {worst}, the worse path, {relation} {arguments.limit:g}%")
    print()
    for text in verdicts:
        print(text)
        failed += text.startswith("FAIL")

    print(f"\n{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
