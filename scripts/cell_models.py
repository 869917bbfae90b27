# ---------------------------------------------------------------------------
# cell_models.py  Verilog cell models from the kit's Liberty functions
# ---------------------------------------------------------------------------
import argparse
import glob
import gzip
import os
import re
import sys

FLAVOURS = ("LVT", "RVT", "SLVT")

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
GROUP = re.compile(r"^\s*(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", re.M)
TABLE = re.compile(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{[\s\\]*table\s*:\s*\"([^\"]*)\"", re.S)
ATTRIBUTE = r"^\s*{}\s*:\s*\"?([^\";]*)\"?\s*;"


class ModelError(Exception):
    pass


def attribute(text, name):
    found = re.search(ATTRIBUTE.format(name), text, re.M)
    return found.group(1).strip() if found else None


def block(text, start):
    """Text of the brace group that opens at or after start."""
    depth = 0
    begin = text.index("{", start)
    for index in range(begin, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[begin + 1:index]
    raise ModelError("unbalanced braces")


# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------
def expression(function, names):
    """Liberty function to a Verilog expression over the given names."""
    tokens = re.findall(r"\w+|[!*&+|^()']|\S", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if previous in ("operand", ")") and operand_start:
            out.append("&")
        if token in ("*", "&"):
            out.append("&")
            previous = "operator"
        elif token in ("+", "|"):
            out.append("|")
            previous = "operator"
        elif token == "^":
            out.append("^")
            previous = "operator"
        elif token == "!":
            out.append("~")
            previous = "operator"
        elif token == "(":
            out.append("(")
            previous = "("
        elif token == ")":
            out.append(")")
            previous = ")"
        elif token in ("0", "1"):
            out.append("1'b" + token)
            previous = "operand"
        elif re.match(r"[A-Za-z_]\w*$", token):
            if token not in names:
                raise ModelError(f"function '{function}' names {token}")
            out.append(token)
            previous = "operand"
        else:
            raise ModelError(f"function '{function}': token '{token}'")
    if not out:
        raise ModelError("empty function")
    return "(" + " ".join(out) + ")"


def edge(function, names, wires, label):
    """Event control of a clock or asynchronous control function."""
    text = function.replace(" ", "")
    if re.match(r"[A-Za-z_]\w*$", text) and text in names:
        return f"posedge {text}"
    if re.match(r"!\(?([A-Za-z_]\w*)\)?$", text):
        name = re.match(r"!\(?([A-Za-z_]\w*)\)?$", text).group(1)
        if name in names:
            return f"negedge {name}"
    wires.append(f"  wire {label} = {expression(function, names)};")
    return f"posedge {label}"


# ---------------------------------------------------------------------------
# One cell
# ---------------------------------------------------------------------------
def model(name, text):
    pins = {}
    for found in PIN.finditer(text):
        body = block(text, found.start())
        pins[found.group(1)] = body
    inputs, outputs, functions = [], [], {}
    for pin, body in pins.items():
        direction = attribute(body, "direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
            function = attribute(body, "function") or attribute(body, "state_function")
            if function is None:
                raise ModelError(f"{name}/{pin} has no function")
            functions[pin] = function
        elif direction != "internal":
            raise ModelError(f"{name}/{pin} has direction {direction}")
    # Taps, fillers and decaps elaborate as empty modules
    if not outputs and not inputs:
        return f"module {name} ();\nendmodule"
    if not outputs:
        raise ModelError(f"{name} has inputs and no output")

    states = []
    body_lines = []
    wires = []
    names = set(inputs)

    # Flops and latches
    groups = list(GROUP.finditer(text))
    if len(groups) > 1:
        raise ModelError(f"{name} has {len(groups)} storage groups")
    for found in groups:
        kind, state, inverse = found.groups()
        group = block(text, found.start())
        states = [state, inverse]
        if kind == "ff":
            clock = edge(attribute(group, "clocked_on"), names, wires, "clock_event")
            next_state = expression(attribute(group, "next_state"), names)
            clear, preset = attribute(group, "clear"), attribute(group, "preset")
            events = [clock]
            branches = []
            if clear and preset:
                both = {"L": "1'b0", "H": "1'b1"}.get(attribute(group, "clear_preset_var1"))
                if both is None:
                    raise ModelError(f"{name}: clear and preset together give no level")
                wires.append(f"  wire clear_both = {expression(clear, names)} & {expression(preset, names)};")
            for label, function, value in (("clear_event", clear, "1'b0"), ("preset_event", preset, "1'b1")):
                if function:
                    wires.append(f"  wire {label} = {expression(function, names)};")
                    events.append(f"posedge {label}")
                    branches.append((label, value))
            body_lines.append(f"  always @({' or '.join(events)})")
            if branches:
                keyword = "if"
                if clear and preset:
                    body_lines.append(f"    if (clear_both) {state} <= `CELL_CLOCK_TO_Q {both};")
                    keyword = "else if"
                for label, value in branches:
                    body_lines.append(f"    {keyword} ({label}) {state} <= `CELL_CLOCK_TO_Q {value};")
                    keyword = "else if"
                body_lines.append(f"    else {state} <= `CELL_CLOCK_TO_Q {next_state};")
            else:
                body_lines[-1] += f" {state} <= `CELL_CLOCK_TO_Q {next_state};"
        else:
            enable = expression(attribute(group, "enable"), names)
            data = expression(attribute(group, "data_in"), names)
            if attribute(group, "clear") or attribute(group, "preset"):
                raise ModelError(f"{name}: latch with clear or preset")
            body_lines.append(f"  always @({' or '.join(sorted(names))})")
            body_lines.append(f"    if ({enable}) {state} <= `CELL_CLOCK_TO_Q {data};")

    # State tables (clock gates)
    table = TABLE.search(text)
    if table:
        if groups:
            raise ModelError(f"{name} has a storage group and a state table")
        columns = table.group(1).split()
        state = table.group(2).strip()
        states = [state]
        rows = [row.strip() for row in table.group(3).replace("\\", " ").split(",") if row.strip()]
        body_lines.append(f"  always @({' or '.join(columns)})")
        keyword = "if"
        for row in rows:
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(columns) or fields[1] != ["-"]:
                raise ModelError(f"{name}: state table row '{row}'")
            levels, result = fields[0], fields[2][0]
            if result == "N":
                continue
            if result not in ("L", "H"):
                raise ModelError(f"{name}: state table result '{result}'")
            terms = [column if level == "H" else f"~{column}"
                     for column, level in zip(columns, levels) if level in ("L", "H")]
            if any(level not in ("L", "H", "-") for level in levels):
                raise ModelError(f"{name}: state table row '{row}'")
            value = "1'b1" if result == "H" else "1'b0"
            body_lines.append(f"    {keyword} ({' & '.join(terms)}) {state} <= `CELL_CLOCK_TO_Q {value};")
            keyword = "else if"

    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    visible = names | set(states)
    if states:
        lines.append(f"  reg {states[0]};")
        if len(states) > 1:
            lines.append(f"  wire {states[1]} = ~{states[0]};")
    lines += wires
    lines += body_lines
    for pin in outputs:
        lines.append(f"  assign {pin} = {expression(functions[pin], visible)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    paths = []
    for flavour in FLAVOURS:
        paths += sorted(glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*")))
    if not paths:
        sys.exit(f"cell_models: no Liberty files in {args.lib_dir}")

    modules = {}
    for path in paths:
        text = read(path)
        starts = [(found.start(), found.group(1)) for found in CELL.finditer(text)]
        for (start, name), following in zip(starts, starts[1:] + [(len(text), None)]):
            if name in modules:
                continue
            try:
                source = model(name, text[start:following[0]])
            except ModelError as error:
                sys.exit(f"cell_models: {os.path.basename(path)}: {error}")
            modules[name] = source

    with open(args.output, "w") as out:
        out.write("// " + "-" * 75 + "\n")
        out.write(f"// {os.path.basename(args.output)}  ASAP7 cell models, generated by scripts/cell_models.py\n")
        out.write("// " + "-" * 75 + "\n")
        out.write("// Generated from the SS Liberty files of the LVT, RVT and SLVT libraries.\n")
        out.write("// Do not edit; run scripts/cell_models.py again.\n")
        out.write("`timescale 1ns/1ps\n")
        out.write("`ifndef CELL_CLOCK_TO_Q\n`define CELL_CLOCK_TO_Q\n`endif\n\n")
        for name in sorted(modules):
            out.write(modules[name] + "\n\n")
    print(f"cell_models: {len(modules)} cells from {len(paths)} libraries")


if __name__ == "__main__":
    main()
