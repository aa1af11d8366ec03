#!/usr/bin/env python3
"""Scan chain tracer

Traces every scan chain of a level's netlist back from its scan_out bit, through buffers,
inverters, lock-up latches, scan flops and partition boundaries, to the scan_in bit that feeds
it. Writes the chain table and the level's package and wrapper for the shift testbench.

  python3 scripts/scan_chains.py --level fdb_top --cells build/scan/cells.json \
      --sdc constraints/fdb_top.shift.sdc --out build/scan/fdb_top NETLIST...
"""
import argparse
import glob
import json
import os
import re
import sys

PACKAGE_CHAINS = {"fdb_cache": "CACHE_SCAN_CHAINS", "fdb_home": "HOME_SCAN_CHAINS",
                  "fdb_top": "SCAN_CHAINS"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.drivers = {}


def split_items(text):
    """Split a concatenation body at its top-level commas."""
    items, depth, current = [], 0, ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(current.strip())
            current = ""
            continue
        current += char
    if current.strip():
        items.append(current.strip())
    return items


def expand(expression, nets):
    """Return the bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in split_items(expression[1:expression.rindex("}")]):
            bits += expand(item, nets)
        return bits
    if expression.startswith("\\"):
        return [expression.split()[0]]
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if constant:
        return [f"1'b{value}" for value in constant.group(2).replace("_", "")]
    select = re.fullmatch(r"([\w$]+)\s*\[(\d+)(?::(\d+))?\]", expression)
    if select:
        name, high, low = select.group(1), int(select.group(2)), select.group(3)
        low = high if low is None else int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if expression in nets:
        high, low = nets[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def connections(body):
    """Return {pin: expression} of a named port list."""
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        open_at = body.index("(", start)
        pin = body[start + 1:open_at].strip()
        depth, index, escaped = 0, open_at, False
        while True:
            char = body[index]
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = body[open_at + 1:index]
        position = index + 1


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
        module = Module(match.group(1))
        statements = match.group(2).split(";")[1:]
        nets = {}
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                kind, high, low, name = declaration.groups()
                if high is not None:
                    nets[name] = (int(high), int(low))
                if kind != "wire":
                    module.ports[name] = (kind, None if high is None else (int(high), int(low)))
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                module.instances.append(("assign", f"assign {assign.group(1)}",
                                         {"Y": assign.group(1), "A": assign.group(2)}))
                continue
            instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if instance:
                cell, name, body = instance.groups()
                module.instances.append((cell, name, connections(body)))
        module.nets = nets
        modules[module.name] = module


def macro_ports(paths):
    """Port directions and widths of the SRAM models."""
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        name = re.search(r"module\s+(\w+)", text).group(1)
        ports[name] = {port: (kind, (int(high), int(low)) if high else None)
                       for kind, high, low, port in re.findall(
                           r"(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text)}
    return ports


class Design:
    def __init__(self, modules, kinds, macros, top):
        self.modules = modules
        self.kinds = dict(kinds)
        self.kinds["assign"] = {"kind": "buffer", "input": "A", "output": "Y", "invert": False,
                                "outputs": ["Y"]}
        self.macros = macros
        self.top = top
        for module in modules.values():
            self.index_drivers(module)

    def pin_bits(self, cell, pin, bits):
        """Name each bit of an instance pin as a net of the cell's own module."""
        if cell not in self.modules:
            return [pin] * len(bits)
        kind, width = self.modules[cell].ports[pin]
        if width is None:
            return [pin]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{pin}[{index}]" for index in range(high, low + step, step)]

    def outputs(self, cell):
        if cell in self.modules:
            return [port for port, (kind, _) in self.modules[cell].ports.items() if kind == "output"]
        if cell in self.macros:
            return [port for port, (kind, _) in self.macros[cell].items() if kind == "output"]
        if cell in self.kinds:
            return self.kinds[cell].get("outputs", [])
        raise SystemExit(f"scan_chains: no model or netlist for cell {cell}")

    def index_drivers(self, module):
        module.bits = []
        for number, (cell, name, pins) in enumerate(module.instances):
            expanded = {pin: expand(expression, module.nets) for pin, expression in pins.items()}
            module.bits.append(expanded)
            for pin in self.outputs(cell):
                if pin not in expanded:
                    continue
                inner = self.pin_bits(cell, pin, expanded[pin])
                for net, inner_net in zip(expanded[pin], inner):
                    if net in module.drivers:
                        raise SystemExit(f"scan_chains: {module.name} net {net} has two drivers")
                    module.drivers[net] = (number, inner_net)

    def port_connection(self, path, net):
        """Follow an input port net of the instance at path out to its parent's net."""
        parent = self.module_at(path[:-1])
        number = path[-1]
        cell, _, _ = parent.instances[number]
        pin = net.split("[")[0]
        bits = parent.bits[number].get(pin, [])
        inner = self.pin_bits(cell, pin, bits)
        if net not in inner:
            return None
        return bits[inner.index(net)]

    def module_at(self, path):
        module = self.modules[self.top]
        for number in path:
            module = self.modules[module.instances[number][0]]
        return module

    def path_name(self, path):
        names = []
        module = self.modules[self.top]
        for number in path:
            names.append(module.instances[number][1].lstrip("\\"))
            module = self.modules[module.instances[number][0]]
        return names

    def instance_name(self, path, number):
        module = self.module_at(path)
        return ".".join(self.path_name(path) + [module.instances[number][1].lstrip("\\")])

    def driver(self, path, net):
        """Return (path, number, output net) of the net's driver, crossing boundaries."""
        while True:
            module = self.module_at(path)
            if net in module.drivers:
                number, inner = module.drivers[net]
                cell = module.instances[number][0]
                if cell in self.modules:
                    path = path + (number,)
                    net = inner
                    continue
                return path, number, inner
            kind = module.ports.get(net.split("[")[0], ("wire", None))[0]
            if kind == "input" and path:
                outer = self.port_connection(path, net)
                if outer is None:
                    return path, None, f"unconnected port {net}"
                path, net = path[:-1], outer
                continue
            if kind == "input":
                return path, None, f"port {net}"
            return path, None, f"undriven net {net}"

    def trace_clock(self, path, net, memo):
        """Return the clock port that drives a clock pin, and its inversion."""
        key = (path, net)
        if key in memo:
            return memo[key]
        where, number, pin = self.driver(path, net)
        if number is None:
            result = (pin.replace("port ", "") if pin.startswith("port ") else f"({pin})", False)
        else:
            module = self.module_at(where)
            cell = module.instances[number][0]
            kind = self.kinds.get(cell, {"kind": "macro"})
            if kind["kind"] in ("buffer", "clock_gate"):
                source = module.bits[number].get(kind["input"], [None])[0]
                name, inverted = self.trace_clock(where, source, memo) if source else ("(open)", False)
                result = (name, inverted != kind["invert"])
            else:
                result = (f"({cell})", False)
        memo[key] = result
        return result

    def trace_chain(self, port_net, clock_memo, seen):
        """Trace back from a scan_out net. Return the chain's description."""
        chain = {"flops": 0, "invert": False, "latches": 0, "buffers": 0, "clocks": set(),
                 "blocks": set(), "start": None, "fault": None, "last": None}
        path, net = (), port_net
        while True:
            where, number, pin = self.driver(path, net)
            if number is None:
                if pin.startswith("port ") and not where:
                    chain["start"] = pin.replace("port ", "")
                else:
                    chain["fault"] = f"{pin} feeds {chain['last'] or 'scan_out'}"
                return chain
            module = self.module_at(where)
            cell = module.instances[number][0]
            kind = self.kinds.get(cell, {"kind": "macro"})
            name = self.instance_name(where, number)
            if kind["kind"] == "buffer":
                chain["buffers"] += 1
            elif kind["kind"] == "latch":
                chain["latches"] += 1
            elif kind["kind"] == "scan_flop" and pin == kind["output"]:
                if (where, number) in seen:
                    chain["fault"] = f"{name} is reached twice"
                    return chain
                seen.add((where, number))
                chain["flops"] += 1
                chain["blocks"].add(self.path_name(where)[0] if where else self.top)
                clock, inverted = self.trace_clock(where, module.bits[number][kind["clock"]][0], clock_memo)
                chain["clocks"].add(clock + (" falling" if inverted != kind["falling"] else ""))
            else:
                chain["fault"] = f"{cell} {name} feeds {chain['last'] or 'scan_out'}"
                return chain
            chain["invert"] ^= kind["invert"]
            chain["last"] = name
            path, net = where, module.bits[number][kind["input"]][0]

    def count_scan_flops(self, module=None):
        module = module or self.modules[self.top]
        total = 0
        for cell, _, _ in module.instances:
            if cell in self.modules:
                total += self.count_scan_flops(self.modules[cell])
            elif self.kinds.get(cell, {}).get("kind") == "scan_flop":
                total += 1
        return total


def package_chains(level):
    with open("rtl/fdb_pkg.sv") as handle:
        text = handle.read()
    values = {name: expression for name, expression in
              re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text)}

    def value(name):
        expression = values[name]
        for other in sorted(values, key=len, reverse=True):
            if re.search(r"\b" + other + r"\b", expression):
                expression = re.sub(r"\b" + other + r"\b", str(value(other)), expression)
        return int(eval(expression))
    return value(PACKAGE_CHAINS[level])


