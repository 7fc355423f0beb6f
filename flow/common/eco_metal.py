#!/usr/bin/env python3
"""Compare one unit of two synthesized netlists and write the connection changes as Tcl lists for a metal-only ECO."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import liberty_models  # noqa: E402
import netlist  # noqa: E402

# Yosys names a flop after its register and the generic cell it came from, whose last digit is the reset value.
# The kit's flops reset to 0, so a register that resets to 1 is stored inverted.
FLOP_NAME = re.compile(r"\$_[A-Z]+_([PN01]+)_$")
SPARE_INVERTER = "sg13g2_inv_1"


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


# synthesized units
# A unit that synthesis has mapped has no stable cell names, so it is compared by function instead: every
# register by its name, every input of every register and every output of the unit as a truth table of the
# unit's inputs and registers.
def cell_functions(paths):
    """Each cell's output pins with their functions, and whether it is a flop."""
    cells = {}
    for path in paths:
        with open(path) as stream:
            root = liberty_models.parse(stream.read())
        for library in root.find("library"):
            for cell in library.find("cell"):
                outputs = {}
                for pin in cell.find("pin"):
                    function = pin.attributes.get("function")
                    if pin.attributes.get("direction") == "output" and function:
                        outputs[pin.names[0]] = function.strip('"')
                cells[cell.names[0]] = (outputs, bool(cell.find("ff")))
    return cells


def register_of(name):
    """The register's name and whether it is stored inverted, for a flop that Yosys named."""
    match = FLOP_NAME.search(name)
    if not match:
        return name, False
    digits = [character for character in match.group(1) if character in "01"]
    return name[:match.start()], bool(digits) and digits[0] == "1"


class Unit:
    """The cells of one unit of a flat netlist, with the functions of its nets over the unit's inputs and the
    true values of its registers."""

    def __init__(self, graph, prefix, functions):
        self.graph = graph
        self.prefix = prefix
        self.functions = functions
        self.registers = {}
        self.cells = {}
        for index, (cell, name, pins) in enumerate(graph.flat.instances):
            name = netlist.normal(name)
            if not name.startswith(prefix):
                continue
            if cell not in functions:
                sys.exit(f"eco_metal: no function of cell {cell} ({name})")
            self.cells[index] = name
            if functions[cell][1]:
                key, inverted = register_of(name)
                self.registers[key] = (index, name, inverted)
        # A register listed here is read at its own pins with this storage instead, and through a spare
        # inverter, as before, by the unit's logic.
        self.storage = {}
        self.aliases = {}

    def inside(self, index):
        return index in self.cells

    def variable(self, bit):
        """The variable that a net is, or None where a cell of the unit computes it."""
        if bit.startswith("1'b"):
            return ("constant", bit)
        source = self.graph.driver.get(bit)
        if source is None:
            return ("net", bit)
        if source[0] == "port" or not self.inside(source[0]):
            # a net from outside is known by the pin that drives it, after the changes of the units of kit cells
            pin = pin_name(self.graph, source)
            return ("net", self.aliases.get(pin, pin))
        if self.functions[self.graph.flat.instances[source[0]][0]][1]:
            return ("register", register_of(self.cells[source[0]])[0])
        return None

    def inputs(self, index, output):
        cell, _, pins = self.graph.flat.instances[index]
        directions = self.graph.library.directions[cell]
        return {name: bits[0] for name, bits in pins.items() if name != output and directions.get(name) == "input"}

    def support(self, bit, seen=None):
        seen = set() if seen is None else seen
        if bit in seen:
            return set()
        seen.add(bit)
        variable = self.variable(bit)
        if variable is not None:
            return set() if variable[0] == "constant" else {variable}
        index, pin = self.graph.driver[bit]
        found = set()
        for input_bit in self.inputs(index, pin).values():
            found |= self.support(input_bit, seen)
        return found

    def evaluate(self, bit, masks, full, memo, own_pins):
        """The net's truth table as a bit mask. own_pins reads a register at its pins with self.storage."""
        if (bit, own_pins) in memo:
            return memo[(bit, own_pins)]
        variable = self.variable(bit)
        if variable is not None:
            if variable[0] == "constant":
                value = full if variable[1] == "1'b1" else 0
            elif variable[0] == "register":
                index, pin = self.graph.driver[bit]
                key = variable[1]
                inverted = self.storage[key] if own_pins and key in self.storage else self.registers[key][2]
                stored = masks[variable] ^ (full if inverted else 0)
                function = self.functions[self.graph.flat.instances[index][0]][0][pin]
                value = stored if function == "IQ" else full ^ stored
            else:
                value = masks[variable]
        else:
            index, pin = self.graph.driver[bit]
            function = self.functions[self.graph.flat.instances[index][0]][0][pin]
            names, values = {}, {}
            for position, (name, input_bit) in enumerate(sorted(self.inputs(index, pin).items())):
                names[name] = f"v{position}"
                values[f"v{position}"] = self.evaluate(input_bit, masks, full, memo, False)
            text = liberty_models.expression(function, names).replace("1'b0", "0").replace("1'b1", "full")
            value = eval(text, {"full": full}, values) & full
        memo[(bit, own_pins)] = value
        return value


