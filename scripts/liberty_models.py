#!/usr/bin/env python3
"""Write Verilog simulation models of standard cells from the functions in a Liberty file."""

import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("string", match.group(1).replace("\\\n", ""))
        elif match.group(2) is not None:
            yield ("mark", match.group(2))
        elif match.group(3) is not None:
            yield ("word", match.group(3))


def parse(text):
    stream = list(tokens(text))
    position = 0

    def group(kind, names):
        nonlocal position
        node = Group(kind, names)
        while position < len(stream):
            kind_token, value = stream[position]
            if kind_token == "mark" and value == "}":
                position += 1
                return node
            name = value
            position += 1
            mark = stream[position][1]
            if mark == ":":
                position += 1
                words = []
                while stream[position][1] != ";" and stream[position][1] != "}":
                    words.append(stream[position][1])
                    position += 1
                if stream[position][1] == ";":
                    position += 1
                node.attributes[name] = " ".join(words)
            elif mark == "(":
                position += 1
                arguments = []
                while stream[position][1] != ")":
                    if stream[position][1] != ",":
                        arguments.append(stream[position][1])
                    position += 1
                position += 1
                if position < len(stream) and stream[position][1] == "{":
                    position += 1
                    node.groups.append(group(name, arguments))
                elif position < len(stream) and stream[position][1] == ";":
                    position += 1
            else:
                raise ValueError(f"unexpected {mark!r} after {name!r}")
        return node

    return group("root", [])


# boolean functions
def expression(text, names):
    """Liberty's boolean syntax as a Verilog expression; names maps pins and nodes to Verilog names."""
    text = text.strip()
    position = 0

    def peek():
        nonlocal position
        while position < len(text) and text[position] == " ":
            position += 1
        return text[position] if position < len(text) else ""

    def primary():
        nonlocal position
        character = peek()
        if character == "!":
            position += 1
            return f"~{primary()}"
        if character == "(":
            position += 1
            inner = disjunction()
            if peek() != ")":
                raise ValueError(f"unbalanced parenthesis in {text!r}")
            position += 1
            value = f"({inner})"
        else:
            match = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]").match(text, position)
            if not match:
                raise ValueError(f"cannot read {text!r} at {position}")
            position = match.end()
            word = match.group(0)
            value = {"0": "1'b0", "1": "1'b1"}.get(word) or names[word]
        while peek() == "'":
            position += 1
            value = f"~{value}"
        return value

    def conjunction():
        nonlocal position
        terms = [primary()]
        while True:
            character = peek()
            if character in ("*", "&"):
                position += 1
                terms.append(primary())
            elif character and (character.isalnum() or character in "(!_"):
                terms.append(primary())
            else:
                return " & ".join(terms)

    def exclusive():
        nonlocal position
        terms = [conjunction()]
        while peek() == "^":
            position += 1
            terms.append(conjunction())
        return " ^ ".join(terms)

    def disjunction():
        nonlocal position
        terms = [exclusive()]
        while peek() in ("+", "|"):
            position += 1
            terms.append(exclusive())
        return " | ".join(terms)

    result = disjunction()
    if peek():
        raise ValueError(f"trailing text in {text!r}")
    return result


