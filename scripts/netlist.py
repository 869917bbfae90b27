# ---------------------------------------------------------------------------
# netlist.py  Reader for flat gate-level Verilog netlists
# ---------------------------------------------------------------------------
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "assign"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    """Token lists of the statements of a Verilog text, split on semicolons."""
    current = []
    for token in TOKEN.findall(strip_comments(text)):
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            if current:
                raise NetlistError(f"statement cut by endmodule: {' '.join(current[:6])}")
            yield ["endmodule"]
        else:
            current.append(token)
    if current:
        raise NetlistError(f"unterminated statement: {' '.join(current[:6])}")


def name(token):
    return token[1:] if token.startswith("\\") else token


def read(path):
    """Modules of a netlist as {module: {"ports": [...], "instances": [(master, name, {pin: net})]}}."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for tokens in statements(text):
        head = tokens[0]
        if head == "module":
            module = {"ports": [name(t) for t in tokens[2:] if t not in "(),"], "instances": [],
                      "assigns": []}
            modules[name(tokens[1])] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"statement outside a module: {' '.join(tokens[:6])}")
        elif head in DECLARATIONS:
            if head == "assign":
                module["assigns"].append(tokens[1:])
        elif len(tokens) >= 3 and tokens[2] == "(" and tokens[-1] == ")":
            module["instances"].append((name(head), name(tokens[1]), connections(tokens[3:-1])))
        else:
            raise NetlistError(f"unparsed statement: {' '.join(tokens[:8])}")
    if module is not None:
        raise NetlistError("last module has no endmodule")
    return modules


def connections(tokens):
    """Named connections .PIN(net) of an instance; the net keeps its bit select."""
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise NetlistError(f"unparsed connection: {' '.join(tokens[index:index + 6])}")
        pin = tokens[index + 1]
        depth = 1
        end = index + 3
        while depth:
            if end >= len(tokens):
                raise NetlistError(f"unbalanced connection of pin {pin}")
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        pins[pin] = "".join(name(t) for t in tokens[index + 3:end - 1])
        index = end
    return pins
