#!/usr/bin/env python3
"""Compare one unit of two synthesized netlists and write the connection changes as Tcl lists for a metal-only ECO."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402


def load_graph(path, top, library):
    flat = netlist.flatten(netlist.read([path]), top)
    return netlist.Graph(flat, library)


def pin_name(graph, entry):
    index, pin = entry
    if index == "port":
        return ("port", pin)
    return (netlist.normal(graph.flat.instances[index][1]), pin)


def drivers_and_loads(graph):
    """Every load pin with its driver pin, and every driver pin with its loads, by name."""
    driver_of = {}
    loads_of = {}
    for bit, loads in graph.loads.items():
        source = graph.driver.get(bit)
        source = pin_name(graph, source) if source else ("constant", bit) if bit.startswith("1'b") else None
        for load in loads:
            name = pin_name(graph, load)
            driver_of[name] = source
            if source is not None:
                loads_of.setdefault(source, set()).add(name)
    return driver_of, loads_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="synthesized netlist that the routed database was built from")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--unit", required=True, help="hierarchy path of the changed unit, such as u_clock_mux")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--write", required=True)
    arguments = parser.parse_args()

    library = netlist.Library()
    for path in arguments.liberty:
        library.add_liberty(path)
    for path in arguments.macro_liberty:
        library.add_macro_liberty(path)
    base = load_graph(arguments.base, arguments.top, library)
    new = load_graph(arguments.new, arguments.top, library)
    prefix = netlist.normal(arguments.unit).rstrip("/") + "/"

    def inside(pin):
        return pin is not None and pin[0].startswith(prefix)

    base_cells = {netlist.normal(name): cell for cell, name, _ in base.flat.instances if netlist.normal(name).startswith(prefix)}
    new_cells = {netlist.normal(name): cell for cell, name, _ in new.flat.instances if netlist.normal(name).startswith(prefix)}
    if not base_cells or not new_cells:
        sys.exit(f"eco_metal: no instance under {arguments.unit}")
    removed = sorted(set(base_cells) - set(new_cells))
    if removed:
        sys.exit(f"eco_metal: the change removes {', '.join(removed)}, which a metal-only ECO leaves in place; "
                 "this script does not handle it")
    changed = sorted(name for name in base_cells if base_cells[name] != new_cells[name])
    if changed:
        sys.exit(f"eco_metal: the change swaps the cells of {', '.join(changed)}")
    added = sorted(set(new_cells) - set(base_cells))

    base_driver, base_loads = drivers_and_loads(base)
    new_driver, new_loads = drivers_and_loads(new)

    # loads whose driver changed
    # A load and a driver outside the unit keep their connection, because only the unit's RTL changed and Yosys
    # names its own cells afresh in every run.
    moved = {}
    for load in sorted(set(base_driver) | set(new_driver)):
        old, now = base_driver.get(load), new_driver.get(load)
        if old == now:
            continue
        if not (inside(load) or inside(old) or inside(now)):
            continue
        if now is None:
            sys.exit(f"eco_metal: {load[0]}/{load[1]} is left without a driver")
        if now[0] == "constant":
            sys.exit(f"eco_metal: {load[0]}/{load[1]} is tied to {now[1]}, which needs a spare tie cell")
        moved[load] = (old, now)

    # driver swaps
    # When every load of a driver pin moves to one new pin that drove nothing before, the net itself changes
    # driver, so that the database's buffers and wires on it stay.
    swaps = []
    for old in sorted({old for old, _ in moved.values() if old is not None and old[0] not in ("constant",)}):
        loads = base_loads.get(old, set())
        targets = {moved[load][1] for load in loads if load in moved}
        if len(targets) != 1 or not all(load in moved for load in loads):
            continue
        target = targets.pop()
        if base_loads.get(target) or new_loads.get(old):
            continue
        swaps.append((old, target))
        for load in loads:
            del moved[load]

    with open(arguments.write, "w") as stream:
        stream.write(f"set eco_unit {arguments.unit}\n")
        stream.write("set eco_swaps {\n")
        for old, target in swaps:
            stream.write(f"  {{{old[0]} {old[1]} {target[0]} {target[1]}}}\n")
        stream.write("}\nset eco_moves {\n")
        for load, (old, now) in sorted(moved.items()):
            stream.write(f"  {{{load[0]} {load[1]} {now[0]} {now[1]}}}\n")
        stream.write("}\nset eco_cells {\n")
        for name in added:
            stream.write(f"  {{{name} {new_cells[name]}}}\n")
        stream.write("}\n")
    print(f"eco_metal: {len(swaps)} driver swaps, {len(moved)} moved loads, {len(added)} added cells under "
          f"{arguments.unit}")
    for old, target in swaps:
        print(f"eco_metal: swap {old[0]}/{old[1]} -> {target[0]}/{target[1]}")
    for load, (old, now) in sorted(moved.items()):
        print(f"eco_metal: move {load[0]}/{load[1]} from {old} to {now[0]}/{now[1]}")
    for name in added:
        print(f"eco_metal: add {name} ({new_cells[name]})")


if __name__ == "__main__":
    main()