def level(value):
    return {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(value.strip().upper())


# one cell
def model(cell, sequential_delay, combinational_delay):
    name = cell.names[0]
    pins = [pin for pin in cell.find("pin")]
    for bundle in cell.find("bus") + cell.find("bundle"):
        raise ValueError(f"{name}: buses are not modelled")
    inputs = [pin.names[0] for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") in ("output", "inout")]
    internal = [pin for pin in pins if pin.attributes.get("direction") == "internal"]
    names = {pin: pin for pin in inputs}
    body = []

    for storage in cell.find("ff") + cell.find("latch"):
        state, inverse = storage.names[0], storage.names[1]
        names[state] = state
        names[inverse] = f"(~{state})"
        body.append(f"  reg {state};")
        clear = storage.attributes.get("clear")
        preset = storage.attributes.get("preset")
        both = (level(storage.attributes.get("clear_preset_var1", "L")) or "1'b0",
                level(storage.attributes.get("clear_preset_var2", "H")) or "1'b1")
        if clear:
            body.append(f"  wire clear_on = {expression(clear, names)};")
        if preset:
            body.append(f"  wire preset_on = {expression(preset, names)};")
        if storage.kind == "ff":
            body.append(f"  wire clock_on = {expression(storage.attributes['clocked_on'], names)};")
            body.append(f"  wire next_state = {expression(storage.attributes['next_state'], names)};")
            events = ["posedge clock_on"] + (["posedge clear_on"] if clear else []) + (["posedge preset_on"] if preset else [])
            body.append(f"  always @({' or '.join(events)})")
            update = f"{state} <= next_state;"
        else:
            body.append(f"  wire enable_on = {expression(storage.attributes['enable'], names)};")
            body.append(f"  wire data_in = {expression(storage.attributes['data_in'], names)};")
            body.append("  always @*")
            update = f"if (enable_on) {state} = data_in;"
        assign = "<=" if storage.kind == "ff" else "="
        branches = []
        if clear and preset:
            branches.append(f"if (clear_on && preset_on) {state} {assign} {both[0]};")
        if clear:
            branches.append(f"if (clear_on) {state} {assign} 1'b0;")
        if preset:
            branches.append(f"if (preset_on) {state} {assign} 1'b1;")
        branches.append(update)
        body.append("    " + "\n    else ".join(branches))

    for table in cell.find("statetable"):
        columns = table.names[0].split()
        node = table.names[1].split()[0]
        names[node] = node
        body.append(f"  reg {node};")
        rows = []
        for row in table.attributes["table"].split(","):
            if not row.strip():
                continue
            values, _, result = [part.split() for part in row.split(":")]
            terms = [(column if value == "H" else f"~{column}") for column, value in zip(columns, values) if value in ("H", "L")]
            condition = " & ".join(terms) or "1'b1"
            if result[0] in ("L", "H"):
                rows.append(f"if ({condition}) {node} = {level(result[0])};")
            elif result[0] == "N":
                rows.append(f"if ({condition}) {node} = {node};")
            else:
                raise ValueError(f"{name}: statetable result {result[0]} is not modelled")
        body.append("  always @*\n    " + "\n    else ".join(rows))

    for pin in internal:
        node = pin.attributes.get("internal_node", pin.names[0])
        names[pin.names[0]] = names.get(node, node)

    for pin in outputs:
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if not function:
            continue
        value = expression(function, names)
        # Only flip-flop and latch outputs get the stored delay. A clock gate's output is part of the clock
        # network and keeps the gate delay, so that gated registers stay in step with ungated ones.
        stored = [storage.names[0] for storage in cell.find("ff") + cell.find("latch")]
        sequential = any(re.search(rf"\b{word}\b", function) for word in stored)
        delay = sequential_delay if sequential else combinational_delay
        if "three_state" in pin.attributes:
            value = f"({expression(pin.attributes['three_state'], names)}) ? 1'bz : ({value})"
        prefix = f"#({delay}) " if float(delay) else ""
        body.append(f"  assign {prefix}{pin.names[0]} = {value};")

    ports = inputs + [pin.names[0] for pin in outputs]
    declarations = [f"  input {pin};" for pin in inputs] + [f"  output {pin.names[0]};" for pin in outputs]
    return "\n".join([f"module {name} ({', '.join(ports)});"] + declarations + body + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cells", default="", help="comma-separated cell names; default every cell")
    parser.add_argument("--sequential-delay", default="0", help="ns from clock or gate to a stored output")
    parser.add_argument("--combinational-delay", default="0", help="ns through a gate")
    arguments = parser.parse_args()

    wanted = set(filter(None, arguments.cells.split(",")))
    written = set()
    models = ["`timescale 1ns/1ps", ""]
    for path in arguments.liberty:
        with open(path) as stream:
            root = parse(stream.read())
        for library in root.find("library"):
            for cell in library.find("cell"):
                name = cell.names[0]
                if name in written or (wanted and name not in wanted):
                    continue
                models.append(model(cell, arguments.sequential_delay, arguments.combinational_delay))
                written.add(name)
    missing = wanted - written
    if missing:
        sys.exit(f"liberty_models: no Liberty cell for {', '.join(sorted(missing))}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(models))
    print(f"liberty_models: {len(written)} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
