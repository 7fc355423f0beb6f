#!/usr/bin/env python3
"""Cut the instances under some hierarchy paths out of a netlist into a module of their own."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--keep", action="append", required=True, help="hierarchy path whose instances are kept")
    parser.add_argument("--input", action="append", default=[],
                        help="ROLE=INSTANCE/PIN: the net that reaches this pin is the port ROLE; ROLE=net:NAME names the "
                             "net itself")
    parser.add_argument("--output", action="append", default=[], help="ROLE=INSTANCE/PIN: the net on this pin is the port ROLE")
    parser.add_argument("--sink", action="append", default=[],
                        help="ROLE=INSTANCE/PIN: the clock tree cells between the cut and this pin join the cut, and the "
                             "net that reaches the pin is the port ROLE; outputs and sinks of one ROLE form a bus, outputs "
                             "first, each in the order given")
    parser.add_argument("--module", required=True)
    parser.add_argument("--write", required=True)
    arguments = parser.parse_args()

    modules = netlist.read(arguments.netlists)
    flat = netlist.flatten(modules, arguments.top)
    library = netlist.Library()
    for path in arguments.liberty:
        library.add_liberty(path)
    for module in modules.values():
        if module.name != arguments.top:
            library.add_module(module)
    graph = netlist.Graph(flat, library)

    prefixes = [netlist.normal(path).rstrip("/") + "/" for path in arguments.keep]
    kept = {index for index, (_, name, _) in enumerate(flat.instances)
            if any(netlist.normal(name).startswith(prefix) for prefix in prefixes)}
    if not kept:
        sys.exit(f"netlist_cut: no instance under {', '.join(arguments.keep)}")

    def find(name):
        index = graph.by_name.get(name)
        if index is None:
            index = next((position for position, (_, other, _) in enumerate(flat.instances)
                          if netlist.normal(other) == netlist.normal(name)), None)
        if index is None:
            sys.exit(f"netlist_cut: no instance {name}")
        return index

    # clock tree paths to the sinks
    # A clock gate on a path keeps its enable high and its test enable low, so that it passes every pulse.
    sinks = []
    tree = set()
    tied = set()
    for entry in arguments.sink:
        role, _, path = entry.partition("=")
        name, _, pin = path.rpartition("/")
        pins = flat.instances[find(name)][2]
        if pin not in pins:
            sys.exit(f"netlist_cut: {name} has no pin {pin}")
        bit = pins[pin][0]
        sinks.append((role, bit))
        visited = set()
        while True:
            driver = graph.driver.get(bit)
            if driver is None or driver[0] == "port":
                reached = f"port {driver[1]}" if driver else f"the undriven net {bit}"
                sys.exit(f"netlist_cut: the path to {path} reaches {reached} before the cut")
            index, out = driver
            if index in kept:
                break
            if index in visited:
                sys.exit(f"netlist_cut: the path to {path} runs in a loop")
            visited.add(index)
            cell, other, pins = flat.instances[index]
            gate = library.gates.get(cell)
            if cell in library.buffers:
                bit = pins[library.buffers[cell][0]][0]
            elif gate and out in gate.get("out", []) and len(gate.get("clock", [])) == 1:
                bit = pins[gate["clock"][0]][0]
                pins = dict(pins)
                for role_pin in gate.get("enable", []):
                    pins[role_pin] = ["1'b1"]
                for role_pin in gate.get("test", []):
                    pins[role_pin] = ["1'b0"]
                flat.instances[index] = (cell, other, pins)
                tied.add(index)
            else:
                sys.exit(f"netlist_cut: the path to {path} passes {other} ({cell}), which is neither a buffer, an "
                         f"inverter nor a clock gate")
            tree.add(index)
    kept |= tree

    def input_bits(index):
        cell, _, pins = flat.instances[index]
        return [bit for pin, bits in pins.items() if library.directions[cell][pin] != "output" for bit in bits]

    # Buffers that the flow put on the kept instances' inputs join the cut, so that a clock tree or a hold
    # buffer between two kept cells stays in.
    queue = list(kept)
    while queue:
        index = queue.pop()
        for bit in input_bits(index):
            driver = graph.driver.get(bit)
            if driver and driver[0] != "port" and driver[0] not in kept and flat.instances[driver[0]][0] in library.buffers:
                kept.add(driver[0])
                queue.append(driver[0])

    def boundary(bit, name):
        """The net outside the cut that reaches this net through kept buffers."""
        while True:
            driver = graph.driver.get(bit)
            if driver is None or driver[0] == "port" or driver[0] not in kept:
                return bit
            cell = flat.instances[driver[0]][0]
            if cell not in library.buffers:
                sys.exit(f"netlist_cut: {name} is driven inside the cut by {flat.instances[driver[0]][1]}")
            bit = flat.instances[driver[0]][2][library.buffers[cell][0]][0]

    ports = []
    named = {}
    for entry in arguments.input:
        role, _, path = entry.partition("=")
        if path.startswith("net:"):
            name = path[4:]
            bit = flat.find(name)
            if bit not in graph.driver and bit not in graph.loads:
                sys.exit(f"netlist_cut: no net {name}")
        else:
            name, _, pin = path.rpartition("/")
            bit = flat.instances[find(name)][2][pin][0]
        bit = boundary(bit, path)
        if bit in named and named[bit] != role:
            sys.exit(f"netlist_cut: {role} and {named[bit]} are one net")
        if bit not in named:
            named[bit] = role
            ports.append((role, "input", [bit]))

    outside = sorted({bit for index in kept for bit in input_bits(index)
                      if not bit.startswith("1'b") and (graph.driver.get(bit) is None or graph.driver[bit][0] == "port"
                                                        or graph.driver[bit][0] not in kept)})
    loose = [bit for bit in outside if bit not in named]
    if loose:
        sys.exit(f"netlist_cut: inputs of the cut without a role: {', '.join(loose[:8])}")
    outputs = {}
    for entry in arguments.output:
        role, _, path = entry.partition("=")
        name, _, pin = path.rpartition("/")
        index = graph.by_name.get(name)
        if index is None or index not in kept:
            sys.exit(f"netlist_cut: {name} is not in the cut")
        outputs.setdefault(role, []).append(flat.instances[index][2][pin][0])
    for role, bit in sinks:
        outputs.setdefault(role, []).append(bit)
    # bit 0 of a bus is the first given
    for role, bits in outputs.items():
        ports.append((role, "output", bits[::-1]))

    # Icarus's SDF reader splits an instance path at a dot even where it is escaped, so the cut's instances
    # take an underscore in its place, and sdf_cut.py renames the SDF's instances alike.
    instances = [(cell, netlist.sdf_safe(name), pins) for cell, name, pins in (flat.instances[index] for index in sorted(kept))]
    if len({name for _, name, _ in instances}) != len(instances):
        sys.exit("netlist_cut: two instances of the cut have one name once dots are replaced")
    netlist.write(arguments.write, arguments.module, ports, instances)
    buffers = sum(1 for index in kept if flat.instances[index][0] in library.buffers)
    extra = f", {len(tree)} clock tree cells to {len(sinks)} sinks with {len(tied)} clock gates held open" if sinks else ""
    print(f"netlist_cut: {len(instances)} instances ({buffers} buffers or inverters{extra}) into {arguments.write}")


if __name__ == "__main__":
    main()
