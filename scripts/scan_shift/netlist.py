import re

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)|(?P<symbol>\S)",
    re.S,
)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.tokens = [(match.lastgroup, match.group(match.lastgroup), match.start(), match.end())
                       for match in TOKEN.finditer(self.text)
                       if match.lastgroup not in ("space", "comment")]
        self.position = 0
        self.parse()

    # tokens
    def peek(self, offset=0):
        index = self.position + offset
        if index >= len(self.tokens):
            return ("end", "", len(self.text), len(self.text))
        return self.tokens[index]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' at line {self.line(token[2])}, found '{token[1]}'")
        self.position += 1
        return token

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def identifier(self):
        kind, value, start, _ = self.take()
        if kind == "escaped":
            return "\\" + value
        if kind == "name":
            return value
        raise NetlistError(f"{self.path}: expected a name at line {self.line(start)}, found '{value}'")

    def bit_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # statements
    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.take()[1] != ")":
            pass
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.assign()
            else:
                self.instance()
        if self.peek()[0] != "end":
            raise NetlistError(f"{self.path}: more than one module, flat netlist expected")

    def declaration(self):
        direction = self.take()[1]
        bits = self.bit_range()
        while True:
            name = self.identifier()
            if bits is not None:
                self.vectors[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            if self.take()[1] == ";":
                break

    def assign(self):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
        self.assigns += list(zip(target, source))

    def instance(self):
        master = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on {master} are not expected in a flat netlist")
        name = self.identifier()
        if name.lstrip("\\") in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        instance = Instance(master, name.lstrip("\\"))
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            start = self.peek()[2]
            instance.pins[pin] = self.expression() if self.peek()[1] != ")" else []
            instance.spans[pin] = (start, self.peek()[2])
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[instance.name] = instance

    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if self.peek()[0] == "constant":
            size, value = self.take()[1].lower().split("'")
            base = value.lstrip("s")[0]
            digits = value.lstrip("s")[1:].replace("_", "")
            if base != "b" or int(size or 32) != len(digits):
                raise NetlistError(f"{self.path}: constant {size}'{value} is not written bit by bit")
            return ["1'b" + digit for digit in digits]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
            return bit_names(name, msb, lsb)
        if name in self.vectors:
            return bit_names(name, *self.vectors[name])
        return [name]

    def port_bits(self, name):
        if name in self.vectors:
            return bit_names(name, *self.vectors[name])
        return [name]


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# escaped names end at white space
def net_text(net):
    return net + " " if net.startswith("\\") else net


# buffers, inverters, flops and latches by their models: kind, input, output, inversion
def cell_classes(models_path):
    classes = {}
    for module in re.findall(r"^module\b.*?^endmodule", open(models_path).read(), flags=re.S | re.M):
        header = re.match(r"module\s+(\w+)\s*\(([^)]*)\)", module)
        name = header.group(1)
        ports = [port.strip() for port in header.group(2).split(",")]
        if sorted(ports) == ["A", "Y"] and re.search(r"^\s*buf\s*\(Y, A\);", module, re.M):
            classes[name] = ("buffer", "A", "Y", 0)
        elif sorted(ports) == ["A", "Y"] and re.search(r"^\s*not\s*\(Y, A\);", module, re.M):
            classes[name] = ("buffer", "A", "Y", 1)
        elif re.search(r"\baltos_dff", module):
            output = "QN" if "QN" in ports else "Q"
            kind = "scan_flop" if "SI" in ports else "flop"
            classes[name] = (kind, "SI", output, int(output == "QN"))
        elif re.search(r"\baltos_latch", module) and sorted(ports) == ["CLK", "D", "Q"]:
            classes[name] = ("latch", "D", "Q", 0)
    return classes
