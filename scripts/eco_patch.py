#!/usr/bin/env python3
import argparse
import copy
import gzip
import os
import random
import re
import sys
from collections import defaultdict

LIBERTY_GROUPS = [
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
]
MACRO_MASTERS = ["fakeregfile_64x64", "fakeram7_128x64", "fakeram7_64x256"]

CONSTANT_0 = "<0>"
CONSTANT_1 = "<1>"

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+[0-9]*)_(\d+)$")
SPARE_ROLES = {
    "inv": ("A",),
    "buf": ("A",),
    "delay": ("A",),
    "and2": ("A", "B"),
    "or2": ("A", "B"),
    "nand2": ("A", "B"),
    "nor2": ("A", "B"),
    "xor2": ("A", "B"),
    "ao22": ("A1", "A2", "B1", "B2"),
}
SPARE_FUNCTIONS = {
    "inv": lambda a: not a,
    "buf": lambda a: a,
    "delay": lambda a: a,
    "and2": lambda a, b: a and b,
    "or2": lambda a, b: a or b,
    "nand2": lambda a, b: not (a and b),
    "nor2": lambda a, b: not (a or b),
    "xor2": lambda a, b: a != b,
    "ao22": lambda a1, a2, b1, b2: (a1 and a2) or (b1 and b2),
}

# Spare gates of each form, preferred first
# A NOR2 with both inputs on one net is an inverter, which keeps a cluster's second NAND2 away from its inverters.
CLEAR_FORMS = [("and2",), ("ao22",), ("nand2", "inv"), ("nand2", "nor2")]
SET_FORMS = [("or2",), ("nor2", "inv")]
SELECT_FORMS = [("ao22",)]
SELECT_AND_FORMS = [("ao22", "and2"), ("ao22", "nand2", "inv")]
# A as the AND of up to three literals of layout nets, each true or complemented, keyed by the literals' polarities with
# the true ones first. The gates beside the AO22 give the literals' AND on net A:
#   -      INV(n)                     - -    NOR2(n1, n2)              + -    AND2(p, INV(n))
#   + - -  AND2(p, NOR2(n1, n2))      + + -  NOR2(NAND2(p1, p2), n)    - - -  NOR2(OR2(n1, n2), n3)
#   + + +  NOR2(NAND2(p1, p2), INV(p3))
PRODUCT_FORMS = {
    (False,): ("ao22", "inv"),
    (False, False): ("ao22", "nor2"),
    (True, False): ("ao22", "and2", "inv"),
    (True, False, False): ("ao22", "and2", "nor2"),
    (True, True, False): ("ao22", "nand2", "nor2"),
    (False, False, False): ("ao22", "or2", "nor2"),
    (True, True, True): ("ao22", "nand2", "nor2", "inv"),
}


class EcoError(Exception):
    pass


def popcount(value):
    return bin(value).count("1")


