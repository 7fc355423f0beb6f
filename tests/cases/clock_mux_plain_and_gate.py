#!/usr/bin/env python3
"""Copy a netlist of deskew_top with the native clock gate of the clock mux made a plain AND gate, whose enable
flop takes the rising edge of clk_nat."""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import check_common  # noqa: E402

PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def instance(cell, name, required=True):
    match = re.search(rf"({cell})(\s+\\?(?:\S*[/.])?{name}\s*)\((.*?)\);", text, re.S)
    if not match and required:
        sys.exit(f"no {name} ({cell}) in {source}")
    return match


def rewrite(match, cell, pins):
    connections = ", ".join(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})" for pin, net in pins.items())
    return text[:match.start()] + f"{cell}{match.group(2)}({connections});" + text[match.end():]


source, scratch, target = sys.argv[1:4]
pathlib.Path(scratch).mkdir(parents=True, exist_ok=True)
text = check_common.netlist(source, scratch, "deskew_top").read_text()

# gate to AND
gate = instance("sg13g2_lgcp_1", "u_nat_gate")
pins = dict(PIN.findall(gate.group(3)))
text = rewrite(gate, "sg13g2_and2_1", {"A": pins["GATE"], "B": pins["CLK"], "X": pins["GCLK"]})

# enable flop to the rising edge
# A plain AND gate stays whole while its enable changes on the falling edge, so the enable flop is moved as well,
# which makes the enable change at the edge that the gate passes. A netlist built before the flop took the falling
# edge has no clock inverter, and its flop is left as it is.
# The flow can give the inverter a numeric suffix (u_nat_clock_invert_9958).
invert = instance(r"sg13g2_inv_\d+", r"u_nat_clock_invert(?:_\d+)?", required=False)
flop = instance(r"sg13g2_s?dfrbp_\d+", "u_nat_enable")
pins = dict(PIN.findall(flop.group(3)))
if invert:
    pins["CLK"] = dict(PIN.findall(invert.group(3)))["A"]
    text = rewrite(flop, flop.group(1), pins)

pathlib.Path(target).write_text(text)
print(f"{target}: u_nat_gate is an sg13g2_and2_1 and u_nat_enable is clocked by {pins['CLK']}"
      + ("" if invert else ", as it was"))
