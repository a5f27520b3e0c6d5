import re

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + NAME + r")\s*;", re.M)
INSTANCE = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb)
        self.widths = {}         # every declared name: (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bit, ...]}) with the pin's bits from msb down
        self.assigns = []        # (left bit, right bit)

    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise ValueError(f"{self.name}: unparsed concatenation {text[:60]!r}")
            found = []
            for part in split_top(text[1:-1]):
                found += self.bits(part)
            return found
        constant = re.fullmatch(r"(\d+)'b([01xz]+)", text)
        if constant:
            return ["1'b" + digit for digit in constant.group(2)]
        if text.startswith("\\"):
            return [clean(text)]
        select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", text)
        if select:
            return [f"{select.group(1)}[{select.group(2)}]"]
        part = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", text)
        if part:
            msb, lsb = int(part.group(2)), int(part.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{part.group(1)}[{i}]" for i in range(msb, lsb + step, step)]
        if re.fullmatch(r"[A-Za-z_][\w$]*", text):
            if text in self.widths:
                msb, lsb = self.widths[text]
                step = -1 if msb >= lsb else 1
                return [f"{text}[{i}]" for i in range(msb, lsb + step, step)]
            return [text]
        raise ValueError(f"{self.name}: unparsed connection {text[:60]!r}")


def split_top(text):
    parts = []
    depth = 0
    current = ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        current += char
    if current.strip():
        parts.append(current)
    return parts


def read(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for body in re.finditer(r"^\s*module\s+(" + NAME + r")\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
        module = Module(clean(body.group(1)))
        content = body.group(3)
        for kind, msb, lsb, name in DECLARATION.findall(content):
            name = clean(name)
            if msb:
                module.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                module.ports[name] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
        for left, right in ASSIGN.findall(content):
            left_bits, right_bits = module.bits(left), module.bits(right)
            if len(left_bits) != len(right_bits):
                raise ValueError(f"{module.name}: assign of unequal widths: {left} = {right}")
            module.assigns += list(zip(left_bits, right_bits))
        statements = [s for s in re.split(r";\s*\n", content)]
        for statement in statements:
            match = re.match(r"\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)\s*;?\s*$", statement + ";", re.S)
            if not match or clean(match.group(1)) in KEYWORDS:
                if statement.strip() and not re.match(r"\s*(input|output|inout|wire|assign)\b", statement):
                    raise ValueError(f"{module.name}: unparsed statement {statement.strip()[:80]!r}")
                continue
            pins = {}
            for pin, connection in CONNECTION.findall(match.group(3).strip()):
                pins[pin] = module.bits(connection)
            module.instances.append((clean(match.group(1)), clean(match.group(2)), pins))
        modules[module.name] = module
    if not modules:
        raise ValueError(f"no module in {path}")
    return modules


def cell_counts(module):
    counts = {}
    for cell, _, _ in module.instances:
        counts[cell] = counts.get(cell, 0) + 1
    return counts
