"""The routed top's netlist, read for its logic, and evaluated bit-parallel."""

import random
import re

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]+)\s*\)")
NET = re.compile(r"\\\S+\s|[^,\s{}]+")
CONSTANTS = {"1'h0": 0, "1'b0": 0, "1'h1": 1, "1'b1": 1}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    """output functions of each cell, and the names of the sequential ones"""
    text = open(path).read()
    functions, sequential = {}, set()
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, cell in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[cell.end():end]
        # the scan description repeats pins with other directions
        body = body.split("test_cell")[0]
        name = cell.group(1)
        if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
            sequential.add(name)
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            stop = body.find("\n    pin", pin.end())
            block = body[pin.end(): stop if stop > 0 else len(body)]
            function = re.search(r'function\s*:\s*"([^"]+)"', block)
            if re.search(r'direction\s*:\s*"?output', block):
                pins[pin.group(1)] = function.group(1) if function else None
        functions[name] = pins
    return functions, sequential


def read_lef_directions(paths):
    """the output pins of each macro in the LEF files given"""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


class Netlist:
    """cells by name with their pins, and each net's driving cell pin; a
    macro's bus pins are split into bits named PIN[index]"""

    def __init__(self, path, functions, sequential, macro_outputs):
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.functions = functions
        self.sequential = sequential
        for statement in body.split(";\n"):
            statement = statement.strip()
            if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign"):
                continue
            match = STATEMENT.match(statement + ";")
            if not match:
                raise SystemExit(f"unparsed statement: {statement[:120]}")
            master, name, pins_text = match.groups()
            name = clean(name)
            pins = {}
            for pin, text in PIN.findall(pins_text):
                if text.startswith("{"):
                    bits = [clean(net) for net in NET.findall(text[1:-1])]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                else:
                    pins[pin] = clean(text)
            self.cells[name] = (master, pins)
            if master in functions:
                outputs = functions[master]
            else:
                outputs = {pin for pin in pins if pin.split("[")[0] in macro_outputs.get(master, ())}
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_leaf(self, net):
        if net not in self.driver:
            return True
        master = self.cells[self.driver[net][0]][0]
        return master not in self.functions or master in self.sequential

    def leaf_key(self, net):
        """a name for a leaf that another netlist of the design shares: the
        port, the register or the macro pin that drives it"""
        if net in CONSTANTS:
            return CONSTANTS[net]
        if net not in self.driver:
            return net
        name, pin = self.driver[net]
        return f"{name}/{pin}"


class Evaluator:
    """Values of nets over WIDTH random vectors; a leaf's value comes from
    the bias function given, else from an even random draw."""

    def __init__(self, netlist, width, seed, leaf_values=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.leaf_values = leaf_values or {}
        self.values = {}
        self.compiled = {}
        for master, pins in netlist.functions.items():
            if master in netlist.sequential:
                continue
            self.compiled[master] = {pin: compile(compile_function(text), master, "eval")
                                     for pin, text in pins.items() if text}

    def leaf(self, net):
        key = self.netlist.leaf_key(net)
        if key == 0 or key == 1:
            return self.mask * key
        if key in self.leaf_values:
            return self.leaf_values[key] & self.mask
        return random.Random(f"{self.seed}:{key}").getrandbits(self.width)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.netlist.is_leaf(current):
                self.values[current] = self.leaf(current)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            outputs = self.netlist.functions[master]
            if pin not in self.compiled.get(master, {}):
                raise SystemExit(f"no function for {master} pin {pin}")
            inputs = {p: n for p, n in pins.items() if p not in outputs}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.compiled[master][pin], {"MASK": self.mask, "v": values}) & self.mask
            stack.pop()
        return self.values[net]


def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!*+^()&|']|\S", text)


def compile_function(text):
    """a Liberty function as a Python expression over v[pin] and MASK"""
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expression()
            take()
            result = f"({inner})"
        else:
            result = {"0": "0", "1": "MASK"}.get(token, f"v['{token}']")
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def product():
        result = primary()
        while peek() in ("*", "&") or peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    return expression()


def bus_leaves(netlist, rng, width, skip=()):
    """Register buses drawn with a zero run at each end of random length in
    every vector, so that the partial and whole zero tests of counters and
    fields are seen as often as any other value."""
    buses = {}
    for name, (master, pins) in netlist.cells.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]\$\w+", name)
        if master in netlist.sequential and "Q" in pins and match and name not in skip:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = f"{name}/Q"
    leaves = {}
    for bus in sorted(buses):
        bits = buses[bus]
        size = max(bits) + 1
        allowed = [0] * size
        for vector in range(width):
            high = rng.randrange(size + 1)
            low = rng.randrange(high + 1) if rng.random() < 0.5 else 0
            for bit in range(low, high):
                allowed[bit] |= 1 << vector
        for bit, key in bits.items():
            leaves[key] = rng.getrandbits(width) & allowed[bit]
    return leaves
