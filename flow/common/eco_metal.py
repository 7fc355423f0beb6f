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

    def __init__(self, graph, prefix, functions, storage=None):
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
        # how each register is stored, where it differs from what its name says
        self.storage = {key: inverted for key, (_, _, inverted) in self.registers.items()}
        self.storage.update(storage or {})

    def inside(self, index):
        return index in self.cells

    def variable(self, bit):
        """The variable that a net is, or None where a cell of the unit computes it. A net from outside is
        known by the pin that drives it."""
        if bit.startswith("1'b"):
            return ("constant", bit)
        source = self.graph.driver.get(bit)
        if source is None:
            return ("net", bit)
        if source[0] == "port" or not self.inside(source[0]):
            return ("net",) + pin_name(self.graph, source)
        if self.functions[self.graph.flat.instances[source[0]][0]][1]:
            return ("register", register_of(self.cells[source[0]])[0])
        return None

    def inputs(self, index, output=None):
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

    def evaluate(self, bit, masks, full, memo):
        """The net's truth table as a bit mask, each variable's mask given."""
        if bit in memo:
            return memo[bit]
        variable = self.variable(bit)
        if variable is not None:
            if variable[0] == "constant":
                value = full if variable[1] == "1'b1" else 0
            elif variable[0] == "register":
                index, pin = self.graph.driver[bit]
                stored = masks[variable] ^ (full if self.storage[variable[1]] else 0)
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
                values[f"v{position}"] = self.evaluate(input_bit, masks, full, memo)
            text = liberty_models.expression(function, names).replace("1'b0", "0").replace("1'b1", "full")
            value = eval(text, {"full": full}, values) & full
        memo[bit] = value
        return value


def truth(entries):
    """Truth tables of nets, each given as (unit, net), over the union of their variables, in one order."""
    variables = sorted(set().union(*(unit.support(bit) for unit, bit in entries)))
    rows = 1 << len(variables)
    full = (1 << rows) - 1
    masks = {}
    for position, variable in enumerate(variables):
        masks[variable] = sum(1 << row for row in range(rows) if row >> position & 1)
    return [unit.evaluate(bit, masks, full, {}) for unit, bit in entries], full


def edited(graph, cells, moves):
    """A copy of a flat design's graph with new cells added and loads moved to other drivers' nets."""
    flat = graph.flat
    instances = [(cell, name, {pin: list(bits) for pin, bits in pins.items()}) for cell, name, pins in flat.instances]
    by_name = {netlist.normal(name): index for index, (_, name, _) in enumerate(instances)}
    for name, master in cells:
        by_name[name] = len(instances)
        instances.append((master, name, {}))
    ports = {name: bits for name, _, bits in flat.ports}

    def driver_bit(pin):
        inst, pin = pin
        if inst == "port":
            if len(ports[pin]) != 1:
                sys.exit(f"eco_metal: a move to the bus port {pin} is not handled")
            return ports[pin][0]
        pins = instances[by_name[inst]][2]
        if pin not in pins:
            pins[pin] = [f"eco:{inst}/{pin}"]
        return pins[pin][0]

    for (inst, pin), driver in moves:
        instances[by_name[inst]][2][pin] = [driver_bit(driver)]
    copy = netlist.Flat(flat.top)
    copy.ports = flat.ports
    copy.instances = instances
    return netlist.Graph(copy, graph.library)


def compare(unit, new, external_loads):
    """Register inputs and unit outputs whose function differs, as (what, name, pin)."""
    differences = []
    for key in sorted(new.registers):
        index = unit.registers[key][0]
        mine = unit.inputs(index)
        for pin, bit in sorted(new.inputs(new.registers[key][0]).items()):
            if pin not in mine:
                differences.append(("register", key, pin))
                continue
            (left, right), _ = truth([(unit, mine[pin]), (new, bit)])
            if left != right:
                differences.append(("register", key, pin))
    by_name = {netlist.normal(name): index for index, (_, name, _) in enumerate(unit.graph.flat.instances)}
    for (inst, pin), bit in sorted(external_loads.items()):
        index = by_name.get(inst)
        if index is None:
            differences.append(("output", inst, pin))
            continue
        (left, right), _ = truth([(unit, unit.graph.flat.instances[index][2][pin][0]), (new, bit)])
        if left != right:
            differences.append(("output", inst, pin))
    return differences


