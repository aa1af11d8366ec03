#!/usr/bin/env python3
# Flow results against the pending list

import argparse
import os
import re
import sys

LEVELS = ["fdb_cache", "fdb_home", "fdb_top"]

# Stages in flow order; pdn writes no report but is part of the chain of databases
CHAIN = ["floorplan", "pdn", "place", "cts", "groute", "route"]
STAGE_NAMES = {
    "floorplan": "floorplan",
    "place": "placement",
    "cts": "clock tree",
    "groute": "global route",
    "route": "detailed route",
}

# Warnings of the timer on a constraint that finds no object
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|is dropped|matches nothing|names nothing)")

ITEMS = ["setup", "hold", "unconstrained", "unmatched", "macros", "supply", "unrouted", "drc"]


def last_stage(folder):
    """Furthest stage whose database is not older than the one before it"""
    stage = None
    previous = 0.0
    for candidate in CHAIN:
        path = os.path.join(folder, candidate + ".odb")
        if not os.path.exists(path) or os.path.getmtime(path) < previous:
            break
        previous = os.path.getmtime(path)
        if candidate in STAGE_NAMES:
            stage = candidate
    return stage


def read_summary(path):
    """Figures at the head of a stage report, one 'name value' a line"""
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^([a-z_]+) (-?[\d.]+)%?$", line.strip())
            if not match:
                break
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_pending(path):
    """Rows of the pending list whose key is one of this script's"""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as pending:
        for line in pending:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            if words[0].startswith("flow-"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def router_violations(folder):
    """Violations in the router's DRC report, and the last count in its log"""
    report = os.path.join(folder, "route.drc.rpt")
    with open(report) as drc:
        listed = sum(1 for line in drc if line.startswith("violation type"))
    logged = None
    with open(os.path.join(folder, "route.log")) as log:
        for line in log:
            match = re.search(r"Number of violations = (\d+)", line)
            if match:
                logged = int(match.group(1))
    return listed, logged


def check_level(level, build):
    """Each item of one level as (key, failed, text); a figure that can't be read fails"""
    folder = os.path.join(build, level)
    stage = last_stage(folder)
    results = []

    def add(item, failed, text):
        results.append((f"flow-{level}-{item}", failed, text))

    if stage is None:
        for item in ITEMS:
            add(item, True, "no stage reached")
        return results
    where = "after " + STAGE_NAMES[stage]

    # Read the stage's report and check that its log reached the report
    try:
        figures = read_summary(os.path.join(folder, stage + ".rpt"))
        with open(os.path.join(folder, stage + ".log")) as log:
            lines = log.read().splitlines()
    except OSError as error:
        for item in ITEMS:
            add(item, True, f"unreadable {where}: {error}")
        return results
    if not any(line.startswith(f"flow: {stage}: ") for line in lines):
        for item in ITEMS:
            add(item, True, f"the {stage} log ends before its report")
        return results

    def figure(item, name, text, bad):
        if name not in figures:
            add(item, True, f"no {name} in {stage}.rpt")
        else:
            value = figures[name]
            add(item, bad(value), text.format(value=value, where=where))

    # Check slack, endpoints, macros and supplies from the report
    figure("setup", "setup_wns", "setup WNS {value:.1f} ps {where}", lambda value: value < 0)
    figure("hold", "hold_wns", "hold WNS {value:.1f} ps {where}", lambda value: value < 0)
    figure("unconstrained", "unconstrained_endpoints", "{value:.0f} unconstrained endpoints {where}",
           lambda value: value > 0)
    figure("macros", "illegal_macros", "{value:.0f} illegal macros {where}", lambda value: value > 0)
    figure("supply", "open_supply_pins", "{value:.0f} unconnected supply pins {where}",
           lambda value: value > 0)

    # Count the constraints that match nothing from the log, once each
    unmatched = sorted({line.split("] ", 1)[1] for line in lines if UNMATCHED.search(line)})
    text = f"{len(unmatched)} constraints that match nothing {where}"
    if unmatched:
        text += f", first: {unmatched[0][:100]}"
    add("unmatched", bool(unmatched), text)

    # Check the routed wires and the router's violations
    if stage != "route":
        add("unrouted", True, f"not routed, the flow stops {where}")
        add("drc", True, f"not routed, the flow stops {where}")
        return results
    figure("unrouted", "nets_without_wires", "{value:.0f} unrouted nets {where}", lambda value: value > 0)
    try:
        listed, logged = router_violations(folder)
    except OSError as error:
        add("drc", True, f"unreadable router report: {error}")
        return results
    if logged is None:
        add("drc", True, "no violation count in route.log")
    else:
        count = max(listed, logged)
        add("drc", count > 0, f"{count} router DRC violations {where}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Hold the flow's results to the pending list")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--levels", nargs="*", default=LEVELS)
    arguments = parser.parse_args()

    rows = read_pending(arguments.pending)
    passed = 0
    failed = 0
    seen = set()
    for level in arguments.levels:
        for key, failing, text in check_level(level, arguments.build):
            seen.add(key)
            if not failing and key in rows:
                verdict = "FAIL"
                text += ", but signoff/pending still lists it"
            elif failing and key in rows:
                verdict = "pending"
            elif failing:
                verdict = "FAIL"
            else:
                verdict = "pass"
            print(f"{verdict:8s}{key}: {text}", flush=True)
            if verdict == "FAIL":
                failed += 1
            else:
                passed += 1

    # Fail on rows that name no item of this check
    for key in sorted(rows):
        level = key[len("flow-"):].rsplit("-", 1)[0]
        if key not in seen and (level in arguments.levels or level not in LEVELS):
            print(f"FAIL    {key}: signoff/pending lists an item that this check does not have")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