def truth(entries):
    """Truth tables of nets, each given as (unit, net), over the union of their variables, in one order."""
    variables = sorted(set().union(*(unit.support(bit) for unit, bit in entries)))
    rows = 1 << len(variables)
    full = (1 << rows) - 1
    masks = {}
    for position, variable in enumerate(variables):
        masks[variable] = sum(1 << row for row in range(rows) if row >> position & 1)
    return [unit.evaluate(bit, masks, full, {}, True) for unit, bit in entries], full


def logic_edits(base_graph, new_graph, prefix, functions, aliases, settled):
    """Connection changes that give a synthesized unit the new netlist's function on the base's cells and spare
    inverters. aliases gives the new driver of each driver pin that a swap replaced, and settled the load pins
    that the units of kit cells already move."""
    base = Unit(base_graph, prefix, functions)
    base.aliases = aliases
    new = Unit(new_graph, prefix, functions)
    added = sorted(set(new.registers) - set(base.registers))
    if added:
        sys.exit(f"eco_metal: the change adds registers {', '.join(added)}, which need spare flops")
    removed = sorted(set(base.registers) - set(new.registers))
    if removed:
        sys.exit(f"eco_metal: the change removes registers {', '.join(removed)}")
    cells, moves = [], []

    # A register whose reset value changed keeps its flop, which resets to 0, and is stored the other way.
    # Every load of its output but the unit's register inputs, which are derived again below, takes it through
    # a spare inverter, so the base's logic reads it as before.
    flipped = sorted(key for key in base.registers if base.registers[key][2] != new.registers[key][2])
    base.storage = {key: new.registers[key][2] for key in flipped}
    register_inputs = set()
    for index, _, _ in base.registers.values():
        for pin in base.inputs(index, None):
            register_inputs.add((index, pin))
    for key in flipped:
        index, name, _ = base.registers[key]
        cell, _, pins = base_graph.flat.instances[index]
        for pin in sorted(functions[cell][0]):
            if pin not in pins:
                continue
            loads = [load for load in base_graph.loads.get(pins[pin][0], []) if load not in register_inputs]
            # An inverter of the unit on the output already gives the old reading, so its loads take the
            # register's own pin and the inverter is left driving nothing.
            for load in list(loads):
                if load[0] == "port" or not base.inside(load[0]):
                    continue
                load_cell, _, load_pins = base_graph.flat.instances[load[0]]
                buffer = base_graph.library.buffers.get(load_cell)
                if buffer and buffer[2] and buffer[0] == load[1]:
                    loads.remove(load)
                    for far in base_graph.loads.get(load_pins[buffer[1]][0], []):
                        moves.append((pin_name(base_graph, far), (name, pin)))
            if not loads:
                continue
            inverter = f"{prefix}eco_{key[len(prefix):].replace('/', '_')}_{pin}_n"
            cells.append((inverter, SPARE_INVERTER))
            moves.append(((inverter, "A"), (name, pin)))
            for load in loads:
                moves.append((pin_name(base_graph, load), (inverter, "Y")))

    # nets that the unit reads or computes, as candidates for a register's new input
    candidates = []
    for bit in sorted(set(base_graph.driver) | set(base_graph.loads)):
        driver = base_graph.driver.get(bit)
        if driver is None or bit.startswith("1'b"):
            continue
        loads = base_graph.loads.get(bit, [])
        if (driver[0] != "port" and base.inside(driver[0])) or any(
                load[0] != "port" and base.inside(load[0]) for load in loads):
            candidates.append(bit)

    for key in sorted(new.registers):
        base_index, base_name, _ = base.registers[key]
        new_index = new.registers[key][0]
        base_inputs = base.inputs(base_index, None)
        for pin, new_bit in sorted(new.inputs(new_index, None).items()):
            if pin not in base_inputs:
                sys.exit(f"eco_metal: register {key} has a new pin {pin}")
            if (base_name, pin) in settled:
                continue
            (current, wanted), _ = truth([(base, base_inputs[pin]), (new, new_bit)])
            if current == wanted:
                continue
            if pin != "D":
                sys.exit(f"eco_metal: pin {pin} of register {key} changes function")
            found = None
            for bit in candidates:
                (table, target), full = truth([(base, bit), (new, new_bit)])
                if table == target:
                    found = (bit, False)
                    break
                if table == full ^ target and found is None:
                    found = (bit, True)
            if found is None:
                sys.exit(f"eco_metal: no net of the base gives the new input of register {key}, so the change "
                         "needs logic from spares, which this script does not build")
            bit, invert = found
            driver = pin_name(base_graph, base_graph.driver[bit])
            if invert:
                inverter = f"{prefix}eco_{key[len(prefix):].replace('/', '_')}_{pin}_n"
                cells.append((inverter, SPARE_INVERTER))
                moves.append(((inverter, "A"), driver))
                moves.append(((base_name, pin), (inverter, "Y")))
            else:
                moves.append(((base_name, pin), driver))

    # The unit's outputs are read through the restoring inverters, so they must keep their function.
    for bit, loads in sorted(new_graph.loads.items()):
        driver = new_graph.driver.get(bit)
        if driver is None or driver[0] == "port" or not new.inside(driver[0]):
            continue
        if all(load[0] != "port" and new.inside(load[0]) for load in loads):
            continue
        if bit not in base_graph.driver:
            sys.exit(f"eco_metal: the unit's output {bit} is new")
        base_memo = base.storage
        base.storage = {}
        (current, wanted), _ = truth([(base, bit), (new, bit)])
        base.storage = base_memo
        if current != wanted:
            sys.exit(f"eco_metal: the unit's output {bit} changes function, which this script does not mend")
    return cells, moves, flipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="synthesized netlist that the routed database was built from")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--unit", required=True, help="hierarchy path of the changed unit of kit cells, such as u_clock_mux")
    parser.add_argument("--logic-unit", action="append", default=[],
                        help="hierarchy path of a changed unit that synthesis mapped, such as u_select_hold")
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

    # Cells of a synthesized unit are compared by function below, and its registers by name alone.
    logic_prefixes = [netlist.normal(unit).rstrip("/") + "/" for unit in arguments.logic_unit]

    def in_logic_unit(pin):
        return pin is not None and any(pin[0].startswith(logic) for logic in logic_prefixes)

    def register_pin(pin):
        return (register_of(pin[0])[0], pin[1]) if in_logic_unit(pin) else pin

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

    # A cell of a synthesized unit is compared by name only where both netlists have that name.
    stable = {netlist.normal(name) for _, name, _ in base.flat.instances} & \
        {netlist.normal(name) for _, name, _ in new.flat.instances}

    base_driver, base_loads = drivers_and_loads(base)
    new_driver, new_loads = drivers_and_loads(new)

    # loads whose driver changed
    # A load and a driver outside the unit keep their connection, because only the unit's RTL changed and Yosys
    # names its own cells afresh in every run.
    moved = {}
    for load in sorted(set(base_driver) | set(new_driver)):
        old, now = base_driver.get(load), new_driver.get(load)
        if in_logic_unit(load) and load[0] not in stable:
            continue
        if old and now and register_pin(old) == register_pin(now):
            continue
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

    # synthesized units
    functions = cell_functions(arguments.liberty)
    for unit in arguments.logic_unit:
        aliases = {old: target for old, target in swaps}
        unit_cells, unit_moves, flipped = logic_edits(base, new, netlist.normal(unit).rstrip("/") + "/", functions,
                                                      aliases, set(moved))
        for key in flipped:
            print(f"eco_metal: {key} changes its reset value and is stored the other way")
        for load, driver in unit_moves:
            if load in moved:
                sys.exit(f"eco_metal: {load[0]}/{load[1]} is moved twice")
            moved[load] = (None, driver)
        for name, master in unit_cells:
            new_cells[name] = master
            added.append(name)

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
