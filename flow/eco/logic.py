"""Bit-parallel evaluation of a synthesized netlist from its Liberty functions."""

import random
import re


def read_functions(liberty_path):
    text = open(liberty_path).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        start = cell.end()
        end = text.find("\n  cell", start)
        end = len(text) if end < 0 else end
        body = text[start:end]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            stop = body.find("\n    pin", pin.end())
            block = body[pin.end(): stop if stop > 0 else len(body)]
            function = re.search(r'function\s*:\s*"([^"]+)"', block)
            if function and re.search(r"direction\s*:\s*\"?output", block):
                pins[pin.group(1)] = function.group(1)
        functions[cell.group(1)] = pins
    return functions


def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!*+^()&|']|\S", text)


def compile_function(text):
    """Python expression over pin names and MASK."""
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
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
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


class Evaluator:
    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.compiled = {}
        for cell, pins in functions.items():
            self.compiled[cell] = {pin: compile(compile_function(f), cell, "eval") for pin, f in pins.items()}
        self.values = {}

    def leaf_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            signature_leaf = self.netlist.leaf_key(current)
            if signature_leaf is not None:
                if isinstance(signature_leaf, tuple):
                    self.values[current] = self.mask if signature_leaf[1] else 0
                else:
                    self.values[current] = self.leaf_value(signature_leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            missing = [n for p, n in pins.items() if p not in self.netlist.output_pins and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[n] for p, n in pins.items() if p not in self.netlist.output_pins}
            expression = self.compiled[master][pin]
            self.values[current] = eval(expression, {"MASK": self.mask, "v": inputs}) & self.mask
            stack.pop()
        return self.values[net]
