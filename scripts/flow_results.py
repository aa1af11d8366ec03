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

# Unit of each item's figure in a pending row; slack is worse when lower, a count when higher
UNITS = {
    "setup": "ps",
    "hold": "ps",
    "unconstrained": "ends",
    "unmatched": "constraints",
    "macros": "macros",
    "supply": "pins",
    "unrouted": "nets",
    "drc": "violations",
}
SLACK_ITEMS = {"setup", "hold"}

# Items whose ends the stage's ends report lists, under these names
END_KINDS = {"setup": "setup", "hold": "hold", "unconstrained": "unconstrained"}

# A flow row leads with its figure and unit, then for items with ends "at" and the end patterns,
# up to a semicolon; the cause follows in free text
ROW = re.compile(r"^(?P<figure>[-+]?[\d,]+(?:\.\d+)?) (?P<unit>[a-z]+)(?: at (?P<ends>[^;]+))?; \S")


class Row:
    """One flow row of the pending list"""

    def __init__(self, key, text, number):
        self.key = key
        self.text = text
        self.number = number
        self.item = key.rsplit("-", 1)[-1]
        self.problem = None
        self.figure = None
        self.patterns = []
        match = ROW.match(text)
        if not match:
            self.problem = "does not lead with 'FIGURE UNIT [at ENDS]; cause'"
            return
        self.figure = float(match.group("figure").replace(",", ""))
        unit = match.group("unit")
        if self.item not in UNITS:
            return
        if unit != UNITS[self.item]:
            self.problem = f"gives its figure in {unit}, not {UNITS[self.item]}"
            return
        ends = match.group("ends")
        if self.item in END_KINDS and not ends:
            self.problem = "names no ends"
        elif self.item not in END_KINDS and ends:
            self.problem = f"names ends, which the flow does not list for {self.item}"
        elif ends:
            self.patterns = [pattern.strip() for pattern in ends.split(",")]
            if any(not pattern or " " in pattern for pattern in self.patterns):
                self.problem = f"has an end list that is not understood: {ends}"

    def worse(self, value):
        """Whether a measured figure is worse than the row's"""
        if self.item in SLACK_ITEMS:
            return value < self.figure
        return value > self.figure

    def names(self, end):
        """Whether one of the row's patterns names an end; only * is a wildcard"""
        for pattern in self.patterns:
            expression = ".*".join(re.escape(part) for part in pattern.split("*"))
            if re.fullmatch(expression, end):
                return True
        return False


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


def read_ends(path):
    """Failing and unconstrained ends of a stage: {kind: (count, {end: slack})}; raises ValueError"""
    counts = {}
    ends = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            count = re.fullmatch(r"(setup|hold)_failing_ends|(unconstrained)_endpoints", words[0]) if words else None
            if count and len(words) in (2, 3):
                kind = count.group(1) or count.group(2)
                value = " ".join(words[1:])
                if not re.fullmatch(r"\d+|over \d+", value):
                    raise ValueError(f"line {number} not understood: {line.strip()}")
                counts[kind] = value
                ends[kind] = {}
            elif len(words) == 3 and words[0] in ("setup", "hold") and words[0] in ends:
                try:
                    ends[words[0]][words[1]] = float(words[2])
                except ValueError:
                    raise ValueError(f"line {number} not understood: {line.strip()}")
            elif len(words) == 2 and words[0] == "unconstrained" and "unconstrained" in ends:
                ends["unconstrained"][words[1]] = None
            else:
                raise ValueError(f"line {number} not understood: {line.strip()}")
    for kind in ("setup", "hold", "unconstrained"):
        if kind not in counts:
            raise ValueError(f"no count of {kind} ends")
        if counts[kind].isdigit() and int(counts[kind]) != len(ends[kind]):
            raise ValueError(f"{counts[kind]} {kind} ends counted, {len(ends[kind])} listed")
    return {kind: (counts[kind], ends[kind]) for kind in counts}


