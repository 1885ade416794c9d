#!/usr/bin/env python3
"""Scan shift simulation of a kerria_icu netlist against its scan chain list."""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import time

SCAN_PORTS = 16
SCAN_CELL = re.compile(r"^SDFH")
NOISE = "scan_noise"

# Pins that scan_en masks in shift mode: they are driven from a noise source in the scan cone
MASKED_PINS = [(re.compile(r"^SDFH"), "D"), (re.compile(r"^ICG"), "ENA")]

STATEMENT = re.compile(
    r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.MULTILINE)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.MULTILINE)
CHAIN_HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


class CheckFailure(Exception):
    pass


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckFailure(f"chain list {path} does not exist")
    chains = {}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = CHAIN_HEADER.match(line)
            if header:
                index = int(header.group(1))
                if index in chains:
                    raise CheckFailure(f"{path}:{number}: chain {index} listed twice")
                chain = {"index": index, "clock": header.group(2), "count": int(header.group(3)),
                         "scan_in": header.group(4), "scan_out": header.group(5), "flops": []}
                chains[index] = chain
            elif line[0].isspace() and chain is not None:
                chain["flops"].append(line.strip())
            else:
                raise CheckFailure(f"{path}:{number}: unexpected line: {line.rstrip()}")
    if not chains:
        raise CheckFailure(f"chain list {path} holds no chain")
    return chains


# Netlist: ports, vector widths, assigns and instances with their pin connections
class Netlist:

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckFailure(f"netlist {path} does not exist")
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.widths = {}
        for kind, high, low, name in DECLARATION.findall(self.text):
            bits = (int(high), int(low)) if high else None
            if kind != "wire":
                self.ports[name] = (kind, abs(int(high) - int(low)) + 1 if high else 1)
            if bits:
                self.widths[name] = bits
        module = re.search(r"^\s*module\s+(\w+)", self.text, re.MULTILINE)
        if not module:
            raise CheckFailure(f"netlist {path} holds no module")
        self.module = module.group(1)
        self.instances = []
        for match in STATEMENT.finditer(self.text):
            cell, token, pins = match.groups()
            if cell in KEYWORDS:
                continue
            connections = {pin: self.nets(expression) for pin, expression in PIN.findall(pins)}
            self.instances.append({"cell": cell, "token": token, "name": plain_name(token),
                                   "pins": connections, "empty": pins.strip() == ""})
        if not self.instances:
            raise CheckFailure(f"netlist {path} holds no cell instance")
        self.assigns = [(self.nets(left), self.nets(right)) for left, right in ASSIGN.findall(self.text)]

    def nets(self, expression):
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            return [net for part in expression[1:-1].split(",") for net in self.nets(part)]
        if not expression:
            return []
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        part = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", expression)
        if part:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if expression in self.widths:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def file_digest(paths, extra=""):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        digest.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def write_if_changed(path, text):
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


# Cell models from the Liberty functions, one expression per output
LIBERTY_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*+^()&|])")


