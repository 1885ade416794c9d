"""Bit-parallel simulation of a flat gate netlist, for finding nets by their function.

Each net holds one Python integer whose bit k is its value in vector k. Registers, clock
gates, macros and input ports are sources that the caller sets. Cell functions come from
the Liberty files' function strings.
"""

import gzip
import re


# Liberty: output pin functions of each cell
def read_liberty(paths, wanted):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell not in wanted or cell in functions:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
                functions[cell] = pins
                continue
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                stop = re.search(r"\n\s*(pin|bus)\s*\(", chunk)
                chunk = chunk[:stop.start()] if stop else chunk
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            functions[cell] = pins
    return functions


def compile_function(text):
    """Liberty function to a Python expression over pin values, with ~ masked later."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


# Netlist: instances with their pin connections
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = []
    assigns = []
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(low, high), max(low, high) + 1):
                    ports[f"{match.group(5)}[{bit}]"] = match.group(1)
            else:
                ports[match.group(5)] = match.group(1)
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            assigns.append((normal(match.group(1)), normal(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed netlist statement: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            if pin.group(2).strip():
                pins[pin.group(1)] = normal(pin.group(2))
        instances.append((cell, name.lstrip("\\"), pins))
    return instances, assigns, ports


def normal(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


class Simulation:
    def __init__(self, instances, assigns, functions, vectors):
        self.mask = (1 << vectors) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.gates = []
        self.driver = {}
        compiled = {}
        for cell, name, pins in instances:
            outputs = functions.get(cell, {})
            for pin, function in outputs.items():
                if pin in pins:
                    if function not in compiled:
                        compiled[function] = compile_function(function)
                    inputs = {p: n for p, n in pins.items() if p not in outputs}
                    self.gates.append((name, cell, pin, pins[pin], compiled[function], inputs))
                    self.driver[pins[pin]] = (name, cell, pin)
        self.assigns = assigns

    def set(self, net, value):
        self.values[net] = value & self.mask

    def run(self):
        """Evaluates every gate once all its inputs are known; returns the gates never reached."""
        consumers = {}
        missing = []
        for gate in self.gates:
            inputs = list(gate[5].values())
            unknown = {n for n in inputs if n not in self.values}
            missing.append(len(unknown))
            for net in unknown:
                consumers.setdefault(net, []).append(len(missing) - 1)
        for target, source in self.assigns:
            consumers.setdefault(source, []).append(("assign", target))
        ready = [index for index, count in enumerate(missing) if count == 0]
        while ready:
            item = ready.pop()
            if isinstance(item, tuple):
                net = item[1]
                if net in self.values:
                    continue
                self.values[net] = self.values[item_source(self.assigns, net)]
            else:
                name, cell, pin, net, code, inputs = self.gates[item]
                v = {p: self.values[n] for p, n in inputs.items()}
                self.values[net] = eval(code) & self.mask
            for consumer in consumers.get(net, []):
                if isinstance(consumer, tuple):
                    ready.append(consumer)
                else:
                    missing[consumer] -= 1
                    if missing[consumer] == 0:
                        ready.append(consumer)
        return [gate for gate, count in zip(self.gates, missing) if count > 0]


def item_source(assigns, target):
    for to, source in assigns:
        if to == target:
            return source
    raise KeyError(target)
