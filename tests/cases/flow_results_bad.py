#!/usr/bin/env python3
"""Doctored copies of the flow-results gate's inputs

Copies what the gate reads of every level (each stage's report, log and ends report, the router's
DRC report, and the databases as empty files with their dates) and then changes one thing in the
top's routed results or in a copy of the pending list:

  copy                 nothing, which must pass
  top-worse            setup WNS -250 ps and 4,000 unconstrained endpoints
  other-setup-end      one failing setup end that the row does not name, within the row's figure
  other-unconstrained  one unconstrained end swapped for a register pin, ten as before
  no-figure            the setup WNS line taken out of the report
  no-ends              no ends report
  cut-ends             the ends report cut after half of its failing setup ends
  unparsed-row         the setup row without its leading figure and ends

  python3 tests/cases/flow_results_bad.py BUILD OUT CASE
"""
import os
import re
import shutil
import sys

LEVELS = ["fdb_cache", "fdb_home", "fdb_top"]
STAGES = ["floorplan", "pdn", "place", "cts", "groute", "route"]


def copy_inputs(build, out):
    """Copy the gate's inputs, keeping every file's date"""
    for level in LEVELS:
        source = os.path.join(build, level)
        target = os.path.join(out, level)
        os.makedirs(target, exist_ok=True)
        for stage in STAGES:
            database = os.path.join(source, stage + ".odb")
            if os.path.exists(database):
                open(os.path.join(target, stage + ".odb"), "w").close()
                shutil.copystat(database, os.path.join(target, stage + ".odb"))
            for suffix in (".rpt", ".log", ".ends.rpt", ".drc.rpt"):
                path = os.path.join(source, stage + suffix)
                if os.path.exists(path):
                    shutil.copy2(path, target)


def edit(path, change):
    """Rewrite a file through change(text), keeping its date"""
    stat = os.stat(path)
    with open(path) as file:
        text = file.read()
    with open(path, "w") as file:
        file.write(change(text))
    os.utime(path, (stat.st_atime, stat.st_mtime))


def top_registers(build, count):
    """Data pins of the top's own registers, from its finished netlist"""
    pins = []
    with open(os.path.join(build, "fdb_top", "finish.v")) as netlist:
        for line in netlist:
            match = re.match(r"^\s*(?:SDF|DFF)\w+\s+\\?(\S+)\s+\(", line)
            if match:
                pins.append(match.group(1) + "/D")
                if len(pins) == count:
                    break
    if len(pins) < count:
        sys.exit(f"only {len(pins)} registers in the top's netlist")
    return pins


def failing_setup(lines):
    """Line numbers of the failing setup ends in an ends report"""
    failing = [number for number, line in enumerate(lines) if line.startswith("setup ")]
    if not failing:
        sys.exit("the top's ends report lists no failing setup end to change")
    return failing


def set_figure(name, value):
    """Replace one figure at the head of a stage report"""
    return lambda text: re.sub(rf"^{name} .*$", f"{name} {value}", text, count=1, flags=re.M)


def main():
    build, out, case = sys.argv[1:4]
    shutil.rmtree(out, ignore_errors=True)
    copy_inputs(build, out)
    report = os.path.join(out, "fdb_top", "route.rpt")
    ends = os.path.join(out, "fdb_top", "route.ends.rpt")
    pending = os.path.join(out, "pending")
    shutil.copy("signoff/pending", pending)

    # Change one thing of the case
    if case == "top-worse":
        edit(report, set_figure("setup_wns", "-250.0"))
        edit(report, set_figure("unconstrained_endpoints", "4000"))
        extra = top_registers(build, 3990)

        def worse_ends(text):
            failing_setup(text.splitlines())
            text = re.sub(r"^setup (\S+) \S+$", r"setup \1 -250.0", text, count=1, flags=re.M)
            text = re.sub(r"^unconstrained_endpoints .*$", "unconstrained_endpoints 4000", text, flags=re.M)
            return text + "".join(f"unconstrained {pin}\n" for pin in extra)
        edit(ends, worse_ends)
    elif case == "other-setup-end":
        pin = top_registers(build, 1)[0]

        def other_end(text):
            lines = text.splitlines(keepends=True)
            last = failing_setup(lines)[-1]
            lines[last] = f"setup {pin} {lines[last].split()[2]}\n"
            return "".join(lines)
        edit(ends, other_end)
    elif case == "other-unconstrained":
        pin = top_registers(build, 1)[0]
        edit(ends, lambda text: text.replace("unconstrained u_home/rst_n\n", f"unconstrained {pin}\n"))
    elif case == "no-figure":
        edit(report, lambda text: re.sub(r"^setup_wns .*\n", "", text, flags=re.M))
    elif case == "no-ends":
        os.remove(ends)
    elif case == "cut-ends":
        def cut(text):
            lines = text.splitlines(keepends=True)
            failing = failing_setup(lines)
            return "".join(lines[:failing[len(failing) // 2]])
        edit(ends, cut)
    elif case == "unparsed-row":
        edit(pending, lambda text: re.sub(r"^(flow-fdb_top-setup +)\S+ ps at \S+; ", r"\1", text, flags=re.M))
    elif case != "copy":
        sys.exit(f"unknown case {case}")
    print(f"case {case}: inputs in {out}, pending list {pending}")


if __name__ == "__main__":
    main()
