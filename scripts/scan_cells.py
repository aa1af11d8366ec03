#!/usr/bin/env python3
"""Cell models for netlist simulation

Writes behavioural Verilog models of the ASAP7 cells that the given netlists use, derived from
the kit's Liberty, and a JSON summary of each cell's kind for the scan chain tracer.

  python3 scripts/scan_cells.py --out build/scan/cells NETLIST...
"""
import argparse
import glob
import gzip
import json
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Output delay of every storage cell in ns. The clock tree has no delay in these models, so a
# flop output must change after every flop has sampled its input, or shifting would race.
CLOCK_TO_OUTPUT = "0.1"


def used_cells(netlists):
    """Return {cell: connected} for every cell instantiated in the netlists."""
    cells = {}
    modules = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.?)", re.M)
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for cell, _, first in pattern.findall(text):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            cells[cell] = cells.get(cell, False) or first != ")"
    return {cell: connected for cell, connected in cells.items() if cell not in modules}


def liberty_files(suffixes):
    files = []
    for suffix in sorted(suffixes):
        vt = VT_NAMES[suffix]
        for group in LIBERTY_GROUPS:
            found = glob.glob(os.path.join(KIT, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"scan_cells: no Liberty for {group} {vt} under {KIT}")
            files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Return the text inside the braces that open at or after start."""
    depth = 0
    begin = text.index("{", start)
    for position in range(begin, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[begin + 1:position]
    raise ValueError("unbalanced Liberty group")


def subgroups(body, kind):
    """Yield (argument, body) of each group of the kind directly in body."""
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", body):
        yield match.group(1).strip().strip('"'), group_body(body, match.end() - 1)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def parse_cell(body):
    cell = {"pins": {}, "ff": None, "latch": None, "statetable": "statetable" in body,
            "clock_gate": attribute(body, "clock_gating_integrated_cell")}
    # Drop nested timing and power groups so that pin attributes are found at their own level
    for name, pin_body in subgroups(body, "pin"):
        flat = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\{[^{}]*\}[^{}]*\}", "", pin_body))
        cell["pins"][name] = {"direction": attribute(flat, "direction"),
                              "function": attribute(flat, "function")}
    for kind in ("ff", "latch"):
        for names, group in subgroups(body, kind):
            state = [part.strip() for part in names.split(",")]
            entry = {"state": state}
            for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset",
                        "clear_preset_var1"):
                entry[key] = attribute(group, key)
            cell[kind] = entry
    return cell


def verilog_expression(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+)'", r"~\1", text)
    return text


def python_function(expression):
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    text = text.replace("^", " != ")
    return lambda values: bool(eval(text, {}, dict(values)))


def inputs_of(cell):
    return sorted(pin for pin, info in cell["pins"].items() if info["direction"] == "input")


def outputs_of(cell):
    return sorted(pin for pin, info in cell["pins"].items() if info["direction"] == "output")


def module_header(name, cell):
    ports = [f"  input {pin}" for pin in inputs_of(cell)] + \
            [f"  output {pin}" for pin in outputs_of(cell)]
    return [f"module {name} (", ",\n".join(ports), ");"]


def combinational_model(name, cell):
    lines = module_header(name, cell)
    for pin in outputs_of(cell):
        lines.append(f"  assign {pin} = {verilog_expression(cell['pins'][pin]['function'])};")
    return lines + ["endmodule", ""]


def storage_model(name, cell):
    lines = module_header(name, cell)
    group = cell["ff"] or cell["latch"]
    state, complement = group["state"]
    lines.append(f"  reg {state};")
    lines.append(f"  wire {complement} = ~{state};")
    if cell["ff"]:
        lines.append(f"  wire clock = {verilog_expression(group['clocked_on'])};")
        events = ["posedge clock"]
        branches = []
        if group["clear"] and group["preset"]:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state}.get(group["clear_preset_var1"], "1'bx")
            branches.append(f"if (clear && preset) {state} <= #{CLOCK_TO_OUTPUT} {both};")
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if group[kind]:
                lines.append(f"  wire {kind} = {verilog_expression(group[kind])};")
                events.append(f"posedge {kind}")
                branches.append(f"if ({kind}) {state} <= #{CLOCK_TO_OUTPUT} {value};")
        branches.append(f"{state} <= #{CLOCK_TO_OUTPUT} {verilog_expression(group['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))
    else:
        lines.append(f"  wire enable = {verilog_expression(group['enable'])};")
        lines.append("  always @*")
        lines.append(f"    if (enable) {state} <= #{CLOCK_TO_OUTPUT} {verilog_expression(group['data_in'])};")
    for pin in outputs_of(cell):
        lines.append(f"  assign {pin} = {verilog_expression(cell['pins'][pin]['function'])};")
    return lines + ["endmodule", ""]


def clock_gate_model(name, cell):
    expected = {"CLK", "ENA", "SE", "GCLK"}
    if set(cell["pins"]) - {"IQ"} != expected:
        sys.exit(f"scan_cells: clock gate {name} has pins {sorted(cell['pins'])}")
    return [f"module {name} (input CLK, input ENA, input SE, output GCLK);",
            "  scan_clock_gate u_gate (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));",
            "endmodule", ""]


def classify(name, cell):
    """Describe what the chain tracer needs to know of a cell."""
    inputs = inputs_of(cell)
    outputs = outputs_of(cell)
    if cell["clock_gate"]:
        return {"kind": "clock_gate", "input": "CLK", "output": "GCLK", "invert": False}
    if cell["ff"]:
        group = cell["ff"]
        if "SI" in inputs and "SE" in inputs and len(outputs) == 1:
            # Find the output's polarity against SI with the scan enable high
            state_of = python_function(group["next_state"])
            output_of = python_function(cell["pins"][outputs[0]]["function"])
            polarity = set()
            for value in (False, True):
                values = {pin: False for pin in inputs}
                values.update(SE=True, SI=value)
                state = state_of(values)
                stored = {group["state"][0]: state, group["state"][1]: not state}
                polarity.add(output_of(stored) != value)
            if len(polarity) != 1:
                sys.exit(f"scan_cells: {name} does not shift SI to its output")
            clock = re.sub(r"[!() ]", "", group["clocked_on"])
            return {"kind": "scan_flop", "input": "SI", "output": outputs[0], "clock": clock,
                    "invert": polarity.pop(), "falling": "!" in group["clocked_on"]}
        return {"kind": "flop", "clock": re.sub(r"[!() ]", "", group["clocked_on"])}
    if cell["latch"]:
        group = cell["latch"]
        output = outputs[0]
        invert = cell["pins"][output]["function"] != group["state"][0]
        data = group["data_in"].strip("!() ")
        if group["data_in"].startswith("!"):
            invert = not invert
        return {"kind": "latch", "input": data, "output": output, "invert": invert,
                "clock": re.sub(r"[!() ]", "", group["enable"])}
    if len(inputs) == 1 and len(outputs) == 1:
        function = python_function(cell["pins"][outputs[0]]["function"])
        pin = inputs[0]
        if not function({pin: False}) and function({pin: True}):
            return {"kind": "buffer", "input": pin, "output": outputs[0], "invert": False}
        if function({pin: False}) and not function({pin: True}):
            return {"kind": "buffer", "input": pin, "output": outputs[0], "invert": True}
    return {"kind": "logic"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="path prefix of the .v and .json outputs")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # Collect the cells in use
    cells = used_cells(arguments.netlists)
    kit_cells = {name for name in cells if re.search(r"_ASAP7_75t_(R|L|SL)$", name)}
    suffixes = {name.rsplit("_", 1)[1] for name in kit_cells}
    print(f"scan_cells: {len(kit_cells)} kit cells in {len(arguments.netlists)} netlists")

    # Read their Liberty groups
    found = {}
    for path in liberty_files(suffixes):
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in kit_cells and match.group(1) not in found:
                found[match.group(1)] = parse_cell(group_body(text, match.end() - 1))

    # Write a model for each cell, an empty one for physical cells with no Liberty
    lines = ["// ASAP7 cell models derived from the kit's Liberty", "", "`timescale 1ns/1ps", ""]
    kinds = {}
    for name in sorted(kit_cells):
        if name not in found:
            if cells[name]:
                sys.exit(f"scan_cells: {name} is connected but has no Liberty")
            lines += [f"module {name} ();", "endmodule", ""]
            kinds[name] = {"kind": "physical"}
            continue
        cell = found[name]
        if cell["clock_gate"]:
            lines += clock_gate_model(name, cell)
        elif cell["ff"] or cell["latch"]:
            lines += storage_model(name, cell)
        elif cell["statetable"]:
            sys.exit(f"scan_cells: {name} has a state table that no model covers")
        else:
            lines += combinational_model(name, cell)
        kinds[name] = classify(name, cell)
        kinds[name]["outputs"] = outputs_of(cell)

    with open(arguments.out + ".v", "w") as handle:
        handle.write("\n".join(lines))
    with open(arguments.out + ".json", "w") as handle:
        json.dump(kinds, handle, indent=1, sort_keys=True)
    counts = {}
    for entry in kinds.values():
        counts[entry["kind"]] = counts.get(entry["kind"], 0) + 1
    print("scan_cells: wrote " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
          + f" models to {arguments.out}.v")


if __name__ == "__main__":
    main()
