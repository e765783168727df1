# Reader for the flat structural Verilog that OpenROAD writes
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = {}


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    # One net name, a bit of a vector, a constant or a concatenation, as a list
    # of bit names from the most significant down
    def expression(self, module):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.expression(module)
                if self.take() == "}":
                    return result
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                self.take(":")
                low = self.take()
                self.take("]")
                return bits(token, (int(index), int(low)))
            self.take("]")
            return [f"{token}[{index}]"]
        return bits(token, module.width.get(token))

    def module(self, modules):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.take()
                    if keyword != "wire":
                        module.ports.append(name)
                        module.direction[name] = keyword
                    if width is not None:
                        module.width[name] = width
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                instance = Instance(keyword, self.take())
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    net = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    width = modules[keyword].width.get(pin) if keyword in modules else None
                    if len(net) == 1 and width is None:
                        instance.pins[pin] = net[0]
                    else:
                        if width is None:
                            width = (len(net) - 1, 0)
                        for bit, name in zip(bits(pin, width), net):
                            instance.pins[bit] = name
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        text = digits.rjust(int(size), "0")
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
        text = text[-int(size):].rjust(int(size), "0")
    else:
        text = format(int(digits), "b").rjust(int(size), "0")
    return [f"1'b{bit.lower()}" for bit in text]


def read(path, modules=None):
    """Reads every module of a file into the dictionary modules, by name."""
    modules = {} if modules is None else modules
    with open(path) as handle:
        reader = Reader(handle.read())
    while reader.peek() is not None:
        module = reader.module(modules)
        modules[module.name] = module
    return modules
