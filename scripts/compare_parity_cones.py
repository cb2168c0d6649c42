#!/usr/bin/env python3
"""XOR gates of the heap parity cones in OTHER that have no functional twin in REFERENCE

usage: compare_parity_cones.py LIBERTY REFERENCE OTHER
"""

import random
import re
import sys

PATTERNS = 512
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}
LEAF_PREFIXES = ("df", "sdf", "edf", "dl", "sdl", "conb")
ENDPOINTS = [f"u_level{level}.win_{half}_q[31]" for level in (6, 7, 8, 9) for half in "ab"]


def python_expression(function):
    tokens = re.findall(r"\w+|[!&|^*+()']", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(mask ^ {primary()})"
        if token == "(":
            inner = either()
            take()
            result = f"({inner})"
        else:
            result = f'v["{token}"]'
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    def both():
        result = primary()
        while peek() is not None and (peek() in ("&", "*", "!", "(") or re.match(r"\w", peek())):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    return either()


def read_liberty(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        if match := re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line):
            cell = match.group(1)
        elif match := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line):
            pin = match.group(1)
        elif (match := re.match(r'\s*function\s*:\s*"([^"]+)"', line)) and cell and pin:
            functions.setdefault(cell, {})[pin] = compile(python_expression(match.group(1)), cell, "eval")
    return functions


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance.lstrip("\\").strip())


class Netlist:
    def __init__(self, path, functions, leaves):
        text = open(path).read()
        top = re.search(r"\bmodule srg\s*\(.*?\bendmodule", text, re.S).group(0)
        self.functions = functions
        self.leaves = leaves
        self.cells = {}
        self.driver = {}
        self.values = {}
        for match in re.finditer(r"^\s*(sky130_\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", top, re.S | re.M):
            cell, instance, body = match.group(1), match.group(2).strip(), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
                pins[pin.group(1)] = pin.group(2).strip()
            self.cells[instance] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)

    def is_leaf(self, cell):
        return "sram" in cell or cell.split("__")[-1].startswith(LEAF_PREFIXES) or cell not in self.functions

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(PATTERNS)
        return self.leaves[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net not in self.driver:
            result = self.leaf("net " + net.replace(" ", ""))
        else:
            instance, pin = self.driver[net]
            cell, pins = self.cells[instance]
            if cell.endswith("conb_1"):
                result = MASK if pin == "HI" else 0
            elif self.is_leaf(cell):
                result = self.leaf(f"register {register_name(instance)} {pin}")
            else:
                inputs = {name: self.value(source) for name, source in pins.items() if name not in OUTPUT_PINS}
                result = eval(self.functions[cell][pin], {"mask": MASK}, {"v": inputs}) & MASK
        self.values[net] = result
        return result

    def data_net(self, register):
        for instance, (cell, pins) in self.cells.items():
            if register_name(instance) == register and "D" in pins:
                return pins["D"]
        raise SystemExit(f"no register {register} in the netlist")

    def cone(self, net, seen):
        if net in seen or net not in self.driver:
            return seen
        cell, pins = self.cells[self.driver[net][0]]
        if self.is_leaf(cell):
            return seen
        seen.add(net)
        for name, source in pins.items():
            if name not in OUTPUT_PINS:
                self.cone(source, seen)
        return seen

    def xor_gates(self, nets):
        return [net for net in nets if re.search(r"__x(n)?or", self.cells[self.driver[net][0]][0])]


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    sys.setrecursionlimit(1000000)
    random.seed(1)
    functions = read_liberty(sys.argv[1])
    leaves = {}
    reference = Netlist(sys.argv[2], functions, leaves)
    other = Netlist(sys.argv[3], functions, leaves)
    total = 0
    for register in ENDPOINTS:
        reference_net, other_net = reference.data_net(register), other.data_net(register)
        reference_terms = {min(value, MASK ^ value) for value in
                           map(reference.value, reference.cone(reference_net, set()))}
        gates = other.xor_gates(other.cone(other_net, set()))
        missing = [net for net in gates if min(other.value(net), MASK ^ other.value(net)) not in reference_terms]
        equal = reference.value(reference_net) == other.value(other_net)
        print(f"{register + '/D':24} XOR gates {len(gates):3}  without a twin {len(missing):3}"
              f"  {'equal' if equal else 'DIFFERENT'} on {PATTERNS} patterns")
        if not equal:
            raise SystemExit(f"{register}/D differs between the netlists on random patterns")
        total += len(missing)
    print(f"XOR gates without a twin in the reference: {total}")


if __name__ == "__main__":
    main()