def match_pattern(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def log(message=""):
    print(message, flush=True)


# LIBERTY
LIBERTY_HEADER = re.compile(r"\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


def strip_comments(text, in_comment):
    kept = ""
    while text:
        if in_comment:
            end = text.find("*/")
            if end < 0:
                return kept, True
            text = text[end + 2:]
            in_comment = False
        else:
            start = text.find("/*")
            if start < 0:
                return kept + text, False
            kept += text[:start]
            text = text[start + 2:]
            in_comment = True
    return kept, in_comment


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    in_comment = False
    in_string = False
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            if in_string:
                end = text.find('"')
                if end < 0:
                    continue
                text = text[end + 1:].strip()
                in_string = False
            if not text or text[0] == '"' and text.count('"') % 2 == 0 and not in_comment:
                continue
            if in_comment or "/*" in text:
                text, in_comment = strip_comments(text, in_comment)
                text = text.strip()
            # A string left open runs on to a later line (statetable rows); only what follows its end is read.
            if text.count('"') % 2 == 1:
                text = text[:text.rfind('"')]
                in_string = True
            position = 0
            while position < len(text):
                header = LIBERTY_HEADER.match(text, position)
                if header:
                    kind, name = header.group(1), header.group(2).strip('"')
                    parent = stack[-1] if stack else None
                    target = None
                    if kind == "cell" and parent and parent[0] == "library":
                        if name not in cells:
                            target = {"name": name, "attributes": {}, "pins": {}, "ff": None,
                                      "latch": False, "statetable": False, "memory": False}
                            cells[name] = target
                    elif parent and parent[0] == "cell" and parent[2] is not None:
                        cell = parent[2]
                        if kind in ("pin", "bus"):
                            target = cell["pins"].setdefault(name, {"bus": kind == "bus"})
                        elif kind == "ff":
                            cell["ff"] = {"variables": [part.strip() for part in name.split(",")]}
                            target = cell["ff"]
                        elif kind == "latch":
                            cell["latch"] = True
                        elif kind == "statetable":
                            cell["statetable"] = True
                        elif kind == "memory":
                            cell["memory"] = True
                    stack.append((kind, name, target))
                    position = header.end()
                    continue
                attribute = LIBERTY_ATTRIBUTE.match(text, position)
                if attribute:
                    if stack and stack[-1][2] is not None:
                        group = stack[-1][2]
                        key, value = attribute.group(1), attribute.group(2).strip('"')
                        if stack[-1][0] == "cell":
                            group["attributes"][key] = value
                        else:
                            group[key] = value
                    position = attribute.end()
                    continue
                character = text[position]
                if character == "}":
                    if not stack:
                        raise EcoError(f"{path}: unbalanced braces at: {line.strip()}")
                    stack.pop()
                    position += 1
                elif character in " \t\\;":
                    position += 1
                elif "{" in text[position:] or "}" in text[position:]:
                    raise EcoError(f"{path}: unparsed line: {line.strip()}")
                else:
                    # Complex attributes and table rows hold no braces, so the rest of the line can go.
                    break
    if stack:
        raise EcoError(f"{path}: {len(stack)} groups left open")


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"function {text!r}: unparsed at {text[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    variables = []
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = peek()
        index[0] += 1
        return token

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "(M ^ " + parse_unary() + ")"
        term = parse_primary()
        while peek() == "'":
            take()
            term = "(M ^ " + term + ")"
        return term

    def parse_primary():
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise EcoError(f"function {text!r}: unbalanced parentheses")
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token is None or not (token[0].isalpha() or token[0] == "_"):
            raise EcoError(f"function {text!r}: unexpected {token!r}")
        if token not in variables:
            variables.append(token)
        return f"v{variables.index(token)}"

    code = parse_or()
    if index[0] != len(tokens):
        raise EcoError(f"function {text!r}: trailing tokens")
    arguments = ", ".join(["M"] + [f"v{number}" for number in range(len(variables))])
    return eval(f"lambda {arguments}: {code}"), variables


class CellModel:
    def __init__(self, cell):
        self.name = cell["name"]
        self.directions = {}
        self.buses = set()
        self.clock_pins = set()
        self.functions = {}
        self.register = None
        self.clock_gate = None
        self.constant = None
        pins = cell["pins"]
        for pin, attributes in pins.items():
            direction = attributes.get("direction")
            if direction == "internal":
                continue
            if direction not in ("input", "output"):
                raise EcoError(f"{self.name}/{pin}: direction {direction!r} is not modelled")
            self.directions[pin] = direction
            if attributes.get("bus"):
                self.buses.add(pin)
            if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
                self.clock_pins.add(pin)
        self.inputs = sorted(pin for pin, direction in self.directions.items() if direction == "input")
        self.outputs = sorted(pin for pin, direction in self.directions.items() if direction == "output")
        if cell["latch"]:
            self.kind = "latch"
        elif cell["attributes"].get("clock_gating_integrated_cell"):
            enables = [pin for pin in self.inputs if pins[pin].get("clock_gate_enable_pin") == "true"
                       or pins[pin].get("clock_gate_test_pin") == "true"]
            clocks = [pin for pin in self.inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
            outputs = [pin for pin in self.outputs if pins[pin].get("clock_gate_out_pin") == "true"]
            if len(clocks) != 1 or len(outputs) != 1 or not enables:
                raise EcoError(f"{self.name}: clock gate pins not understood")
            self.clock_gate = {"clock": clocks[0], "enables": enables, "output": outputs[0]}
            self.kind = "clock_gate"
        elif cell["ff"]:
            self.kind = "register"
            self.register = self.read_register(cell)
        elif cell["statetable"] or cell["memory"] or any("function" not in pins[pin] for pin in self.outputs):
            self.kind = "black_box"
        else:
            self.kind = "logic"
            for pin in self.outputs:
                function, variables = compile_function(pins[pin]["function"])
                unknown = [name for name in variables if name not in self.inputs]
                if unknown:
                    raise EcoError(f"{self.name}/{pin}: function reads {unknown}")
                self.functions[pin] = (function, variables)
            if not self.inputs and len(self.outputs) == 1:
                self.constant = self.evaluate(self.outputs[0], {}, 1)

    def read_register(self, cell):
        ff = cell["ff"]
        variables = ff["variables"]
        if len(variables) != 2:
            raise EcoError(f"{self.name}: ff variables {variables}")
        function, names = compile_function(ff["next_state"])
        clock_function, clock_names = compile_function(ff.get("clocked_on", ""))
        if len(clock_names) != 1 or clock_names[0] not in self.inputs:
            raise EcoError(f"{self.name}: clocked_on {ff.get('clocked_on')!r} is not one input pin")
        clock = clock_names[0]
        falling = clock_function(1, 0)
        if falling == clock_function(1, 1):
            raise EcoError(f"{self.name}: clocked_on {ff.get('clocked_on')!r} is constant")
        self.clock_pins.add(clock)
        if "D" not in names:
            raise EcoError(f"{self.name}: next state {ff['next_state']!r} does not read D")
        low = function(1, *[0 for name in names])
        high = function(1, *[1 if name == "D" else 0 for name in names])
        if low == high:
            raise EcoError(f"{self.name}: next state {ff['next_state']!r} does not follow D")
        outputs = {}
        for pin in self.outputs:
            text = cell["pins"][pin].get("function")
            if text is None:
                raise EcoError(f"{self.name}/{pin}: output without function")
            outputs[pin] = compile_function(text)
            unknown = [name for name in outputs[pin][1] if name not in variables]
            if unknown:
                raise EcoError(f"{self.name}/{pin}: output reads {unknown}")
        register = {"variables": variables, "inverted": low, "next": (function, names), "clock": clock,
                    "falling": falling, "outputs": outputs}
        for key in ("clear", "preset"):
            if key in ff:
                register[key] = compile_function(ff[key])
        return register

    def evaluate(self, pin, inputs, mask):
        function, variables = self.functions[pin]
        return function(mask, *[inputs[name] for name in variables])

    def is_buffer(self):
        if self.kind != "logic" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        pin = self.outputs[0]
        return self.evaluate(pin, {self.inputs[0]: 0}, 1) == 0 and self.evaluate(pin, {self.inputs[0]: 1}, 1) == 1


def load_library(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise EcoError(f"Liberty file {path} is missing")
        read_liberty(path, cells)
    library = {}
    for name, cell in sorted(cells.items()):
        try:
            library[name] = CellModel(cell)
        except EcoError as error:
            library[name] = error
    return library


def default_liberty():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise EcoError("FLOW_HOME is not set and no --liberty was given")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    paths = [os.path.join(folder, group.format(vt=vt)) for vt in ("LVT", "SLVT") for group in LIBERTY_GROUPS]
    return paths + [os.path.join(folder, f"{master}.lib") for master in MACRO_MASTERS]


# VERILOG
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.escaped = set()
        if not os.path.isfile(path):
            raise EcoError(f"netlist {path} is missing")
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.parse()
        del self.tokens

    def error(self, message):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
        raise EcoError(f"{self.path}: {message}, near: {context}")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.error(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def name(self, token):
        if token.startswith("\\"):
            name = token[1:]
            if "[" in name or "]" in name:
                self.escaped.add(name)
            return name
        if not (token[0].isalpha() or token[0] == "_"):
            self.error(f"expected a name, found {token!r}")
        return token

    def parse(self):
        self.take("module")
        self.module = self.name(self.take())
        header = []
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.error("ANSI port declarations are not read")
                if token != ",":
                    header.append(self.name(token))
            self.take(")")
        self.take(";")
        directions = {}
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                for name in self.declaration():
                    if token != "wire":
                        directions[name] = token
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.error("assignment of unequal widths")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(token)
        if self.peek() is not None:
            self.error("a second module follows: the netlist must be flat")
        for name in header:
            if name not in directions:
                raise EcoError(f"{self.path}: port {name} has no direction")
            if directions[name] == "inout":
                raise EcoError(f"{self.path}: inout port {name} is not modelled")
            for bit in self.bits(name):
                self.ports[bit] = directions[name]

    def declaration(self):
        if self.peek() in ("wire", "reg"):
            self.take()
        declared = None
        if self.peek() == "[":
            self.take("[")
            most = int(self.take())
            self.take(":")
            least = int(self.take())
            self.take("]")
            declared = (most, least)
        names = []
        while True:
            name = self.name(self.take())
            if declared:
                self.ranges[name] = declared
            names.append(name)
            token = self.take()
            if token == ";":
                return names
            if token != ",":
                self.error(f"unexpected {token!r} in a declaration")

    def bits(self, name):
        if name in self.ranges:
            most, least = self.ranges[name]
            step = -1 if most >= least else 1
            return [f"{name}[{index}]" for index in range(most, least + step, step)]
        return [name]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.error(f"unexpected {token!r} in a concatenation")
        if token in (")", ",", None):
            return []
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if any(character in "xXzZ?" for character in digits):
                self.error(f"constant {token} holds x or z")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            return [CONSTANT_1 if (number >> bit) & 1 else CONSTANT_0 for bit in range(int(width) - 1, -1, -1)]
        if token[0].isdigit():
            self.error(f"unsized constant {token}")
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            most = int(self.take())
            if self.peek() == ":":
                self.take(":")
                least = int(self.take())
                self.take("]")
                step = -1 if most >= least else 1
                return [f"{name}[{index}]" for index in range(most, least + step, step)]
            self.take("]")
            return [f"{name}[{most}]"]
        return self.bits(name)

    def instance(self, cell):
        if self.peek() == "#":
            self.error("parameterized instances are not read")
        name = self.name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                self.error("only named port connections are read")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.error(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def bind(self, library):
        self.models = {}
        self.drivers = {}
        self.readers = defaultdict(list)
        self.physical = defaultdict(int)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.drivers[bit] = ("port", bit)
        for name, (cell, pins) in list(self.instances.items()):
            model = library.get(cell)
            if model is None and not any(pins.values()):
                # Fill and tap cells have no Liberty view and no signal connections.
                self.physical[cell] += 1
                del self.instances[name]
                continue
            if model is None:
                raise EcoError(f"{self.path}: cell {cell} of {name} is in no Liberty file")
            if isinstance(model, EcoError):
                raise EcoError(f"{self.path}: {name} is not modelled: {model}")
            if model.kind == "latch":
                raise EcoError(f"{self.path}: latch {name} ({cell}) is not modelled")
            self.models[name] = model
            for pin, bits in pins.items():
                direction = model.directions.get(pin)
                if direction is None:
                    raise EcoError(f"{self.path}: {name} ({cell}) has no signal pin {pin}")
                if pin not in model.buses and len(bits) > 1:
                    raise EcoError(f"{self.path}: {name}/{pin} takes {len(bits)} bits")
                for bit in bits:
                    if direction == "output":
                        if bit in (CONSTANT_0, CONSTANT_1):
                            raise EcoError(f"{self.path}: {name}/{pin} drives a constant")
                        if bit in self.drivers:
                            raise EcoError(f"{self.path}: net {bit} has several drivers")
                        self.drivers[bit] = (name, pin)
                    else:
                        self.readers[bit].append((name, pin))
        for left, right in self.assigns:
            if left in self.drivers:
                raise EcoError(f"{self.path}: net {left} has several drivers")
            self.drivers[left] = ("assign", right)
            self.readers[right].append(("assign", left))

    def registers(self):
        return sorted(name for name, model in self.models.items() if model.kind == "register")

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return bits[0] if bits else None


def bus_key(instance, pin, bits, offset, model):
    if pin in model.buses:
        return f"{instance}/{pin}[{len(bits) - 1 - offset}]"
    return f"{instance}/{pin}"


# STIMULUS
class Stimulus:
    # Half the vectors are uniform, a quarter hold a bus near all low and a quarter near all high, drawn for each bus (a
    # register or port name without its bit index) on its own, so that a saturated counter meets every state of the rest.
    # With one draw shared by every source, a saturated drop counter never met a drop under the copy's load, and a patch
    # of bit 0 that ignored saturation passed simulation and failed equivalence (r30e).
    def __init__(self, seed, width, held):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held
        self.cache = {}

    def value(self, name):
        if name in self.held:
            return self.mask if self.held[name] else 0
        if name not in self.cache:
            bus = re.sub(r"\[\d+\]", "[]", name)
            modes = random.Random(f"{self.seed}:bus:{bus}")
            first = modes.getrandbits(self.width)
            second = modes.getrandbits(self.width)
            low = first & ~second & self.mask
            high = first & second
            uniform = ~first & self.mask
            generator = random.Random(f"{self.seed}:{name}")
            words = [generator.getrandbits(self.width) for _ in range(6)]
            rare = words[1] & words[2] & words[3] & words[4] & words[5]
            common = words[1] | words[2] | words[3] | words[4] | words[5]
            self.cache[name] = (words[0] & uniform) | (rare & low) | (common & high)
        return self.cache[name]


# SIMULATION
class Simulation:
    def __init__(self, netlist, stimulus):
        self.netlist = netlist
        self.stimulus = stimulus
        self.mask = mask = stimulus.mask
        values = {CONSTANT_0: 0, CONSTANT_1: mask}
        self.values = values
        self.undriven = set()
        for bit, driver in netlist.drivers.items():
            if driver[0] == "port":
                values[bit] = stimulus.value(bit)

        # Register and macro outputs
        nodes = {}
        for name, (_, pins) in netlist.instances.items():
            model = netlist.models[name]
            if model.kind == "register":
                register = model.register
                stored = stimulus.value(name) ^ (mask if register["inverted"] else 0)
                variables = {register["variables"][0]: stored, register["variables"][1]: mask ^ stored}
                for pin, (function, names) in register["outputs"].items():
                    bits = pins.get(pin, [])
                    if bits:
                        values[bits[0]] = function(mask, *[variables[variable] for variable in names])
            elif model.kind == "black_box":
                for pin in model.outputs:
                    bits = pins.get(pin, [])
                    for offset, bit in enumerate(bits):
                        values[bit] = stimulus.value(bus_key(name, pin, bits, offset, model))
            else:
                nodes[name] = {bit for pin in model.inputs for bit in pins.get(pin, [])}
        for left, right in netlist.assigns:
            nodes[("assign", left)] = {right}

        # Cells in input order
        waiting = defaultdict(list)
        pending = {}
        ready = []
        for node, bits in nodes.items():
            unknown = 0
            for bit in bits:
                if bit not in values and bit not in netlist.drivers:
                    values[bit] = 0
                    self.undriven.add(bit)
                if bit not in values:
                    waiting[bit].append(node)
                    unknown += 1
            pending[node] = unknown
            if unknown == 0:
                ready.append(node)
        while ready:
            node = ready.pop()
            for bit in self.evaluate(node):
                for reader in waiting.get(bit, ()):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        left = sorted(str(node) for node, count in pending.items() if count > 0)
        if left:
            raise EcoError(f"{netlist.path}: combinational loop through {len(left)} cells, "
                           f"such as {', '.join(left[:5])}")
        for bit in netlist.readers:
            if bit not in values:
                values[bit] = 0
                self.undriven.add(bit)

    def evaluate(self, node):
        netlist = self.netlist
        values = self.values
        if isinstance(node, tuple):
            left = node[1]
            values[left] = values[netlist.drivers[left][1]]
            return [left]
        pins = netlist.instances[node][1]
        model = netlist.models[node]
        inputs = self.input_values(node)
        written = []
        if model.kind == "clock_gate":
            gate = model.clock_gate
            bits = pins.get(gate["output"], [])
            if bits:
                enable = 0
                for pin in gate["enables"]:
                    enable |= inputs[pin]
                values[bits[0]] = inputs[gate["clock"]] & enable
                written.append(bits[0])
            return written
        for pin in model.outputs:
            bits = pins.get(pin, [])
            if bits:
                values[bits[0]] = model.evaluate(pin, inputs, self.mask)
                written.append(bits[0])
        return written

    def input_values(self, name):
        pins = self.netlist.instances[name][1]
        model = self.netlist.models[name]
        return {pin: self.values[pins[pin][0]] if pins.get(pin) else 0 for pin in model.inputs}


# POINTS
class Points:
    # A register's next state has its clock gates folded in, so that a gated register holds where they are off.
    def __init__(self, netlist, simulation, unchecked_outputs=()):
        self.netlist = netlist
        self.simulation = simulation
        mask = simulation.mask
        values = simulation.values
        self.registers = {}
        self.enables = {}
        self.next_by_data = {}
        self.clocks = {}
        self.other = {}
        self.clock_memo = {}
        for name in netlist.registers():
            register = netlist.models[name].register
            inputs = simulation.input_values(name)
            function, variables = register["next"]
            stored = function(mask, *[inputs[variable] for variable in variables])
            state = stored ^ (mask if register["inverted"] else 0)
            clock_bit = netlist.pin_net(name, register["clock"])
            if clock_bit is None:
                raise EcoError(f"{netlist.path}: register {name} has no clock")
            root, parity, enable = self.clock(clock_bit)
            parity ^= register["falling"]
            hold = simulation.stimulus.value(name)
            self.registers[name] = (state & enable) | (hold & ~enable & mask)
            self.enables[name] = enable
            data = netlist.pin_net(name, "D")
            self.next_by_data[name] = state == values.get(data, 0)
            self.clocks[name] = f"{root} {'falling' if parity else 'rising'}"
            for key in ("clear", "preset"):
                if key in register:
                    function, variables = register[key]
                    self.other[f"{key} of {name}"] = function(mask, *[inputs[variable] for variable in variables])
        for name, model in netlist.models.items():
            if model.kind != "black_box":
                continue
            pins = netlist.instances[name][1]
            for pin in model.inputs:
                bits = pins.get(pin, [])
                for offset, bit in enumerate(bits):
                    key = bus_key(name, pin, bits, offset, model)
                    if pin in model.clock_pins:
                        root, parity, enable = self.clock(bit)
                        self.clocks[key] = f"{root} {'falling' if parity else 'rising'}"
                        self.other[f"clock enable of {key}"] = enable
                    else:
                        self.other[f"input {key}"] = values[bit]
        for bit, direction in sorted(netlist.ports.items()):
            if direction == "output" and not any(match_pattern(pattern, bit) for pattern in unchecked_outputs):
                self.other[f"output {bit}"] = values.get(bit, 0)
        self.clock_nets = set(self.clock_memo)

    def clock(self, bit):
        memo = self.clock_memo
        if bit in memo:
            return memo[bit]
        netlist = self.netlist
        driver = netlist.drivers.get(bit)
        if driver is None:
            raise EcoError(f"{netlist.path}: clock net {bit} has no driver")
        if driver[0] == "port":
            result = (bit, 0, self.simulation.mask)
        elif driver[0] == "assign":
            result = self.clock(driver[1])
        else:
            instance = driver[0]
            model = netlist.models[instance]
            pins = netlist.instances[instance][1]
            if model.kind == "clock_gate":
                inputs = self.simulation.input_values(instance)
                gate_enable = 0
                for pin in model.clock_gate["enables"]:
                    gate_enable |= inputs[pin]
                root, parity, enable = self.clock(pins[model.clock_gate["clock"]][0])
                result = (root, parity, enable & gate_enable)
            elif model.kind == "logic" and len(model.inputs) == 1 and len(model.outputs) == 1 \
                    and pins.get(model.inputs[0]):
                low = model.evaluate(model.outputs[0], {model.inputs[0]: 0}, 1)
                high = model.evaluate(model.outputs[0], {model.inputs[0]: 1}, 1)
                if low == high:
                    raise EcoError(f"{netlist.path}: clock net {bit} is driven by a constant cell {instance}")
                root, parity, enable = self.clock(pins[model.inputs[0]][0])
                result = (root, parity ^ low, enable)
            else:
                raise EcoError(f"{netlist.path}: clock net {bit} is driven by {instance} ({model.name}), "
                               "which is not a buffer, inverter or clock gate")
        memo[bit] = result
        return result


def compare(first, second, spare_prefix=None, unchecked_outputs=()):
    def spare(name):
        if name.startswith("output ") and any(match_pattern(pattern, name[7:]) for pattern in unchecked_outputs):
            return True
        return spare_prefix is not None and name.startswith(spare_prefix)

    def owner(key):
        return key.split(" of ")[-1].split(" ", 1)[-1].split("/")[0]

    result = {}
    first_ports = first.netlist.ports
    second_ports = second.netlist.ports
    result["ports only in first"] = sorted(set(first_ports) - set(second_ports))
    result["ports only in second"] = sorted(set(second_ports) - set(first_ports))
    result["ports of other direction"] = sorted(bit for bit in set(first_ports) & set(second_ports)
                                                if first_ports[bit] != second_ports[bit])
    result["registers only in first"] = sorted(name for name in set(first.registers) - set(second.registers)
                                               if not spare(name))
    result["registers only in second"] = sorted(name for name in set(second.registers) - set(first.registers)
                                                if not spare(name))
    result["changed registers"] = sorted(name for name in set(first.registers) & set(second.registers)
                                         if first.registers[name] != second.registers[name])
    result["changed clocks"] = sorted(key for key in set(first.clocks) & set(second.clocks)
                                      if first.clocks[key] != second.clocks[key])
    result["other points only in one"] = sorted(
        key for key in set(first.other) ^ set(second.other) if not spare(owner(key)) and not spare(key))
    result["changed other points"] = sorted(key for key in set(first.other) & set(second.other)
                                            if first.other[key] != second.other[key] and not spare(key))
    return result


def show_list(title, names, limit=20):
    log(f"  {title}: {len(names)}")
    for name in names[:limit]:
        log(f"    {name}")
    if len(names) > limit:
        log(f"    ... and {len(names) - limit} more")


# DEF
def read_def(path):
    if not os.path.isfile(path):
        raise EcoError(f"layout DEF {path} is missing")
    components = {}
    nets = {}
    pins = {}
    units = None
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("PINS "):
                    section = "PINS"
                elif text.startswith("NETS "):
                    section = "NETS"
                continue
            if text.startswith("END " + section):
                section = None
                statement = ""
                continue
            if section == "NETS":
                if text.startswith("- "):
                    raw = text.split()[1]
                    nets[unescape(raw)] = raw
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if not fields or fields[0] != "-":
                continue
            raw = fields[1]
            location = None
            for index, field in enumerate(fields):
                if field in ("PLACED", "FIXED", "COVER", "FIRM") and fields[index + 1] == "(":
                    location = (int(fields[index + 2]), int(fields[index + 3]), field)
                    break
            if section == "COMPONENTS":
                components[unescape(raw)] = {"raw": raw, "master": fields[2], "location": location}
            else:
                pins[unescape(raw)] = {"raw": raw, "location": location}
    if units is None:
        raise EcoError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not components:
        raise EcoError(f"{path}: no COMPONENTS section")
    for entry in list(components.values()) + list(pins.values()):
        if entry["location"] is not None:
            x, y, status = entry["location"]
            entry["location"] = (x / units, y / units, status)
    return {"components": components, "nets": nets, "pins": pins}


# Spares whose origin lies by a violation that the router left, so that the next mapping takes others.
def blocked_spares(report, layout_def, prefix):
    if not os.path.isfile(report):
        raise EcoError(f"router report {report} is missing")
    with open(report) as handle:
        boxes = [tuple(float(value) for value in box) for box in
                 re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", handle.read())]
    if not boxes:
        raise EcoError(f"{report}: no violation found")
    names = set()
    for name, entry in layout_def["components"].items():
        if not name.startswith(prefix) or entry["location"] is None:
            continue
        x, y = entry["location"][:2]
        for x0, y0, x1, y1 in boxes:
            if x0 - 1.0 <= x <= x1 + 0.5 and y0 - 0.5 <= y <= y1 + 0.5:
                names.add(name)
    if not names:
        raise EcoError(f"{report}: no spare lies by its violations")
    return sorted(names)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# PATCH SEARCH
class Patch:
    def __init__(self, layout, simulation, points, patched_points, changed, minimum_events):
        self.layout = layout
        self.simulation = simulation
        self.mask = mask = simulation.mask
        values = simulation.values
        self.targets = {}
        union = 0
        for name in changed:
            model = layout.models.get(name)
            if model is None or model.kind != "register":
                raise EcoError(f"changed register {name} is not a register of the layout netlist")
            if not points.next_by_data[name]:
                raise EcoError(f"{name}: in functional mode the layout register does not load its D pin")
            data = layout.pin_net(name, "D")
            if data is None or data in (CONSTANT_0, CONSTANT_1):
                raise EcoError(f"{name}: the layout register has no D net")
            enable = points.enables[name]
            new = patched_points.registers[name]
            hold = simulation.stimulus.value(name)
            if (new ^ hold) & ~enable & mask:
                raise EcoError(f"{name}: the new next state changes where the layout's clock gate holds it")
            difference = (new ^ values[data]) & enable
            self.targets[name] = {"data": data, "new": new, "enable": enable, "difference": difference}
            union |= difference
        self.union = union
        events = popcount(union)
        log(f"  the change shows on {events} of {simulation.stimulus.width} vectors")
        if events < minimum_events:
            raise EcoError(f"the change shows on only {events} vectors, fewer than {minimum_events}")
        excluded = points.clock_nets | simulation.undriven | {CONSTANT_0, CONSTANT_1}
        classes = defaultdict(list)
        for net, value in values.items():
            if net not in excluded:
                classes[value].append(net)
        self.classes = {value: sorted(nets, key=self.net_rank) for value, nets in classes.items()}
        self.excluded = excluded
        self.cone_depth = 16
        self.product_heads = 48

    def net_rank(self, net):
        driver = self.layout.drivers.get(net)
        buffered = driver is not None and driver[0] not in ("port", "assign") \
            and self.layout.models[driver[0]].is_buffer()
        return (buffered, net)

    def express(self, select, name, pairs):
        # A is a constant, else one net, else (with pairs) the AND of two nets, which costs one more spare gate.
        mask = self.mask
        target = self.targets[name]
        new = target["new"]
        on = select & target["enable"]
        if new & on == 0:
            return ("constant", 0)
        if (mask ^ new) & on == 0:
            return ("constant", 1)
        matches = [value for value in self.classes if (value ^ new) & on == 0]
        if matches:
            return ("net", min(matches, key=lambda value: self.net_rank(self.classes[value][0])))
        if not pairs:
            return None
        ones = new & on
        covers = [value for value in self.classes if value & ones == ones]
        covers.sort(key=lambda value: (popcount(value & ~new & on), self.net_rank(self.classes[value][0])))
        for first in covers[:pairs]:
            extra = first & ~new & on
            partners = [value for value in covers if value & extra == 0]
            if partners:
                second = min(partners, key=lambda value: self.net_rank(self.classes[value][0]))
                return ("and", first, second)
        return self.product(name, ones, ~new & on)

    def cone(self, net, depth):
        # Nets in the fan-in of net through logic cells, up to depth cells deep; registers, clock gates, macros and
        # ports end it.
        layout = self.layout
        seen = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = layout.drivers.get(current)
                if driver is None or driver[0] == "port":
                    continue
                if driver[0] == "assign":
                    inputs = [driver[1]]
                else:
                    model = layout.models[driver[0]]
                    if model.kind != "logic":
                        continue
                    inputs = [layout.pin_net(driver[0], pin) for pin in model.inputs]
                for item in inputs:
                    if item is not None and item not in seen and item not in (CONSTANT_0, CONSTANT_1):
                        seen.add(item)
                        following.append(item)
            frontier = following
        return seen

    def product(self, name, ones, zeros):
        # A as the AND of up to three literals, each a net of the register's old next-state cone, true or complemented.
        # Only nets of that cone are taken, so that A is built from the signals that the old logic reads; the literal
        # takes the cone's own nets of its value, not equal-valued nets elsewhere.
        target = self.targets[name]
        if "cone" not in target:
            values = self.simulation.values
            nets = defaultdict(list)
            for net in self.cone(target["data"], self.cone_depth):
                if net in self.excluded or net not in values:
                    continue
                nets[values[net]].append(net)
            target["cone"] = {value: sorted(items, key=self.net_rank) for value, items in nets.items()}
        cone = target["cone"]
        mask = self.mask
        literals = {}
        for value in cone:
            for positive, literal in ((True, value), (False, mask ^ value)):
                if literal & ones != ones:
                    continue
                kills = zeros & ~literal
                if kills == 0:
                    continue
                key = (not positive, self.net_rank(cone[value][0]))
                if kills not in literals or key < literals[kills][0]:
                    literals[kills] = (key, (value, positive))
        if not literals:
            return None
        ordered = sorted(literals.items(), key=lambda item: (-popcount(item[0]), item[1][0]))
        for kills, (_, literal) in ordered:
            if kills == zeros:
                return self.product_form([literal], cone)
        found = []
        for count in (2, 3):
            heads = ordered[:self.product_heads]
            for index, (first, (_, one)) in enumerate(heads):
                if count == 2:
                    rest = zeros & ~first
                    for kills, (_, two) in ordered:
                        if kills & rest == rest:
                            found.append([one, two])
                            break
                    continue
                for second, (_, two) in heads[index + 1:]:
                    rest = zeros & ~(first | second)
                    for kills, (_, three) in ordered:
                        if kills & rest == rest:
                            found.append([one, two, three])
                            break
            if found:
                break
        if not found:
            return None
        # Fewest gates, then the most true literals
        best = min(found, key=lambda items: (len(PRODUCT_FORMS[self.signature(items)]),
                                             -sum(1 for item in items if item[1])))
        return self.product_form(best, cone)

    @staticmethod
    def signature(literals):
        return tuple(sorted((item[1] for item in literals), reverse=True))

    def product_form(self, literals, cone):
        literals = sorted(literals, key=lambda item: not item[1])
        if len(literals) == 1 and literals[0][1]:
            return ("net", literals[0][0])
        return ("product", tuple((value, positive, tuple(cone[value])) for value, positive in literals))

    def constant_under(self, select, name):
        target = self.targets[name]
        on = select & target["enable"]
        return target["new"] & on == 0 or (self.mask ^ target["new"]) & on == 0

    def label(self, select):
        nets = self.classes.get(select)
        if nets:
            return nets[0]
        return "!" + self.classes[self.mask ^ select][0]

    def choose(self, limit, pairs):
        mask = self.mask
        union = self.union

        # Candidate selects
        candidates = set()
        for value in self.classes:
            if value & union == union:
                candidates.add(value)
            if (mask ^ value) & union == union:
                candidates.add(mask ^ value)
        ordered = sorted(candidates, key=lambda select: (popcount(select), self.label(select)))
        log(f"  {len(ordered)} functions of layout nets, taken as S, cover every change vector")
        valid = []
        rejected = []
        for select in ordered:
            forms = {}
            failed = None
            names = sorted(self.targets, key=lambda name: not self.constant_under(select, name))
            for name in names:
                forms[name] = self.express(select, name, pairs)
                if forms[name] is None:
                    failed = name
                    break
            if failed:
                rejected.append((select, failed))
                continue
            valid.append((select, forms))
            if len(valid) >= limit:
                break
        if not valid:
            for select, name in rejected[:5]:
                log(f"  rejected S = {self.label(select)} ({popcount(select)} vectors): no A gives {name} "
                    "under it")
            raise EcoError("no shared select S and values A express the change over the layout's nets")

        # Ranking
        def cost(entry):
            select, forms = entry
            needs_select = any(form[0] in ("net", "and", "product") or form == ("constant", 1)
                               for form in forms.values())
            needs_complement = any(form[0] in ("net", "and", "product") or form == ("constant", 0)
                                   for form in forms.values())
            inverters = int(needs_select and select not in self.classes) \
                + int(needs_complement and (mask ^ select) not in self.classes)
            gates = sum(1 for form in forms.values() if form[0] == "and") \
                + sum(len(PRODUCT_FORMS[self.signature(form[1])]) - 1 for form in forms.values()
                      if form[0] == "product")
            return (gates + inverters, popcount(select), self.label(select))

        valid.sort(key=cost)
        select, forms = valid[0]
        self.select = select
        self.forms = forms
        self.select_nets = self.classes.get(select, [])
        self.complement_nets = self.classes.get(mask ^ select, [])
        log(f"  {len(valid)} express every changed register (the search stops at {limit}); the best of them:")
        for entry in valid[:5]:
            extra, count, name = cost(entry)
            log(f"    S = {name}: true on {count} vectors, {extra} extra spare gate(s) for A, S or S_n")
        for entry, name in rejected[:3]:
            log(f"    rejected S = {self.label(entry)} ({popcount(entry)} vectors): no A gives {name} under it")
        log(f"  chosen S = {self.label(select)}: the fewest extra gates, then the condition closest to the "
            f"{popcount(union)} change vectors ({popcount(select)} vectors)")
        show_list("nets that carry S (drivers other than buffers first)", self.select_nets, 8)
        show_list("nets that carry S_n, the complement of S", self.complement_nets, 8)
        for name in sorted(forms, key=natural_key):
            log(f"    {name}: D {self.targets[name]['data']}, A = {self.describe(forms[name])}")

    def describe(self, form):
        if form[0] == "constant":
            return str(form[1])
        if form[0] == "net":
            nets = self.classes[form[1]]
            return f"net {nets[0]} ({len(nets)} equal nets)"
        if form[0] == "product":
            return "AND of " + ", ".join(("" if positive else "!") + nets[0] for value, positive, nets in form[1])
        return f"AND of nets {self.classes[form[1]][0]} and {self.classes[form[2]][0]}"


# SPARE MAPPING
class Mapper:
    def __init__(self, layout, layout_def, patch, buffer_loads, buffer_distance, cluster_registers, excluded):
        self.layout = layout
        self.layout_def = layout_def
        self.patch = patch
        self.buffer_loads = buffer_loads
        self.buffer_distance = buffer_distance
        self.spares = {}
        self.clusters = defaultdict(list)
        self.used = set(excluded)
        self.cluster_registers = cluster_registers
        self.served = {}
        self.paired = set()
        self.gates = []
        self.new_nets = []
        self.moves = []
        self.report = []
        self.find_spares()

    def position(self, instance):
        entry = self.layout_def["components"].get(instance)
        if entry is None:
            raise EcoError(f"{instance} is not in the layout DEF")
        if entry["location"] is None:
            raise EcoError(f"{instance} has no placement in the layout DEF")
        cell = self.layout.instances[instance][0]
        if entry["master"] != cell:
            raise EcoError(f"{instance} is {entry['master']} in the DEF and {cell} in the netlist: "
                           "they are not from one database")
        return entry["location"][:2]

    def find_spares(self):
        layout = self.layout
        ties = {}
        for name in sorted(layout.instances):
            match = SPARE_NAME.match(name)
            if not match:
                continue
            cluster, kind = match.group(1), match.group(2)
            model = layout.models[name]
            if kind == "tie":
                net = layout.pin_net(name, model.outputs[0]) if len(model.outputs) == 1 else None
                if model.constant != 0 or net != f"spare_{cluster}_low":
                    raise EcoError(f"{name} does not drive spare_{cluster}_low low")
                ties[cluster] = net
        for name in sorted(layout.instances):
            match = SPARE_NAME.match(name)
            if not match:
                continue
            cluster, kind = match.group(1), match.group(2)
            if kind in ("tie", "flop"):
                continue
            if kind not in SPARE_ROLES:
                raise EcoError(f"spare {name}: kind {kind} is not known")
            model = self.layout.models[name]
            roles = SPARE_ROLES[kind]
            if model.kind != "logic" or tuple(model.inputs) != tuple(sorted(roles)) or len(model.outputs) != 1:
                raise EcoError(f"spare {name} ({model.name}) does not have the pins of a {kind}")
            output = model.outputs[0]
            for combination in range(1 << len(roles)):
                inputs = {pin: (combination >> index) & 1 for index, pin in enumerate(roles)}
                expected = int(bool(SPARE_FUNCTIONS[kind](*[bool(inputs[pin]) for pin in roles])))
                if model.evaluate(output, inputs, 1) != expected:
                    raise EcoError(f"spare {name} ({model.name}) is not a {kind}")
            tie = ties.get(cluster)
            pins = self.layout.instances[name][1]
            free = tie is not None and all(pins.get(pin) == [tie] for pin in roles) and not pins.get(output)
            self.spares[name] = {"cluster": cluster, "kind": kind, "roles": roles, "output": output,
                                 "cell": model.name, "tie": tie, "free": free,
                                 "position": self.position(name)}
            if free:
                self.clusters[cluster].append(name)
        if not self.spares:
            raise EcoError("the layout holds no spare cells (spare_NN_KIND_I)")
        self.cluster_positions = {cluster: centre([self.spares[name]["position"] for name in names])
                                  for cluster, names in self.clusters.items()}
        free = sum(1 for spare in self.spares.values() if spare["free"])
        log(f"  {len(self.spares)} logic spares in {len(ties)} clusters, {free} free")

    def free_of(self, cluster, kind, near):
        names = [name for name in self.clusters.get(cluster, [])
                 if self.spares[name]["kind"] == kind and name not in self.used]
        return sorted(names, key=lambda name: (distance(self.spares[name]["position"], near), name))

    def take_form(self, near, forms):
        for cluster in sorted(self.cluster_positions,
                              key=lambda cluster: (distance(self.cluster_positions[cluster], near), cluster)):
            if self.served.get(cluster, 0) >= self.cluster_registers:
                continue
            for form in forms:
                if "inv" in form and cluster in self.paired:
                    continue
                chosen = []
                for kind in form:
                    names = [name for name in self.free_of(cluster, kind, near) if name not in chosen]
                    if not names:
                        break
                    chosen.append(names[0])
                if len(chosen) == len(form):
                    self.used.update(chosen)
                    self.served[cluster] = self.served.get(cluster, 0) + 1
                    if "inv" in form:
                        self.paired.add(cluster)
                    return chosen
        return None

    def nearest_free(self, kind, near):
        names = [name for cluster in self.clusters for name in self.free_of(cluster, kind, near)]
        if not names:
            return None
        name = min(names, key=lambda name: (distance(self.spares[name]["position"], near), name))
        self.used.add(name)
        return name

    def connect(self, spare, pin, signal):
        self.gates.append((spare, pin, signal))

    def driver_position(self, net):
        driver = self.layout.drivers.get(net)
        if driver is None or driver[0] == "assign":
            return None
        if driver[0] == "port":
            pin = self.layout_def["pins"].get(net)
            return pin["location"][:2] if pin and pin["location"] else None
        return self.position(driver[0])

    def nearest_net(self, nets, point):
        # Equal nets are copies behind buffers; the copy driven nearest the new load is taken.
        def key(entry):
            index, net = entry
            where = self.driver_position(net)
            return (where is None, distance(where, point) if where else 0.0, index)
        return min(enumerate(nets), key=key)[1]

    def map(self):
        patch = self.patch
        order = sorted(patch.forms, key=lambda name: (patch.forms[name][0] == "constant", natural_key(name)))
        self.register_rows = []
        for name in order:
            form = patch.forms[name]
            data = patch.targets[name]["data"]
            here = self.position(name)
            next_net = "eco_" + sanitize(name) + "_next"
            self.new_nets.append(next_net)
            if form == ("constant", 0):
                chosen = self.take_form(here, CLEAR_FORMS)
            elif form == ("constant", 1):
                chosen = self.take_form(here, SET_FORMS)
            elif form[0] == "net":
                chosen = self.take_form(here, SELECT_FORMS)
            elif form[0] == "product":
                chosen = self.take_form(here, [PRODUCT_FORMS[Patch.signature(form[1])]])
            else:
                chosen = self.take_form(here, SELECT_AND_FORMS)
            if chosen is None:
                raise EcoError(f"{name}: no free spare cluster holds the gates it needs")
            kinds = tuple(self.spares[spare]["kind"] for spare in chosen)
            if kinds == ("and2",):
                self.connect(chosen[0], "A", ("net", data))
                self.connect(chosen[0], "B", ("complement",))
                self.connect(chosen[0], "Y", ("net", next_net))
            elif kinds == ("or2",):
                self.connect(chosen[0], "A", ("net", data))
                self.connect(chosen[0], "B", ("select",))
                self.connect(chosen[0], "Y", ("net", next_net))
            elif kinds == ("ao22",) and form[0] == "constant":
                self.connect(chosen[0], "A1", ("net", data))
                self.connect(chosen[0], "A2", ("complement",))
                self.connect(chosen[0], "Y", ("net", next_net))
            elif kinds in (("nand2", "inv"), ("nor2", "inv")):
                inner = "eco_" + sanitize(name) + "_" + kinds[0][:-1]
                self.new_nets.append(inner)
                self.connect(chosen[0], "A", ("net", data))
                self.connect(chosen[0], "B", ("complement",) if kinds[0] == "nand2" else ("select",))
                self.connect(chosen[0], "Y", ("net", inner))
                self.connect(chosen[1], "A", ("net", inner))
                self.connect(chosen[1], "Y", ("net", next_net))
            elif kinds == ("nand2", "nor2"):
                inner = "eco_" + sanitize(name) + "_nand"
                self.new_nets.append(inner)
                self.connect(chosen[0], "A", ("net", data))
                self.connect(chosen[0], "B", ("complement",))
                self.connect(chosen[0], "Y", ("net", inner))
                self.connect(chosen[1], "A", ("net", inner))
                self.connect(chosen[1], "B", ("net", inner))
                self.connect(chosen[1], "Y", ("net", next_net))
            elif kinds[0] == "ao22":
                if form[0] == "net":
                    value = ("class", form[1])
                elif form[0] == "product":
                    value = ("net", "eco_" + sanitize(name) + "_value")
                    self.new_nets.append(value[1])
                    self.wire_product(name, chosen[1:], form[1], value)
                else:
                    value = ("net", "eco_" + sanitize(name) + "_value")
                    self.new_nets.append(value[1])
                    if kinds[1:] == ("and2",):
                        self.connect(chosen[1], "A", ("class", form[1]))
                        self.connect(chosen[1], "B", ("class", form[2]))
                        self.connect(chosen[1], "Y", value)
                    elif kinds[1:] == ("nand2", "inv"):
                        inner = value[1] + "_nand"
                        self.new_nets.append(inner)
                        self.connect(chosen[1], "A", ("class", form[1]))
                        self.connect(chosen[1], "B", ("class", form[2]))
                        self.connect(chosen[1], "Y", ("net", inner))
                        self.connect(chosen[2], "A", ("net", inner))
                        self.connect(chosen[2], "Y", value)
                    else:
                        raise EcoError(f"{name}: no mapping for gates {kinds}")
                self.connect(chosen[0], "A1", ("select",))
                self.connect(chosen[0], "A2", value)
                self.connect(chosen[0], "B1", ("complement",))
                self.connect(chosen[0], "B2", ("net", data))
                self.connect(chosen[0], "Y", ("net", next_net))
            else:
                raise EcoError(f"{name}: no mapping for gates {kinds}")
            self.moves.append((name, "D", data, next_net))
            driving = chosen[0] if kinds[0] == "ao22" else chosen[-1]
            self.register_rows.append((name, driving, chosen, distance(here, self.spares[driving]["position"])))
        resolved = []
        for spare, pin, signal in self.gates:
            if signal[0] == "class":
                signal = ("net", self.nearest_net(patch.classes[signal[1]], self.spares[spare]["position"]))
            elif signal[0] == "among":
                signal = ("net", self.nearest_net(list(signal[1]), self.spares[spare]["position"]))
            resolved.append((spare, pin, signal))
        self.gates = resolved
        self.resolve("select", "eco_select", patch.select_nets, patch.complement_nets)
        self.resolve("complement", "eco_select_n", patch.complement_nets, patch.select_nets)
        self.register_rows = [(name, self.expression(driving), chosen, length)
                              for name, driving, chosen, length in self.register_rows]

    def wire_product(self, name, gates, literals, value):
        # gates follow PRODUCT_FORMS without the AO22; literals have the true ones first.
        signature = Patch.signature(literals)
        nets = [("among", tuple(nets)) for _, _, nets in literals]
        inner = "eco_" + sanitize(name) + "_term"
        if signature == (False,):
            self.connect(gates[0], "A", nets[0])
            self.connect(gates[0], "Y", value)
            return
        if signature == (False, False):
            self.connect(gates[0], "A", nets[0])
            self.connect(gates[0], "B", nets[1])
            self.connect(gates[0], "Y", value)
            return
        self.new_nets.append(inner)
        if signature == (True, False):
            and2, inv = gates
            self.connect(inv, "A", nets[1])
            self.connect(inv, "Y", ("net", inner))
            self.connect(and2, "A", nets[0])
            self.connect(and2, "B", ("net", inner))
            self.connect(and2, "Y", value)
        elif signature == (True, False, False):
            and2, nor2 = gates
            self.connect(nor2, "A", nets[1])
            self.connect(nor2, "B", nets[2])
            self.connect(nor2, "Y", ("net", inner))
            self.connect(and2, "A", nets[0])
            self.connect(and2, "B", ("net", inner))
            self.connect(and2, "Y", value)
        elif signature in ((True, True, False), (False, False, False)):
            first, nor2 = gates
            self.connect(first, "A", nets[0])
            self.connect(first, "B", nets[1])
            self.connect(first, "Y", ("net", inner))
            self.connect(nor2, "A", ("net", inner))
            self.connect(nor2, "B", nets[2])
            self.connect(nor2, "Y", value)
        elif signature == (True, True, True):
            nand2, nor2, inv = gates
            other = inner + "_n"
            self.new_nets.append(other)
            self.connect(nand2, "A", nets[0])
            self.connect(nand2, "B", nets[1])
            self.connect(nand2, "Y", ("net", inner))
            self.connect(inv, "A", nets[2])
            self.connect(inv, "Y", ("net", other))
            self.connect(nor2, "A", ("net", inner))
            self.connect(nor2, "B", ("net", other))
            self.connect(nor2, "Y", value)
        else:
            raise EcoError(f"{name}: no mapping for literals {signature}")

    def expression(self, spare):
        entry = self.spares[spare]
        inputs = {pin: signal[1] for name, pin, signal in self.gates if name == spare and pin != entry["output"]}
        drivers = {signal[1]: name for name, pin, signal in self.gates
                   if pin == self.spares[name]["output"]}
        terms = []
        for pin in entry["roles"]:
            net = inputs.get(pin)
            if net is None:
                terms.append("low")
            elif net in drivers and net.startswith("eco_") and not net.startswith("eco_select"):
                terms.append(self.expression(drivers[net]))
            else:
                terms.append(net)
        return f"{entry['kind'].upper()}({', '.join(terms)})"

    def resolve(self, signal, new_name, nets, opposite):
        loads = [(spare, pin) for spare, pin, source in self.gates if source == (signal,)]
        if not loads:
            return
        middle = centre([self.spares[spare]["position"] for spare, pin in loads])
        label = signal_label(signal)
        if nets:
            source = self.nearest_net(nets, middle)
            where = self.driver_position(source)
            if where is None:
                raise EcoError(f"net {source} has no placed driver")
            spread = distance(where, middle)
            self.report.append(f"{label} from net {source} (of {len(nets)} equal nets, the one driven nearest its "
                               f"new loads), driven at ({where[0]:.2f}, {where[1]:.2f}), {len(loads)} spare "
                               f"input(s) centred {spread:.1f} um away")
            if len(loads) >= self.buffer_loads and spread >= self.buffer_distance:
                buffer = self.nearest_free("buf", middle)
                if buffer is None:
                    raise EcoError(f"no free spare buffer for {label}")
                buffered = new_name + "_buffered"
                self.new_nets.append(buffered)
                self.connect(buffer, "A", ("net", source))
                self.connect(buffer, "Y", ("net", buffered))
                self.report.append(f"{label} buffered by {buffer}, "
                                   f"{distance(self.spares[buffer]['position'], middle):.1f} um from the loads' "
                                   f"centre, onto new net {buffered}")
                source = buffered
        else:
            inverter = self.nearest_free("inv", middle)
            if inverter is None:
                raise EcoError(f"no free spare inverter for {label}")
            origin = self.nearest_net(opposite, middle)
            self.new_nets.append(new_name)
            self.connect(inverter, "A", ("net", origin))
            self.connect(inverter, "Y", ("net", new_name))
            self.report.append(f"{label} made by {inverter} from net {origin}, "
                               f"{distance(self.spares[inverter]['position'], middle):.1f} um from the centre of "
                               f"its {len(loads)} spare input(s)")
            source = new_name
        self.gates = [(spare, pin, ("net", source) if value == (signal,) else value)
                      for spare, pin, value in self.gates]

    def edits(self):
        # Spare inputs leave their tie net
        edits = []
        for spare, pin, (_, net) in self.gates:
            entry = self.spares[spare]
            old = None if pin == entry["output"] else entry["tie"]
            edits.append((spare, pin, old, net))
        edits.extend(self.moves)
        return edits


def signal_label(signal):
    return "S" if signal == "select" else "S_n"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def sanitize(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def apply_edits(layout, edits):
    instances = dict(layout.instances)
    for instance, pin, old, new in edits:
        cell, pins = instances[instance]
        pins = dict(pins)
        current = pins.get(pin, [])
        if (current[0] if current else None) != old:
            raise EcoError(f"{instance}/{pin} is on {current}, expected {old}")
        pins[pin] = [new]
        instances[instance] = (cell, pins)
    patched = copy.copy(layout)
    patched.path = layout.path + " (patched)"
    patched.instances = instances
    return patched


# OUTPUT
def tcl_word(name):
    if any(character in name for character in "{}\n"):
        raise EcoError(f"name {name!r} cannot be written as a Tcl word")
    return "{" + name + "}"


def write_tcl(path, edits, new_nets, instance_names, net_names, register_rows):
    def instance(name):
        return tcl_word(instance_names[name])

    def net(name):
        return tcl_word(net_names.get(name, name))

    touched_instances = sorted({edit[0] for edit in edits})
    touched_nets = sorted({name for edit in edits for name in (edit[2], edit[3])
                           if name is not None and name not in new_nets})
    lines = [
        "# LOOKUP",
        "proc eco_instance {name} {",
        "    set inst [[ord::get_db_block] findInst $name]",
        "    if {$inst eq \"NULL\"} {",
        "        error \"eco: no instance $name\"",
        "    }",
        "    return $inst",
        "}",
        "",
        "proc eco_net {name} {",
        "    set net [[ord::get_db_block] findNet $name]",
        "    if {$net eq \"NULL\"} {",
        "        error \"eco: no net $name\"",
        "    }",
        "    return $net",
        "}",
        "",
        "# A pin moves only from the net that the patch was computed on, so that the edits cannot land on another",
        "# database unnoticed. An empty name stands for an open pin.",
        "proc eco_pin {instance pin from} {",
        "    set iterm [[eco_instance $instance] findITerm $pin]",
        "    if {$iterm eq \"NULL\"} {",
        "        error \"eco: no pin $instance/$pin\"",
        "    }",
        "    set net [$iterm getNet]",
        "    set current [expr {$net eq \"NULL\" ? \"\" : [$net getName]}]",
        "    if {$current ne $from} {",
        "        error \"eco: $instance/$pin is on '$current', expected '$from'\"",
        "    }",
        "    return $iterm",
        "}",
        "",
        "proc eco_move {instance pin from to} {",
        "    set iterm [eco_pin $instance $pin $from]",
        "    if {$from ne \"\"} {",
        "        $iterm disconnect",
        "    }",
        "    $iterm connect [eco_net $to]",
        "}",
        "",
        "# CHECKS",
        "# Every pin is checked before the first edit, so that a wrong database is left as it was.",
        "foreach {instance pin from} {",
    ]
    for instance_name, pin, old, new in edits:
        old_word = "{}" if old is None else net(old)
        lines.append(f"    {instance(instance_name)} {pin} {old_word}")
    lines += [
        "} {",
        "    eco_pin $instance $pin $from",
        "}",
        "",
        "# DONT_TOUCH RELEASED",
        "# The logic spares and their tie nets are dont_touch, and odb refuses to change their connections. The flags",
        "# are restored once the edits are made.",
        "set eco_held {}",
        "foreach name {",
    ]
    lines += [f"    {instance(name)}" for name in touched_instances]
    lines += [
        "} {",
        "    set inst [eco_instance $name]",
        "    lappend eco_held $inst [$inst isDoNotTouch]",
        "    $inst setDoNotTouch 0",
        "}",
        "foreach name {",
    ]
    lines += [f"    {net(name)}" for name in touched_nets]
    lines += [
        "} {",
        "    set net [eco_net $name]",
        "    lappend eco_held $net [$net isDoNotTouch]",
        "    $net setDoNotTouch 0",
        "}",
        "",
        "# NEW NETS",
        "foreach name {",
    ]
    lines += [f"    {net(name)}" for name in new_nets]
    lines += [
        "} {",
        "    if {[[ord::get_db_block] findNet $name] ne \"NULL\"} {",
        "        error \"eco: net $name exists already\"",
        "    }",
        "    odb::dbNet_create [ord::get_db_block] $name",
        "}",
        "",
        "# CONNECTIONS",
    ]
    for instance_name, pin, old, new in edits:
        old_word = "{}" if old is None else net(old)
        lines.append(f"eco_move {instance(instance_name)} {pin} {old_word} {net(new)}")
    lines += [
        "",
        "# DONT_TOUCH RESTORED",
        "foreach {object flag} $eco_held {",
        "    $object setDoNotTouch $flag",
        "}",
        f"puts \"eco: {len(register_rows)} registers patched, {len(edits)} pins moved, {len(new_nets)} nets created\"",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def odb_names(layout, layout_def, names, kind):
    # The database keeps the DEF's names, whose brackets are escaped where the netlist escaped the whole name.
    table = layout_def["components"] if kind == "instance" else layout_def["nets"]
    result = {}
    for name in names:
        entry = table.get(name)
        if entry is None:
            raise EcoError(f"{kind} {name} is not in the layout DEF")
        result[name] = entry["raw"] if kind == "instance" else entry
    return result


# MAIN
def main():
    parser = argparse.ArgumentParser(
        description="Find the registers that a functional change touches and map the change onto spare cells.")
    parser.add_argument("--base", help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--exclude", help="file of spare instances that the mapping leaves out")
    parser.add_argument("--blocked", help="router report: print the spares by its violations (needs --def) and stop")
    parser.add_argument("--layout", help="finished layout netlist of the released database")
    parser.add_argument("--def", dest="layout_def", help="finished layout DEF of the same database")
    parser.add_argument("--out", help="folder for edits.tcl, changed_nets.txt and report.txt")
    parser.add_argument("--verify", action="store_true",
                        help="check that --layout, already patched, matches the patched netlist")
    parser.add_argument("--expect", nargs="+", help="patterns (* only) that the changed registers must match")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: the flow's SS views)")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held in functional mode")
    parser.add_argument("--unchecked-outputs", nargs="*", default=["scan_out*"],
                        help="layout outputs not compared with synthesis")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--minimum-events", type=int, default=32,
                        help="fewest vectors on which the change must show")
    parser.add_argument("--candidates", type=int, default=64, help="valid selects examined before choosing")
    parser.add_argument("--pairs", type=int, default=16,
                        help="nets tried as the first input when A needs the AND of two nets; 0 keeps A one net")
    # A cluster that served four registers, two of them by a NAND2 and an inverter each, left the two inverters' pins
    # out of the router's reach. A cluster serves four at most, and only one of them by a NAND2 and an inverter.
    parser.add_argument("--cluster-registers", type=int, default=4, help="registers that one cluster may serve")
    parser.add_argument("--buffer-loads", type=int, default=4)
    parser.add_argument("--buffer-distance", type=float, default=30.0, help="um")
    args = parser.parse_args()
    if args.blocked:
        if not args.layout_def:
            parser.error("--blocked needs --def")
        try:
            for name in blocked_spares(args.blocked, read_def(args.layout_def), args.spare_prefix):
                print(name)
        except EcoError as error:
            log(f"eco_patch: FAIL: {error}")
            sys.exit(1)
        return
    if not args.base or not args.patched:
        parser.error("--base and --patched are needed")
    if args.layout_def and not args.out:
        parser.error("--def needs --out")
    if args.verify and not args.layout:
        parser.error("--verify needs --layout")
    sys.setrecursionlimit(100000)
    try:
        run(args)
    except EcoError as error:
        log(f"eco_patch: FAIL: {error}")
        return 1
    return 0


def run(args):
    held = {}
    for entry in args.hold:
        port, _, value = entry.partition("=")
        if value not in ("0", "1"):
            raise EcoError(f"--hold {entry}: expected PORT=0 or PORT=1")
        held[port] = int(value)
    library = load_library(args.liberty or default_liberty())
    modelled = sum(1 for model in library.values() if isinstance(model, CellModel))
    log(f"library: {len(library)} cells, {modelled} modelled")
    stimulus = Stimulus(args.seed, args.vectors, held)

    def load(path, unchecked=()):
        netlist = Netlist(path)
        netlist.bind(library)
        for port in held:
            if netlist.ports.get(port) != "input":
                raise EcoError(f"{path}: held port {port} is not an input")
        simulation = Simulation(netlist, stimulus)
        points = Points(netlist, simulation, unchecked)
        log(f"{path}: {len(netlist.instances)} cells, {len(points.registers)} registers, "
            f"{len(simulation.undriven)} undriven nets or pins")
        if netlist.physical:
            log("  left out, with no Liberty view and no connection: "
                + ", ".join(f"{count} {cell}" for cell, count in sorted(netlist.physical.items())))
        return netlist, simulation, points

    base, _, base_points = load(args.base)
    patched, _, patched_points = load(args.patched)

    # CHANGED REGISTERS
    log("")
    log("base against patched")
    result = compare(base_points, patched_points)
    for title in result:
        show_list(title, result[title])
    faults = [title for title in result if title != "changed registers" and result[title]]
    if faults:
        raise EcoError("the patched netlist differs beyond register next states: " + ", ".join(faults))
    changed = result["changed registers"]
    if not changed:
        raise EcoError("no register changed")
    if args.expect:
        unexpected = [name for name in changed if not any(match_pattern(pattern, name) for pattern in args.expect)]
        unmatched = [pattern for pattern in args.expect if not any(match_pattern(pattern, name) for name in changed)]
        if unexpected or unmatched:
            raise EcoError(f"changed registers outside --expect: {unexpected[:10]}; patterns that match no "
                           f"changed register: {unmatched}")
        log(f"  every changed register matches --expect {' '.join(args.expect)}")
    if not args.layout:
        return

    layout, layout_simulation, layout_points = load(args.layout, args.unchecked_outputs)
    log("")
    if args.verify:
        verify(layout_points, base_points, patched_points, changed, args.spare_prefix, args.unchecked_outputs)
        return
    log("layout against base")
    result = compare(base_points, layout_points, args.spare_prefix, args.unchecked_outputs)
    for title in result:
        show_list(title, result[title])
    faults = [title for title in result if result[title]]
    if faults:
        raise EcoError("the layout netlist does not match the base netlist: " + ", ".join(faults))

    # PATCH
    log("")
    log("patch over the layout's nets: new D = S ? A : D")
    patch = Patch(layout, layout_simulation, layout_points, patched_points, changed, args.minimum_events)
    patch.choose(args.candidates, args.pairs)
    if not args.layout_def:
        return

    # SPARES
    log("")
    log("spare mapping")
    layout_def = read_def(args.layout_def)
    excluded = []
    if args.exclude:
        with open(args.exclude) as handle:
            excluded = [line.strip() for line in handle if line.strip()]
        log(f"  {len(excluded)} spares left out: {' '.join(excluded)}")
    mapper = Mapper(layout, layout_def, patch, args.buffer_loads, args.buffer_distance, args.cluster_registers,
                    excluded)
    mapper.map()
    edits = mapper.edits()
    pins = [(instance, pin) for instance, pin, old, new in edits]
    if len(set(pins)) != len(pins):
        raise EcoError("the mapping moves one pin twice")
    edited = apply_edits(layout, edits)
    edited.bind(library)
    # The patch was found on the same vectors that would check it, so the check draws vectors of its own.
    log("")
    log(f"patched layout, simulated in memory on {2 * args.vectors} new vectors (seed {args.seed + 1})")
    check = Stimulus(args.seed + 1, 2 * args.vectors, held)
    verify(Points(edited, Simulation(edited, check), args.unchecked_outputs),
           Points(base, Simulation(base, check)), Points(patched, Simulation(patched, check)),
           changed, args.spare_prefix, args.unchecked_outputs)

    # FILES
    instance_names = odb_names(layout, layout_def, sorted({edit[0] for edit in edits}), "instance")
    existing = sorted({name for edit in edits for name in (edit[2], edit[3])
                       if name is not None and name not in mapper.new_nets})
    net_names = odb_names(layout, layout_def, existing, "net")
    for name in mapper.new_nets:
        if name in layout_def["nets"] or name in layout.drivers or name in layout.readers:
            raise EcoError(f"new net {name} exists in the layout already")
    os.makedirs(args.out, exist_ok=True)
    write_tcl(os.path.join(args.out, "edits.tcl"), edits, mapper.new_nets, instance_names, net_names,
              mapper.register_rows)
    changed_nets = sorted(set(net_names.get(name, name) for name in existing) | set(mapper.new_nets))
    with open(os.path.join(args.out, "changed_nets.txt"), "w") as handle:
        handle.write("\n".join(changed_nets) + "\n")
    lines = ["register  new D  spares  distance from the register to the spare that drives D (um)"]
    for name, function, chosen, length in mapper.register_rows:
        lines.append(f"{name}  {function}  {' '.join(chosen)}  {length:.1f}")
    lines.append("")
    lines += mapper.report
    lines.append("")
    lines.append(f"S: {patch.select_nets[0] if patch.select_nets else 'none'}; "
                 f"S_n: {patch.complement_nets[0] if patch.complement_nets else 'none'}")
    lines.append(f"{len(mapper.used)} spare cells used, {len(edits)} pins moved, {len(mapper.new_nets)} nets created, "
                 f"{len(changed_nets)} nets change")
    for name in sorted(mapper.used, key=natural_key):
        spare = mapper.spares[name]
        lines.append(f"  {name} {spare['cell']} at ({spare['position'][0]:.2f}, {spare['position'][1]:.2f})")
    lines.append("")
    lines.append("net  pins gained  pins lost")
    gained = defaultdict(list)
    lost = defaultdict(list)
    for instance, pin, old, new in edits:
        gained[new].append(f"{instance}/{pin}")
        if old is not None:
            lost[old].append(f"{instance}/{pin}")
    for name in sorted(set(gained) | set(lost), key=natural_key):
        state = " (new)" if name in mapper.new_nets else ""
        lines.append(f"{name}{state}  {' '.join(gained[name]) or '-'}  {' '.join(lost[name]) or '-'}")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log("")
    for line in lines:
        log(line)
    log(f"wrote {args.out}/edits.tcl, changed_nets.txt, report.txt")


def verify(points, base_points, patched_points, changed, spare_prefix, unchecked_outputs):
    result = compare(patched_points, points, spare_prefix, unchecked_outputs)
    log("  against the patched netlist")
    for title in result:
        show_list(title, result[title])
    faults = [title for title in result if result[title]]
    if faults:
        raise EcoError("the patched layout does not match the patched netlist: " + ", ".join(faults))
    result = compare(base_points, points, spare_prefix, unchecked_outputs)
    if result["changed registers"] != changed:
        raise EcoError("the patched layout differs from the base in other registers than the change")
    log(f"  the patched layout matches the patched netlist at every point, and differs from the base in "
        f"exactly the {len(changed)} changed registers")


if __name__ == "__main__":
    sys.exit(main())