def logic_edits(base_graph, new_graph, prefix, functions, settled):
    """Connection changes that give a synthesized unit the new netlist's function on the base's cells and spare
    inverters, with the changes of the units of kit cells (settled, load pins already moved) made first."""
    base = Unit(base_graph, prefix, functions)
    new = Unit(new_graph, prefix, functions)
    added = sorted(set(new.registers) - set(base.registers))
    if added:
        sys.exit(f"eco_metal: the change adds registers {', '.join(added)}, which need spare flops")
    removed = sorted(set(base.registers) - set(new.registers))
    if removed:
        sys.exit(f"eco_metal: the change removes registers {', '.join(removed)}")
    cells, moves = [], []

    # A register whose reset value changed keeps its flop, which resets to 0, and is stored the other way.
    # Every load of its output but the unit's register inputs, which are derived again below, reads it through
    # an inverter: one that the unit already has there, whose loads then take the flop's own pin, or a spare.
    flipped = sorted(key for key in base.registers if base.registers[key][2] != new.registers[key][2])
    storage = {key: new.registers[key][2] for key in base.registers}
    register_inputs = {(index, pin) for index, _, _ in base.registers.values() for pin in base.inputs(index)}
    for key in flipped:
        index, name, _ = base.registers[key]
        cell, _, pins = base_graph.flat.instances[index]
        for pin in sorted(functions[cell][0]):
            if pin not in pins:
                continue
            loads = [load for load in base_graph.loads.get(pins[pin][0], []) if load not in register_inputs]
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

    # the unit's outputs, by the loads outside it in the new netlist
    external_loads = {}
    for bit, loads in new_graph.loads.items():
        driver = new_graph.driver.get(bit)
        if driver is None or driver[0] == "port" or not new.inside(driver[0]):
            continue
        for load in loads:
            if load[0] != "port" and not new.inside(load[0]):
                external_loads[pin_name(new_graph, load)] = bit

    # Every register input whose function still differs moves to a net that gives the new function, or its
    # inverse through a spare inverter. Flops' outputs and the nets that enter the unit come first.
    settled_moves = [(load, driver) for load, driver in settled.items()]
    step = Unit(edited(base_graph, cells, settled_moves + moves), prefix, functions, storage)
    candidates = []
    for bit in set(step.graph.driver) | set(step.graph.loads):
        driver = step.graph.driver.get(bit)
        if driver is None or bit.startswith("1'b"):
            continue
        reads = any(load[0] != "port" and step.inside(load[0]) for load in step.graph.loads.get(bit, []))
        computes = driver[0] != "port" and step.inside(driver[0])
        if reads or computes:
            variable = step.variable(bit)
            candidates.append((variable is None, not step.graph.loads.get(bit), bit))
    candidates = [bit for _, _, bit in sorted(candidates)]
    for what, key, pin in compare(step, new, {}):
        index, name, _ = base.registers[key]
        new_bit = new.inputs(new.registers[key][0])[pin]
        found = None
        for bit in candidates:
            (table, target), full = truth([(step, bit), (new, new_bit)])
            if table == target:
                found = (bit, False)
                break
            if table == full ^ target and found is None:
                found = (bit, True)
        if found is None:
            sys.exit(f"eco_metal: no net of the base gives the new function of pin {pin} of register {key}, so "
                     "the change needs logic from spares, which this script does not build")
        bit, invert = found
        driver = pin_name(step.graph, step.graph.driver[bit])
        if invert:
            inverter = f"{prefix}eco_{key[len(prefix):].replace('/', '_')}_{pin}_n"
            cells.append((inverter, SPARE_INVERTER))
            moves.append(((inverter, "A"), driver))
            moves.append(((name, pin), (inverter, "Y")))
        else:
            moves.append(((name, pin), driver))

    # The edited unit must now match the new netlist at every register input and every output.
    final = Unit(edited(base_graph, cells, settled_moves + moves), prefix, functions, storage)
    differences = compare(final, new, external_loads)
    if differences:
        sys.exit("eco_metal: the edited unit still differs from the new netlist at "
                 + ", ".join(f"{what} {name} pin {pin}" for what, name, pin in differences))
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
        # the kit cells' changes as moves of load pins, a swap as a move of every load of its old pin
        settled = {load: now for load, (_, now) in moved.items()}
        for old, target in swaps:
            for load in base_loads.get(old, set()):
                settled[load] = target
        unit_cells, unit_moves, flipped = logic_edits(base, new, netlist.normal(unit).rstrip("/") + "/", functions,
                                                      settled)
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
        # Each move names the driver that the base's synthesis gave the load, which the stage checks in the
        # routed database before it moves the pin, since repair may have swapped equivalent pins.
        stream.write("}\nset eco_moves {\n")
        for load, (old, now) in sorted(moved.items()):
            if old is None:
                old = base_driver.get(load) if load in base_driver else None
            was = f"{old[0]} {old[1]}" if old and old[0] != "constant" else "{} {}"
            stream.write(f"  {{{load[0]} {load[1]} {now[0]} {now[1]} {was}}}\n")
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