def shift_settings(sdc):
    """Clock ports and case analysis values of the shift constraints."""
    with open(sdc) as handle:
        text = handle.read()
    clocks = []
    for ports in re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?([^}\]]+)\}?\]", text):
        clocks += ports.split()
    cases = {}
    for value, ports in re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text):
        for port in ports.split():
            cases[port] = value
    return clocks, cases


def write_wrapper(design, level, chains, clocks, cases, path):
    module = design.modules[level]
    count = len(chains)
    lines = ["// Shift testbench collateral of " + level, "", "`timescale 1ns/1ps", "",
             "package scan_level_pkg;", "",
             f"  localparam int CHAINS = {count};",
             f"  localparam int MAX_LENGTH = {max(chain['flops'] for chain in chains)};",
             "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["flops"]) for chain in chains) + "};",
             "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(int(chain["invert"])) for chain in chains) + "};",
             "", "endpackage", "",
             "module scan_dut (",
             "  input clock,",
             f"  input [{count - 1}:0] scan_in,",
             f"  output [{count - 1}:0] scan_out",
             ");", "",
             f"  {level} u_level ("]
    hookups = []
    for port, (kind, width) in module.ports.items():
        if port in ("scan_in", "scan_out"):
            hookups.append(f"    .{port}({port})")
        elif kind == "output":
            hookups.append(f"    .{port}()")
        elif port in clocks:
            hookups.append(f"    .{port}(clock)")
        elif port in cases:
            hookups.append(f"    .{port}(1'b{cases[port]})")
        elif port.endswith("rst_n"):
            hookups.append(f"    .{port}(1'b1)")
        else:
            hookups.append(f"    .{port}('0)")
    lines += [",\n".join(hookups), "  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    os.makedirs(arguments.out, exist_ok=True)

    # Read the netlists and the cell kinds
    with open(arguments.cells) as handle:
        kinds = json.load(handle)
    modules = {}
    for path in arguments.netlists:
        print(f"scan_chains: reading {path}", flush=True)
        read_netlist(path, modules)
    if arguments.level not in modules:
        sys.exit(f"scan_chains: no module {arguments.level} in the netlists")
    design = Design(modules, kinds, macro_ports(sorted(glob.glob("rtl/macros/*.sv"))), arguments.level)
    top = modules[arguments.level]

    # Trace each chain back from its scan_out bit
    kind, width = top.ports["scan_out"]
    count = width[0] - width[1] + 1
    clock_memo, seen, chains, faults = {}, set(), [], []
    for chain_number in range(count):
        chain = design.trace_chain(f"scan_out[{chain_number}]", clock_memo, seen)
        if not chain["fault"] and chain["start"] != f"scan_in[{chain_number}]":
            chain["fault"] = f"starts at {chain['start']}, not scan_in[{chain_number}]"
        if not chain["fault"] and len(chain["clocks"]) != 1:
            chain["fault"] = "mixes clocks " + " and ".join(sorted(chain["clocks"]))
        if not chain["fault"] and chain["flops"] == 0:
            chain["fault"] = "holds no scan flop"
        if chain["fault"]:
            faults.append(f"chain {chain_number}: {chain['fault']}")
        chains.append(chain)

    # Hold the level to its package chain count and every scan flop to one chain
    planned = package_chains(arguments.level)
    if count != planned:
        faults.append(f"{count} chains where fdb_pkg gives {planned}")
    total = design.count_scan_flops()
    on_chains = sum(chain["flops"] for chain in chains)
    if total != on_chains:
        faults.append(f"{total - on_chains} of {total} scan flops lie on no chain traced from scan_out")

    # Write the table, the faults and the testbench collateral
    clocks, cases = shift_settings(arguments.sdc)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for chain_number, chain in enumerate(chains):
            clock = ",".join(sorted(chain["clocks"])).replace(" ", "_") or "-"
            blocks = ",".join(sorted(chain["blocks"])) or "-"
            handle.write(f"{chain_number} {clock} {blocks} {chain['flops']} {int(chain['invert'])} "
                         f"{chain['buffers']} {chain['latches']} {'fault' if chain['fault'] else 'ok'}\n")
    with open(os.path.join(arguments.out, "faults.txt"), "w") as handle:
        handle.write("".join(fault + "\n" for fault in faults))
    write_wrapper(design, arguments.level, chains, clocks, cases,
                  os.path.join(arguments.out, "scan_level.sv"))
    print(f"scan_chains: {arguments.level}: {count} chains, {on_chains} of {total} scan flops, "
          f"lengths {min(c['flops'] for c in chains)} to {max(c['flops'] for c in chains)}, "
          f"shift with {', '.join(f'{p}={v}' for p, v in sorted(cases.items()))}")
    for fault in faults:
        print(f"scan_chains: {arguments.level}: {fault}")


if __name__ == "__main__":
    main()