def read_pending(path):
    """Flow rows of the pending list, and the lines that no row can be made of"""
    rows = {}
    problems = []
    if not os.path.exists(path):
        return rows, problems
    with open(path) as pending:
        for number, line in enumerate(pending, 1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or not words[0].startswith("flow-"):
                continue
            key = words[0]
            if key in rows:
                problems.append((key, f"line {number} lists it a second time"))
                continue
            rows[key] = Row(key, words[1].strip() if len(words) > 1 else "", number)
    return rows, problems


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
    """Each item of one level as (key, failed, text, figure, ends); a figure that can't be read fails.
    ends is the path of the stage's ends report for the items that it lists."""
    folder = os.path.join(build, level)
    stage = last_stage(folder)
    results = []

    def add(item, failed, text, value=None):
        ends = os.path.join(folder, stage + ".ends.rpt") if stage and item in END_KINDS else None
        results.append((f"flow-{level}-{item}", failed, text, value, ends))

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
            add(item, bad(value), text.format(value=value, where=where), value)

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
    add("unmatched", bool(unmatched), text, len(unmatched))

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
        add("drc", count > 0, f"{count} router DRC violations {where}", count)
    return results


def hold_to_row(row, value, ends_path):
    """Reasons why a failing item is not covered by its row; none when it is"""
    if row.problem:
        return [f"its pending row on line {row.number} {row.problem}"]
    if value is None:
        return ["no figure to hold to the row"]
    reasons = []
    if row.worse(value):
        unit = UNITS[row.item]
        reasons.append(f"worse than the row's {row.figure:g} {unit}")
    if row.item not in END_KINDS:
        return reasons

    # Hold the failing ends to those that the row names
    kind = END_KINDS[row.item]
    try:
        if os.path.getmtime(ends_path) < os.path.getmtime(ends_path[:-len(".ends.rpt")] + ".rpt"):
            return reasons + [f"{os.path.basename(ends_path)} is older than the stage's report"]
        count, ends = read_ends(ends_path)[kind]
    except (OSError, ValueError) as error:
        return reasons + [f"its ends cannot be read from {os.path.basename(ends_path)}: {error}"]
    if not count.isdigit():
        return reasons + [f"{count} {kind} ends, more than a row can name"]
    if row.item in SLACK_ITEMS and ends and abs(min(ends.values()) - value) > 0.1:
        return reasons + [f"the ends report's worst slack {min(ends.values()):.1f} ps is not the report's"]
    if row.item in SLACK_ITEMS and not ends:
        return reasons + ["the ends report lists no failing end"]
    if row.item == "unconstrained" and len(ends) != value:
        return reasons + [f"the ends report lists {len(ends)} ends, the report counts {value:.0f}"]
    others = [end for end in ends if not row.names(end)]
    if others:
        reasons.append(f"{len(others)} of {len(ends)} ends are not named in the row, first {others[0]}")
    return reasons


def main():
    parser = argparse.ArgumentParser(description="Hold the flow's results to the pending list")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--levels", nargs="*", default=LEVELS)
    arguments = parser.parse_args()

    rows, problems = read_pending(arguments.pending)
    passed = 0
    failed = 0

    # Fail on a flow row listed twice
    for key, text in problems:
        print(f"FAIL    {key}: {text}")
        failed += 1

    seen = set()
    for level in arguments.levels:
        for key, failing, text, value, ends in check_level(level, arguments.build):
            seen.add(key)
            row = rows.get(key)
            if not failing and row:
                verdict = "FAIL"
                text += ", but signoff/pending still lists it"
            elif failing and row:
                reasons = hold_to_row(row, value, ends)
                verdict = "FAIL" if reasons else "pending"
                if reasons:
                    text += ", listed but " + "; ".join(reasons)
                else:
                    text += f", within the row's {row.figure:g} {UNITS[row.item]}"
                    if row.patterns:
                        text += f" at {', '.join(row.patterns)}"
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