class LibertyExpression:
    """Liberty boolean function to a fully parenthesized Verilog expression."""

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = LIBERTY_TOKEN.match(text, position)
            if not match:
                raise CheckFailure(f"cannot read Liberty function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.verilog = self.sum()
        if self.index != len(self.tokens):
            raise CheckFailure(f"cannot read Liberty function '{text}'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        self.index += 1
        return self.tokens[self.index - 1]

    def sum(self):
        terms = [self.product()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    # a blank between two operands is an AND as well
    def product(self):
        factors = [self.xor()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def xor(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary(self):
        token = self.take()
        if token == "!":
            value = "~" + self.unary()
        elif token == "(":
            value = self.sum()
            if self.take() != ")":
                raise CheckFailure("unbalanced Liberty function")
            value = value if value.startswith("(") else "(" + value + ")"
        elif token in ("0", "1"):
            value = "1'b" + token
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckFailure(f"unexpected '{token}' in a Liberty function")
        else:
            value = token
        while self.peek() == "'":
            self.take()
            value = "~" + value
        return value


def read_liberty_cells(paths, skipped):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            stack = []
            for line in handle:
                opened = group.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    if depth == 1 and kind == "cell":
                        cell = {"pins": {}, "state": None, "attributes": {}} if name not in skipped else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and depth == 2:
                        if kind == "pin":
                            cell["pins"][name] = {}
                        elif kind in ("ff", "latch", "statetable"):
                            cell["state"] = {"kind": kind, "names": [part.strip() for part in name.split(",")]}
                    stack.append((kind, name))
                elif cell is not None and depth == 2:
                    found = attribute.match(line)
                    if found:
                        cell["attributes"][found.group(1)] = found.group(2).strip()
                elif cell is not None and depth == 3:
                    found = attribute.match(line)
                    if found:
                        kind, name = stack[-1]
                        if kind == "pin":
                            cell["pins"][name][found.group(1)] = found.group(2).strip()
                        elif kind in ("ff", "latch"):
                            cell["state"][found.group(1)] = found.group(2).strip()
                depth += line.count("{") - line.count("}")
                while len(stack) > depth:
                    stack.pop()
                if depth <= 1:
                    cell = None
    return cells


# A function that is a multiplexer of two literals (a scan flop's next state) is written as one,
# which halves the simulator's code for the flops.
def simplified(expression):
    python = expression.replace("1'b0", "0").replace("1'b1", "1")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
    if not 0 < len(names) <= 8:
        return expression

    def table(fixed):
        rows = []
        free = [name for name in names if name not in fixed]
        for row in range(1 << len(free)):
            values = dict(fixed, **{name: (row >> bit) & 1 for bit, name in enumerate(free)})
            rows.append(eval(python, {"__builtins__": {}}, values) & 1)
        return free, rows

    def literal(fixed):
        free, rows = table(fixed)
        if all(rows) or not any(rows):
            return f"1'b{rows[0]}"
        for bit, name in enumerate(free):
            pattern = [(row >> bit) & 1 for row in range(len(rows))]
            if rows == pattern:
                return name
            if rows == [1 - value for value in pattern]:
                return "~" + name
        return None

    if literal({}) is not None:
        return literal({})
    for name in names:
        high, low = literal({name: 1}), literal({name: 0})
        if high is not None and low is not None:
            return f"({name} ? {high} : {low})"
    return expression


def edge_of(signal):
    expression = LibertyExpression(signal).verilog
    if re.fullmatch(r"\w+", expression):
        return "posedge " + expression, expression
    if re.fullmatch(r"~\w+", expression):
        return "negedge " + expression[1:], expression
    raise CheckFailure(f"clock '{signal}' is no pin")


def cell_module(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, values in pins.items() if values.get("direction") == "input")
    outputs = sorted(pin for pin, values in pins.items() if values.get("direction") == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
    state = cell["state"]
    if state is not None and state["kind"] == "statetable":
        return clock_gate_module(name, cell, lines)
    if state is not None:
        true_name, inverse_name = state["names"]
        lines.append(f"  reg {true_name};")
        lines.append(f"  wire {inverse_name};")
        clear = LibertyExpression(state["clear"]).verilog if "clear" in state else None
        preset = LibertyExpression(state["preset"]).verilog if "preset" in state else None
        if clear:
            lines.append(f"  wire clear = {clear};")
        if preset:
            lines.append(f"  wire preset = {preset};")
        if state["kind"] == "ff":
            clock, _ = edge_of(state["clocked_on"])
            events = [clock] + (["posedge clear"] if clear else []) + (["posedge preset"] if preset else [])
            lines.append(f"  always @({' or '.join(events)})")
            update = f"{true_name} <= {simplified(LibertyExpression(state['next_state']).verilog)};"
            assign_clear, assign_preset = f"{true_name} <= 1'b0;", f"{true_name} <= 1'b1;"
        else:
            _, enable = edge_of(state["enable"])
            lines.append("  always @*")
            update = f"if ({enable}) {true_name} = {simplified(LibertyExpression(state['data_in']).verilog)};"
            assign_clear, assign_preset = f"{true_name} = 1'b0;", f"{true_name} = 1'b1;"
        if clear and preset:
            lines += [f"    if (clear) {assign_clear}", f"    else if (preset) {assign_preset}", f"    else {update}"]
            both = {"L": "1'b0", "H": "1'b1"}.get(state.get("clear_preset_var2"), f"~{true_name}")
            lines.append(f"  assign {inverse_name} = clear && preset ? {both} : ~{true_name};")
        elif clear or preset:
            lines += [f"    if ({'clear' if clear else 'preset'}) {assign_clear if clear else assign_preset}",
                      f"    else {update}"]
            lines.append(f"  assign {inverse_name} = ~{true_name};")
        else:
            lines.append(f"    {update}")
            lines.append(f"  assign {inverse_name} = ~{true_name};")
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            return None
        lines.append(f"  assign {pin} = {simplified(LibertyExpression(function).verilog)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Integrated clock gate: the enable latch is open while the clock is low
def clock_gate_module(name, cell, lines):
    if cell["attributes"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
        return None
    roles = {}
    for pin, values in cell["pins"].items():
        for role in ("clock", "enable", "test", "out"):
            if values.get(f"clock_gate_{role}_pin") == "true":
                roles[role] = pin
    if len(roles) != 4:
        return None
    lines += ["  reg enable;", "  always @*",
              f"    if (!{roles['clock']}) enable = {roles['enable']} | {roles['test']};",
              f"  assign {roles['out']} = {roles['clock']} & enable;", "endmodule"]
    return "\n".join(lines) + "\n"


def cell_models(path, liberty, own):
    if not liberty:
        raise CheckFailure("no Liberty file given for the cell models")
    for library in liberty:
        if not os.path.isfile(library):
            raise CheckFailure(f"Liberty file {library} does not exist")
        if not re.search(r"\.lib(\.gz)?$", library):
            raise CheckFailure(f"{library} is no Liberty file")
    if os.path.abspath(path) in {os.path.abspath(library) for library in liberty}:
        raise CheckFailure(f"cell models {path} would overwrite a Liberty file")
    stamp = path + ".sum"
    with open(__file__) as handle:
        key = file_digest(liberty, " ".join(sorted(own)) + handle.read())
    if os.path.isfile(path) and os.path.isfile(stamp) and open(stamp).read() == key:
        return path
    found = read_liberty_cells(liberty, set(own))
    modules = {name: cell_module(name, cell) for name, cell in found.items()}
    text = ["// Generated by checks/scan_shift.py from the Liberty functions of:"]
    text += [f"//   {os.path.basename(library)}" for library in liberty]
    skipped = sorted(name for name, module in modules.items() if module is None)
    if skipped:
        text.append(f"// Without a model: {' '.join(skipped)}")
    text.append("// Do not edit.\n")
    text += [modules[name] for name in sorted(modules) if modules[name] is not None]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(text))
    os.replace(path + ".new", path)
    with open(stamp, "w") as handle:
        handle.write(key)
    return path


def port_directions(paths):
    """Pin directions of every module in the given Verilog files."""
    directions = {}
    module = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
    segment = re.compile(r"\b(input|output|inout)\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\))", re.DOTALL)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in module.findall(text):
            pins = {}
            for direction, names in segment.findall(re.sub(r"\[[^\]]*\]", " ", body)):
                for word in re.findall(r"[A-Za-z_]\w*", names):
                    if word not in ("logic", "wire", "reg", "signed", "unsigned"):
                        pins[word] = direction
            directions[name] = pins
    return directions


def masked_pin(cell):
    for pattern, pin in MASKED_PINS:
        if pattern.match(cell):
            return pin
    return None


# Scan cone: every cell that drives a scan flop's SI, SE or clock, or a scan output, with its own inputs.
# D and ENA, which scan_en masks in shift mode, come from a noise input instead, so that a flop or
# clock gate whose SE is not asserted takes wrong bits rather than the functional logic's.
def scan_cone(netlist, directions):
    driver = {}
    for number, instance in enumerate(netlist.instances):
        pins = directions.get(instance["cell"], {})
        for pin, nets in instance["pins"].items():
            if pins.get(pin) == "output":
                for net in nets:
                    driver[net] = number
    aliases = {}
    for left, right in netlist.assigns:
        for position, net in enumerate(left):
            aliases[net] = [right[position]] if len(left) == len(right) else right

    kept = set()
    pending = [f"scan_out[{index}]" for index in range(SCAN_PORTS)]
    for number, instance in enumerate(netlist.instances):
        if SCAN_CELL.match(instance["cell"]):
            kept.add(number)
            pending += [net for pin, nets in instance["pins"].items() if pin != "D" for net in nets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending += aliases.get(net, [])
        number = driver.get(net)
        if number is None or number in kept:
            continue
        kept.add(number)
        instance = netlist.instances[number]
        masked = masked_pin(instance["cell"])
        pins = directions[instance["cell"]]
        pending += [net for pin, nets in instance["pins"].items()
                    if pin != masked and pins.get(pin) != "output" for net in nets]
    return kept


# The simulated netlist, with short names: the long ones of the layout make the simulator's C++
# several times larger and slower to compile.
def write_simulated(netlist, kept, masked, path):
    names = {}

    def net_name(net):
        if net.startswith("1'b") or net in netlist.ports or re.sub(r"\[\d+\]$", "", net) in netlist.ports:
            return net
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    body = []
    taps = {}
    for number in sorted(kept):
        instance = netlist.instances[number]
        pin_mask = masked_pin(instance["cell"]) if masked else None
        connections = []
        for pin, nets in instance["pins"].items():
            if pin == pin_mask:
                mapped = [NOISE]
            else:
                mapped = [net_name(net) for net in nets]
            expression = mapped[0] if len(mapped) == 1 else "{" + ", ".join(mapped) + "}"
            connections.append(f".{pin}({expression})")
        body.append(f"  {instance['cell']} c{number} ({', '.join(connections)});")
        if SCAN_CELL.match(instance["cell"]):
            taps[instance["name"]] = f"c{number}"
    for left, right in netlist.assigns:
        left = [net_name(net) for net in left]
        right = [net_name(net) for net in right]
        if len(left) == len(right):
            body += [f"  assign {target} = {source};" for target, source in zip(left, right)]
        else:
            raise CheckFailure(f"assign of {len(right)} bits to {len(left)} in {netlist.path}")

    ports = list(netlist.ports) + ([NOISE] if masked else [])
    lines = [f"// Generated by checks/scan_shift.py from {netlist.path}"
             + (f": the scan path, with the pins that scan_en masks on {NOISE}." if masked else ".")
             + " Do not edit.",
             f"module {netlist.module} ({', '.join(ports)});"]
    for port, (direction, _width) in netlist.ports.items():
        bits = netlist.widths.get(port)
        lines.append(f"  {direction} {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{port};")
    if masked:
        lines.append(f"  input {NOISE};")
    lines += [f"  wire {name};" for name in names.values()]
    write_if_changed(path, "\n".join(lines + body + ["endmodule"]) + "\n")
    return taps


def prepare(args, chains, netlist, failures):
    os.makedirs(args.work, exist_ok=True)
    ports = netlist.ports

    # Scan ports and clocks
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in ports:
            raise CheckFailure(f"netlist has no port {port}")
    if ports["scan_in"][1] != SCAN_PORTS or ports["scan_out"][1] != SCAN_PORTS:
        raise CheckFailure(f"netlist has {ports['scan_in'][1]} scan inputs, {SCAN_PORTS} expected")
    for index, chain in sorted(chains.items()):
        if index >= SCAN_PORTS:
            failures.append(f"chain list names chain {index}, the netlist has scan ports 0 to {SCAN_PORTS - 1}")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            failures.append(f"chain {index} is listed on {chain['scan_in']} and {chain['scan_out']}")
        if chain["clock"] not in ports or ports[chain["clock"]][0] != "input":
            failures.append(f"chain {index} is listed on clock {chain['clock']}, which is no input port")
        if chain["count"] != len(chain["flops"]):
            failures.append(f"chain {index} header gives {chain['count']} flops, {len(chain['flops'])} listed")

    # Models: the project's own, the rest from Liberty. Cells without pins (taps, fill) are left out.
    own = port_directions(args.model)
    models = cell_models(args.cells or os.path.join(args.work, "cells.v"), args.liberty, own)
    directions = port_directions([models]) | own
    missing = sorted({instance["cell"] for instance in netlist.instances
                      if not instance["empty"] and instance["cell"] not in directions})
    if missing:
        raise CheckFailure(f"no simulation model for {', '.join(missing)}")
    if args.full:
        kept = {number for number, instance in enumerate(netlist.instances) if not instance["empty"]}
    else:
        kept = scan_cone(netlist, directions)
    simulated = os.path.join(args.work, "netlist.v")
    short_names = write_simulated(netlist, kept, not args.full, simulated)

    # One tap per scan flop of the netlist
    taps = sorted(short_names.items(), key=lambda item: int(item[1][1:]))
    if not taps:
        raise CheckFailure("netlist holds no scan flop")
    tap_of = {name: index for index, (name, _short) in enumerate(taps)}
    lines = [f"// Generated by checks/scan_shift.py from {netlist.path}. Do not edit.",
             f"localparam int FLOPS = {len(taps)};", "bit flop_qn [FLOPS];", "",
             "function automatic void sample_flops();"]
    lines += [f"  flop_qn[{index}] = dut.{short}.QN;" for index, (_name, short) in enumerate(taps)]
    lines.append("endfunction")
    write_if_changed(os.path.join(args.work, "scan_taps.svh"), "\n".join(lines) + "\n")

    # Chain map for the testbench, and coverage of the scan flops
    listed = {}
    map_lines = []
    tap_lines = []
    for index in range(SCAN_PORTS):
        chain = chains.get(index, {"flops": []})
        map_lines.append(f"{index} {len(chain['flops'])}")
        for position, name in enumerate(chain["flops"]):
            tap_lines.append(str(tap_of.get(name, -1)))
            listed.setdefault(name, []).append(f"{index}:{position}")
    heading = f"# Generated by checks/scan_shift.py from {args.chains}: length of each chain, then the taps in order"
    write_if_changed(os.path.join(args.work, "chain_map.txt"), "\n".join([heading] + map_lines + tap_lines) + "\n")
    unknown = sorted(name for name in listed if name not in tap_of)
    twice = sorted(name for name, places in listed.items() if len(places) > 1)
    absent = sorted(name for name in tap_of if name not in listed)
    if unknown:
        failures.append(f"{len(unknown)} listed flops are no scan flop of the netlist, first {unknown[0]}")
    if twice:
        failures.append(f"{len(twice)} flops are listed more than once, first {twice[0]} at {listed[twice[0]]}")
    if absent:
        failures.append(f"{len(absent)} scan flops of the netlist are on no chain, first {absent[0]}")
    return args.model + [models, simulated, args.testbench], len(taps), len(kept)


# Runs a command in a process group of its own, so that a timeout ends its children too
def run_logged(command, log, timeout):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def build(args, sources):
    obj = os.path.join(args.work, "obj")
    binary = os.path.join(obj, "Vscan_shift_tb")
    command = [args.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-dfg", "-CFLAGS", "-O0",
               "--top-module", "scan_shift_tb", "-j", str(args.jobs), "-Mdir", obj, f"-I{args.work}"] + sources
    stamp = os.path.join(args.work, "build.sum")
    key = file_digest(sources + [os.path.join(args.work, "scan_taps.svh")], " ".join(command))
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        return binary, None
    if os.path.isfile(stamp):
        os.remove(stamp)
    shutil.rmtree(obj, ignore_errors=True)
    log = os.path.join(args.work, "build.log")
    start = time.monotonic()
    status = run_logged(command, log, args.build_timeout)
    if status is None:
        raise CheckFailure(f"build ran past {args.build_timeout} s, see {log}")
    if status != 0 or not os.path.isfile(binary):
        raise CheckFailure(f"build failed with exit code {status}, see {log}")
    with open(stamp, "w") as handle:
        handle.write(key)
    return binary, time.monotonic() - start


def simulate(args, binary):
    log = os.path.join(args.work, "run.log")
    command = [binary, f"+chains={os.path.join(args.work, 'chain_map.txt')}", f"+seed={args.seed}"]
    start = time.monotonic()
    status = run_logged(command, log, args.run_timeout)
    if status is None:
        raise CheckFailure(f"simulation ran past {args.run_timeout} s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if status != 0 or "DONE" not in lines:
        raise CheckFailure(f"simulation ended with exit code {status} before its report, see {log}")
    results = {}
    for line in lines:
        words = line.split("positions", 1)[0].split()
        if words and words[0] == "CHAIN":
            fields = dict(zip(words[2::2], words[3::2]))
            result = {key: int(fields[key]) for key in
                      ("listed", "measured", "inversion", "output_errors", "compared", "flops_wrong")}
            result["positions"] = [tuple(int(value) for value in item.split(":"))
                                   for item in line.split("positions", 1)[1].split()]
            results[int(words[1])] = result
    return results, time.monotonic() - start


def judge(chains, results):
    """One (passed, line, details) per scan port."""
    verdicts = []
    for index in range(SCAN_PORTS):
        if index not in chains:
            verdicts.append((False, f"FAIL chain {index}: none listed for scan_in[{index}]: missing", []))
            continue
        chain = chains[index]
        flops = chain["flops"]
        listed = len(flops)
        title = f"chain {index} {chain['clock']} {listed} flops"
        if index not in results:
            verdicts.append((False, f"FAIL {title}: no result from the simulation", []))
            continue
        result = results[index]
        faults = []
        details = []
        if result["measured"] != listed:
            faults.append("length")
            if result["measured"] < 0:
                details.append("the first pattern bit never reached scan_out")
            else:
                details.append(f"the first pattern bit reached scan_out after {result['measured']} edges")
        if result["inversion"] != listed % 2:
            faults.append("inversion")
            details.append(f"scan_out is {'inverted' if result['inversion'] else 'not inverted'}, "
                           f"{listed} QN stages give {'inverted' if listed % 2 else 'not inverted'}")
        if result["output_errors"]:
            faults.append("output")
            details.append(f"{result['output_errors']} of {result['compared']} scan_out bits wrong")
        if result["flops_wrong"]:
            faults.append("order")
            places = ", ".join(f"{position} {flops[position]} ({errors} edges)"
                               for position, errors in result["positions"])
            details.append(f"{result['flops_wrong']} flops do not hold their listed position's bits, "
                           f"first {places}")
        if faults:
            verdicts.append((False, f"FAIL {title}: {' '.join(faults)}", details))
        else:
            verdicts.append((True, f"PASS {title}: length {listed}, "
                                   f"{'inverted' if listed % 2 else 'not inverted'}, "
                                   f"{result['compared']} scan_out bits and every flop as listed", []))
    return verdicts


def run_check(args):
    """Prints the report; returns (passed, failing chain lines, other failures)."""
    start = time.monotonic()
    failures = []
    try:
        chains = read_chains(args.chains)
        netlist = Netlist(args.netlist)
        sources, flop_count, cell_count = prepare(args, chains, netlist, failures)
        del netlist
        binary, build_seconds = build(args, sources)
        results, run_seconds = simulate(args, binary)
    except CheckFailure as error:
        print(f"FAIL scan shift: {error}")
        print(f"scan-shift: FAIL ({args.netlist}, {args.chains})")
        return False, [], [str(error)]

    verdicts = judge(chains, results)
    for passed, line, details in verdicts:
        print(line)
        for detail in details:
            print(f"    {detail}")
    for failure in failures:
        print(f"FAIL chain list: {failure}")
    failed = [line for passed, line, _details in verdicts if not passed]
    passed = not failed and not failures
    built = "build reused" if build_seconds is None else f"build {build_seconds:.0f} s"
    scope = "whole netlist" if args.full else "scan cone"
    print(f"scan-shift: {'PASS' if passed else 'FAIL'}, {len(verdicts) - len(failed)} of {len(verdicts)} chains pass, "
          f"{flop_count} scan flops, {cell_count} cells simulated ({scope}), {built}, "
          f"shift {run_seconds:.1f} s, {time.monotonic() - start:.0f} s in all")
    return passed, failed, failures


# Broken copies of a netlist and its chain list for the self-test
def inject(faults_path, netlist_path, chains_path, work):
    chains = read_chains(chains_path)
    with open(netlist_path) as handle:
        text = handle.read()
    cuts = []
    with open(faults_path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            kind, index, position = words[0], int(words[1]), int(words[2])
            if index not in chains or position + 1 >= len(chains[index]["flops"]):
                raise CheckFailure(f"fault '{line.strip()}' lies outside the chain list")
            flops = chains[index]["flops"]
            if kind == "swap":
                flops[position], flops[position + 1] = flops[position + 1], flops[position]
            elif kind == "drop":
                del flops[position]
                chains[index]["count"] -= 1
            elif kind == "cut":
                cuts.append(flops[position])
            else:
                raise CheckFailure(f"unknown fault kind {kind} in {faults_path}")

    # A cut ties the flop's SI low in the netlist
    for name in cuts:
        if re.fullmatch(r"[A-Za-z_][\w$]*", name):
            token = re.escape(name) + r"\b"
        else:
            token = re.escape("\\" + name) + r"\s"
        statement = re.compile(r"^([ \t]*SDFH\w+[ \t]+" + token + r"[^;]*?)\.SI\([^()]*\)", re.MULTILINE)
        text, count = statement.subn(lambda match: match.group(1) + ".SI(1'b0)", text, count=1)
        if count != 1:
            raise CheckFailure(f"cannot find the SI pin of {name} in {netlist_path}")

    os.makedirs(work, exist_ok=True)
    broken_netlist = os.path.join(work, "broken.v")
    broken_chains = os.path.join(work, "broken_chains.txt")
    write_if_changed(broken_netlist, f"// Generated by checks/scan_shift.py from {netlist_path} "
                                     f"with the faults of {faults_path}. Do not edit.\n" + text)
    lines = [f"# Generated by checks/scan_shift.py from {chains_path} with the faults of {faults_path}"]
    for index, chain in sorted(chains.items()):
        lines.append(f"chain {index} {chain['clock']} {chain['count']} {chain['scan_in']} {chain['scan_out']}")
        lines += [f"  {name}" for name in chain["flops"]]
    write_if_changed(broken_chains, "\n".join(lines) + "\n")
    return broken_netlist, broken_chains


def selftest(args):
    expected = {}
    with open(os.path.join(args.case, "expected.txt")) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                expected.setdefault(words[0], set()).update(words[1:])
    try:
        args.netlist, args.chains = inject(os.path.join(args.case, "faults.txt"), args.netlist, args.chains,
                                           args.work)
    except (CheckFailure, OSError) as error:
        print(f"scan-shift-selftest: FAIL, the broken case cannot be made: {error}")
        return False
    passed, failed, failures = run_check(args)

    # Exactly the expected chains fail, each at least on its expected faults
    found = {}
    for line in failed:
        match = re.match(r"FAIL chain (\d+) .*: ([a-z ]+)$", line)
        if match:
            found[match.group(1)] = set(match.group(2).split())
    if failures:
        found["list"] = set()
    problems = []
    if passed:
        problems.append("the broken case passed")
    for key in sorted(set(expected) | set(found)):
        if key not in found:
            problems.append(f"{key} did not fail")
        elif key not in expected:
            problems.append(f"{key} failed unexpectedly")
        elif not expected[key] <= found[key]:
            problems.append(f"chain {key} failed on {' '.join(sorted(found[key]))}, "
                            f"expected {' '.join(sorted(expected[key]))}")
    if problems:
        print(f"scan-shift-selftest: FAIL, {'; '.join(problems)}")
        return False
    summary = ", ".join(f"chain {key} ({' '.join(sorted(found[key]))})" if key.isdigit() else key
                        for key in sorted(found, key=lambda key: (not key.isdigit(), key.zfill(3))))
    print(f"scan-shift-selftest: PASS, the broken case failed as expected on {summary}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--cells", help="cell models from Liberty, shared between runs (default in --work)")
    parser.add_argument("--testbench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-timeout", type=int, default=600)
    parser.add_argument("--run-timeout", type=int, default=120)
    parser.add_argument("--full", action="store_true", help="simulate the whole netlist, not only the scan cone")
    parser.add_argument("--selftest", dest="case", help="broken case folder with faults.txt and expected.txt")
    args = parser.parse_args()
    if args.case:
        return 0 if selftest(args) else 1
    passed, _failed, _failures = run_check(args)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
