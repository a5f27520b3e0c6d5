import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBERTY GROUPS
# A small reader for the nesting of groups; attributes are kept as text.
def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\{)|(\})|("(?:[^"\\]|\\.)*")|([^{};"]+?)\s*(?=[{};"])|(;))', re.S)
    root = {"kind": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    pending = ""
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty text near: {text[position:position + 60]!r}")
            break
        position = match.end()
        opening, closing, quoted, word, semicolon = match.groups()
        if word is not None or quoted is not None:
            pending += word if word is not None else quoted
        elif opening:
            # Attributes may end at a newline without a semicolon.
            lines = [line for line in pending.split("\n") if line.strip()]
            for line in lines[:-1]:
                store_attribute(stack[-1], line)
            pending = lines[-1] if lines else ""
            head = re.match(r"\s*(\w+)\s*\((.*)\)\s*$", pending, re.S)
            if not head:
                raise ValueError(f"group without a head: {pending!r}")
            group = {"kind": head.group(1), "name": head.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            pending = ""
        elif closing:
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            store_attributes(stack[-1], pending)
            stack.pop()
            pending = ""
        elif semicolon:
            store_attributes(stack[-1], pending)
            pending = ""
    if len(stack) != 1:
        raise ValueError("unterminated group")
    return root


def store_attributes(group, text):
    for line in text.split("\n"):
        if line.strip():
            store_attribute(group, line)


def store_attribute(group, text):
    simple = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*$", text, re.S)
    if simple:
        group["attrs"][simple.group(1)] = simple.group(2).strip('"')
        return
    complex_attr = re.match(r"\s*(\w+)\s*\((.*)\)\s*$", text, re.S)
    if complex_attr:
        group["attrs"][complex_attr.group(1)] = complex_attr.group(2)
        return
    raise ValueError(f"unparsed Liberty attribute: {text.strip()[:60]!r}")


# BOOLEAN FUNCTIONS
def expression(text, known):
    out = []
    for piece in re.findall(r"\w+|[!*+^()&|']|\s+|.", text):
        if piece.isspace():
            continue
        if piece in "!":
            out.append("~")
        elif piece == "*" or piece == "&":
            out.append("&")
        elif piece == "+" or piece == "|":
            out.append("|")
        elif piece in "^()":
            out.append(piece)
        elif piece in ("0", "1"):
            out.append("1'b" + piece)
        elif re.fullmatch(r"\w+", piece):
            if piece not in known:
                raise ValueError(f"unknown name {piece} in function {text!r}")
            out.append(piece)
        else:
            raise ValueError(f"unparsed function {text!r}")
    # Juxtaposed names mean AND in Liberty.
    result = []
    for item in out:
        if result and (re.fullmatch(r"\w+|1'b[01]", item) or item in ("(", "~")) and \
                (re.fullmatch(r"\w+|1'b[01]", result[-1]) or result[-1] == ")"):
            result.append("&")
        result.append(item)
    return " ".join(result)


def edge(text, known):
    text = text.strip()
    if re.fullmatch(r"\w+", text) and text in known:
        return f"posedge {text}", f"{text}"
    inverted = re.fullmatch(r"!\s*(\w+)", text)
    if inverted and inverted.group(1) in known:
        return f"negedge {inverted.group(1)}", f"~{inverted.group(1)}"
    raise ValueError(f"clock or enable {text!r} is not a plain pin")


# MODELS
def model(cell):
    pins = [g for g in cell["groups"] if g["kind"] == "pin"]
    inputs = [p["name"] for p in pins if p["attrs"].get("direction") == "input"]
    outputs = [p["name"] for p in pins if p["attrs"].get("direction") == "output"]
    internal = [p["name"] for p in pins if p["attrs"].get("direction") == "internal"]
    storage = [g for g in cell["groups"] if g["kind"] in ("ff", "latch", "statetable")]
    state_names = []
    for group in storage:
        if group["kind"] in ("ff", "latch"):
            state_names += [name.strip() for name in group["name"].split(",")]
        else:
            state_names += internal
    known = set(inputs) | set(state_names)
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  input {name};" for name in inputs]
    for group in storage:
        if group["kind"] == "ff":
            state, complement = [name.strip() for name in group["name"].split(",")]
            if "clear" in group["attrs"] or "preset" in group["attrs"]:
                raise ValueError(f"{cell['name']}: asynchronous set or clear is not modelled")
            trigger, _ = edge(group["attrs"]["clocked_on"], known)
            lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                      f"  always @({trigger}) {state} <= {expression(group['attrs']['next_state'], known)};"]
        elif group["kind"] == "latch":
            state, complement = [name.strip() for name in group["name"].split(",")]
            _, level = edge(group["attrs"]["enable"], known)
            lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                      "  always_latch",
                      f"    if ({level}) {state} <= {expression(group['attrs']['data_in'], known)};"]
        else:
            lines += statetable(group, internal, known, cell["name"])
    for pin in pins:
        if pin["attrs"].get("direction") != "output":
            continue
        function = pin["attrs"].get("function") or pin["attrs"].get("state_function")
        if function is None:
            raise ValueError(f"{cell['name']}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {expression(function, known)};")
    lines.append("endmodule")
    return "\n".join(lines)


# A table of levels whose rows hold 'N' (no change) for the closed state is a
# latch: the rows that set a value become its data, the rest its hold.
def statetable(group, internal, known, cell_name):
    heads = [part.strip().strip('"').split() for part in group["name"].split(",")]
    inputs, states = heads
    if len(states) != 1 or states[0] not in internal:
        raise ValueError(f"{cell_name}: statetable with states {states}")
    state = states[0]
    rows = [row.strip() for row in group["attrs"]["table"].strip('"').split(",") if row.strip()]
    set_terms = []
    hold_terms = []
    for row in rows:
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise ValueError(f"{cell_name}: unparsed statetable row {row!r}")
        condition = []
        for name, level in zip(inputs, fields[0]):
            if level == "H":
                condition.append(name)
            elif level == "L":
                condition.append(f"~{name}")
            elif level != "-":
                raise ValueError(f"{cell_name}: statetable level {level}")
        term = " & ".join(condition) or "1'b1"
        value = fields[2][0]
        if value == "N":
            hold_terms.append(term)
        elif value == "H":
            set_terms.append((term, "1'b1"))
        elif value == "L":
            set_terms.append((term, "1'b0"))
        else:
            raise ValueError(f"{cell_name}: statetable value {value}")
    lines = [f"  reg {state};", "  always_latch begin"]
    keyword = "if"
    for term, value in set_terms:
        lines.append(f"    {keyword} ({term}) {state} <= {value};")
        keyword = "else if"
    lines.append("  end")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have models of their own")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    used = set()
    defined = set()
    for path in args.netlist:
        text = read_text(path)
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        used |= set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w[\w\[\]\.]*)\s*\(", text, re.M))
    used -= {"module", "input", "output", "wire", "inout", "assign"}
    used -= defined
    used -= set(args.skip)

    cells = {}
    for path in args.liberty:
        for library in parse_groups(read_text(path))["groups"]:
            for group in library["groups"]:
                if group["kind"] == "cell" and group["name"] in used:
                    cells[group["name"]] = group
    missing = sorted(used - set(cells))
    if missing:
        print(f"cell_models: no Liberty cell for {', '.join(missing)}", file=sys.stderr)
        return 1
    text = "// Made by scripts/cell_models.py from the kit's Liberty\n"
    text += "".join(model(cells[name]) + "\n\n" for name in sorted(cells))
    # An unchanged file keeps its time, so that the simulations built on it
    # are not built again.
    try:
        with open(args.output) as old:
            if old.read() == text:
                print(f"cell_models: {len(cells)} cells in {args.output}, unchanged")
                return 0
    except OSError:
        pass
    with open(args.output, "w") as out:
        out.write(text)
    print(f"cell_models: {len(cells)} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
