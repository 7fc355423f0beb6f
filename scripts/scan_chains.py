#!/usr/bin/env python3
"""Trace every scan chain of a netlist and write a testbench that shifts a pattern through all of them."""

import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def following(graph, library, bit, outputs):
    """Scan inputs and scan outputs that a net reaches through buffers, each with its inversion."""
    found = []
    queue = [(bit, False)]
    seen = set()
    while queue:
        bit, inverted = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for index, pin in graph.loads.get(bit, []):
            if index == "port":
                if bit in outputs:
                    found.append(("port", outputs[bit], inverted))
                continue
            cell, name, pins = graph.flat.instances[index]
            if pin == "SCD":
                found.append(("register", index, inverted))
            elif cell in library.buffers and pin == library.buffers[cell][0]:
                _, output, inverts = library.buffers[cell]
                if pins.get(output):
                    queue.append((pins[output][0], inverted ^ inverts))
    return found


def trace(graph, library, start, outputs):
    """Registers from a scan input bit to a scan output bit, as (registers, output index, inverted) or a reason."""
    registers = []
    inverted = False
    bit = start
    while len(registers) <= len(graph.flat.instances):
        found = following(graph, library, bit, outputs)
        if len(found) != 1:
            where = registers[-1] if registers else "the scan input"
            kinds = ", ".join(f"{graph.flat.instances[value][1]}/SCD" if kind == "register" else f"scan_out[{value}]"
                              for kind, value, _ in found[:3]) or "nothing"
            return None, f"after {where} the chain reaches {len(found)} scan inputs or outputs ({kinds})"
        kind, value, inverts = found[0]
        inverted ^= inverts
        if kind == "port":
            return (registers, value, inverted), None
        cell, name, pins = graph.flat.instances[value]
        registers.append(name)
        if pins.get("Q"):
            bit = pins["Q"][0]
        elif pins.get("Q_N"):
            bit = pins["Q_N"][0]
            inverted = not inverted
        else:
            return None, f"{name} drives no output"
    return None, "the chain loops"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty file read for pin directions only")
    parser.add_argument("--scan-clocks", required=True, help="comma-separated input ports that carry the scan clock")
    parser.add_argument("--high", default="scan_mode,scan_en", help="comma-separated inputs held at 1")
    parser.add_argument("--compare", default="", help="chains that shift a pattern: numbers, 'traced', or 'within:PREFIX' "
                        "for those whose first register's name starts with PREFIX; default every chain")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    modules = netlist.read(arguments.netlists)
    flat = netlist.flatten(modules, arguments.top)
    library = netlist.Library()
    for path in arguments.liberty:
        library.add_liberty(path)
    for path in arguments.macro_liberty:
        library.add_macro_liberty(path)
    graph = netlist.Graph(flat, library)
    ports = {name: (direction, bits) for name, direction, bits in flat.ports}
    if "scan_in" not in ports or "scan_out" not in ports:
        sys.exit(f"scan_chains: {arguments.top} has no scan_in or scan_out port")

    registers = sum(1 for cell, _, pins in flat.instances if "SCD" in pins)
    chains = []
    outputs = {bit: index for index, bit in enumerate(reversed(ports["scan_out"][1]))}
    for index, bit in enumerate(reversed(ports["scan_in"][1])):
        found, reason = trace(graph, library, bit, outputs)
        if found is None:
            chains.append({"chain": index, "error": reason})
        else:
            stages, end, inverted = found
            chains.append({"chain": index, "length": len(stages), "end": end, "inverted": inverted,
                           "first": stages[0] if stages else "", "last": stages[-1] if stages else ""})
    with open(arguments.report, "w") as stream:
        json.dump({"registers": registers, "chains": chains}, stream, indent=1)

    # testbench
    # Every chain shifts at once. Bits go in at the falling edge of the scan clock, and scan_out is sampled just
    # before, so after k rising edges a chain of length L shows the bit that went in at edge k - L.
    width = len(ports["scan_in"][1])
    if arguments.compare == "traced":
        compared = [chain["chain"] for chain in chains if "length" in chain]
    elif arguments.compare.startswith("within:"):
        prefix = arguments.compare.split(":", 1)[1]
        compared = [chain["chain"] for chain in chains if "length" in chain and chain["first"].startswith(prefix)]
    else:
        compared = [int(chain) for chain in arguments.compare.split(",") if chain] or list(range(width))
    longest = max([chains[chain].get("length", 0) for chain in compared] + [0])
    cycles = longest + arguments.extra
    generator = random.Random(arguments.seed)
    clocks = set(arguments.scan_clocks.split(","))
    high = set(filter(None, arguments.high.split(",")))
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name, _, _ in flat.ports:
        direction, bits = ports[name]
        size = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
        if direction == "input":
            if name in clocks:
                connections.append(f".{name}(scan_clock)")
            elif name == "scan_in":
                connections.append(f".{name}(scan_in)")
            else:
                value = "1" if name in high or name.startswith("rst_") else "0"
                connections.append(f".{name}({{{len(bits)}{{1'b{value}}}}})")
        else:
            lines.append(f"  wire {size}{name};")
            connections.append(f".{name}({name})")
    lines += [f"  reg scan_clock = 1'b0;", f"  reg [{width - 1}:0] scan_in = {width}'d0;", ""]
    lines.append(f"  {arguments.top} dut ({', '.join(connections)});")
    lines += ["", "  always #20.0 scan_clock = ~scan_clock;", ""]
    patterns = []
    for chain in range(width):
        bits = "".join(generator.choice("01") for _ in range(cycles))
        patterns.append(bits)
        lines.append(f"  reg [{cycles - 1}:0] pattern_{chain} = {cycles}'b{bits[::-1]};")
    # chains left out shift zeros and are not compared
    lengths = [chain.get("length", -1) if chain["chain"] in compared else -1 for chain in chains]
    inverted = [int(chain.get("inverted", False)) for chain in chains]
    lines += ["", f"  integer length [0:{width - 1}];", f"  integer inverted [0:{width - 1}];",
              f"  integer errors [0:{width - 1}];", f"  integer compared [0:{width - 1}];",
              "  integer cycle;", "  integer chain;", "  reg expected;", "", "  initial begin"]
    for chain in range(width):
        lines.append(f"    length[{chain}] = {lengths[chain]}; inverted[{chain}] = {inverted[chain]}; "
                     f"errors[{chain}] = 0; compared[{chain}] = 0;")
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge scan_clock);"]
    for chain in range(width):
        if chain not in compared:
            continue
        lines += [f"      if (length[{chain}] >= 0 && cycle >= length[{chain}]) begin",
                  f"        expected = pattern_{chain}[cycle - length[{chain}]] ^ inverted[{chain}];",
                  f"        compared[{chain}] = compared[{chain}] + 1;",
                  f"        if (scan_out[{chain}] !== expected) errors[{chain}] = errors[{chain}] + 1;",
                  "      end",
                  f"      scan_in[{chain}] = pattern_{chain}[cycle];"]
    lines += ["    end"]
    lines += [f"    for (chain = 0; chain < {width}; chain = chain + 1)",
              "      if (length[chain] >= 0)",
              '        $display("chain %0d: %0d bits compared, %0d wrong", chain, compared[chain], errors[chain]);',
              "    $finish;", "  end", "", "endmodule", ""]
    with open(arguments.testbench, "w") as stream:
        stream.write("\n".join(lines))
    print(f"scan_chains: {registers} scan registers, {width} chains, {len(compared)} shifted for {cycles} cycles")


if __name__ == "__main__":
    main()
