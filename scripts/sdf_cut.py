#!/usr/bin/env python3
"""Cut the entries of a cut netlist's instances and nets out of the SDF of the whole design."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"\\])+')


def parse(text):
    """The file as nested lists, one per parenthesis, with every other token kept as text."""
    stack = [[]]
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ValueError("unbalanced parenthesis")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError("unbalanced parenthesis")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def split_pin(name):
    """Instance and pin of an SDF pin name, unescaped; the instance is empty for a port."""
    parts = re.split(r"(?<!\\)/", name)
    if len(parts) == 1:
        return "", unescape(name)
    return unescape("/".join(parts[:-1])), unescape(parts[-1])


def write(entry, depth=0):
    """One entry of the file, with a path or a header item on one line."""
    if all(isinstance(item, str) for item in entry) or entry[0] in ("IOPATH", "INTERCONNECT"):
        return " " * depth + "(" + " ".join(item if isinstance(item, str) else write(item) for item in entry) + ")"
    head = [item for item in entry if isinstance(item, str)]
    body = [write(item, depth + 1) for item in entry if not isinstance(item, str)]
    return "\n".join([" " * depth + "(" + " ".join(head)] + body + [" " * depth + ")"])


def field(entry, key):
    return next((item for item in entry if isinstance(item, list) and item and item[0] == key), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--netlist", required=True, help="the cut, with its input ports on the loads' pins")
    parser.add_argument("--module", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files of the cut's cells")
    parser.add_argument("--write", required=True)
    arguments = parser.parse_args()

    module = netlist.read([arguments.netlist])[arguments.module]
    library = netlist.Library()
    for path in arguments.liberty:
        library.add_liberty(path)
    instances = {name: (cell, pins) for cell, name, pins in module.instances}
    inputs = {name for name, direction in module.directions.items() if direction == "input"}

    with open(arguments.sdf) as stream:
        tree = parse(stream.read())
    if not tree or tree[0] != "DELAYFILE":
        sys.exit(f"sdf_cut: {arguments.sdf} is not an SDF file")

    header = []
    for entry in tree[1:]:
        if isinstance(entry, list) and entry and entry[0] != "CELL":
            header.append(["DESIGN", f'"{arguments.module}"'] if entry[0] == "DESIGN" else entry)
    if field(tree, "DIVIDER") != ["DIVIDER", "/"]:
        sys.exit("sdf_cut: only the divider / is read")

    wires = []
    cells = []
    entered = set()
    outside = 0
    tied = 0
    conditional = 0
    checks = 0
    for entry in tree[1:]:
        if not (isinstance(entry, list) and entry and entry[0] == "CELL"):
            continue
        instance = field(entry, "INSTANCE")
        name = netlist.sdf_safe(unescape(" ".join(instance[1:]))) if instance and len(instance) > 1 else ""
        delays = [item for item in entry if isinstance(item, list) and item and item[0] == "DELAY"]
        if name and name not in instances:
            continue
        checks += sum(1 for item in entry if isinstance(item, list) and item and item[0] == "TIMINGCHECK")
        kept_delays = []
        for delay in delays:
            kept_delay = ["DELAY"]
            for group in delay[1:]:
                kept_group = [group[0]]
                for path in group[1:]:
                    if path[0] in ("COND", "CONDELSE"):
                        conditional += 1
                        continue
                    if path[0] != "INTERCONNECT":
                        kept_group.append(path)
                        continue
                    source, load = path[1], path[2]
                    source_instance, source_pin = split_pin(source)
                    load_instance, load_pin = split_pin(load)
                    if name:
                        source_instance = f"{name}/{source_instance}" if source_instance else name
                        load_instance = f"{name}/{load_instance}" if load_instance else name
                    source_instance = netlist.sdf_safe(source_instance)
                    load_instance = netlist.sdf_safe(load_instance)
                    if load_instance not in instances:
                        continue
                    if source_instance not in instances:
                        # A driver outside the cut reaches the load through one of the cut's input ports. A clock
                        # gate's enable that the cut holds open has no net, and its wire is left out.
                        bit = instances[load_instance][1][load_pin][0]
                        if bit.startswith("1'b"):
                            tied += 1
                            continue
                        if bit not in inputs:
                            sys.exit(f"sdf_cut: {load} is driven from outside the cut, not by one of its input ports")
                        source = escape(bit)
                        outside += 1
                    else:
                        source = f"{escape(source_instance)}/{escape(source_pin)}"
                    load = f"{escape(load_instance)}/{escape(load_pin)}"
                    entered.add((load_instance, load_pin))
                    wires.append(["INTERCONNECT", source, load] + path[3:])
                if len(kept_group) > 1:
                    kept_delay.append(kept_group)
            if len(kept_delay) > 1:
                kept_delays.append(kept_delay)
        if name and kept_delays:
            cells.append(["CELL", field(entry, "CELLTYPE"), ["INSTANCE", escape(name)]] + kept_delays)
            entered.add((name, None))

    # every timed instance and every driven input pin must have its entry
    missing = []
    for name, (cell, pins) in instances.items():
        if cell not in library.directions:
            sys.exit(f"sdf_cut: no Liberty cell {cell}")
        loads = [pin for pin in pins if library.directions[cell][pin] != "output"]
        if loads and (name, None) not in entered:
            missing.append(name)
        for pin in loads:
            if not pins[pin][0].startswith("1'b") and (name, pin) not in entered:
                missing.append(f"{name}/{pin}")
    if missing:
        sys.exit(f"sdf_cut: no SDF entry for {', '.join(missing[:8])}")

    top = ["CELL", ["CELLTYPE", f'"{arguments.module}"'], ["INSTANCE"], ["DELAY", ["ABSOLUTE"] + wires]]
    with open(arguments.write, "w") as stream:
        stream.write(write(["DELAYFILE"] + header + [top] + cells) + "\n")
    print(f"sdf_cut: {len(cells)} cells and {len(wires)} interconnects ({outside} from drivers outside the cut, "
          f"onto its ports) into {arguments.write}; left out: {conditional} conditional paths, {tied} wires to pins "
          f"held constant and {checks} timing check groups")


if __name__ == "__main__":
    main()
