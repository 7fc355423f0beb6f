#!/usr/bin/env python3
"""Simulate the clock mux, cut out of the top's netlist, with a select that returns during a switch."""

import argparse
import re
import sys

from check_clock_mux import ROLES, cut_mux
from check_common import CELL_VERILOG, SCRIPTS, Check, Failed, need, netlist, run

KEEP = ["u_clock_mux", "u_scan_mux_trk"]
GATED = ["nat_gated=u_clock_mux/u_nat_gate/GCLK", "leg_gated=u_clock_mux/u_leg_gate/GCLK"]

# held form
# u_select_hold takes the ring's next value on clk_ring and drives the mux's select, which becomes an output of the
# cut. The ring's next value enters at the hold's inverter of it, and the clk_ring tree's buffers up to the
# ring's scan clock mux join the cut.
HOLD = "u_select_hold"
HELD_ROLES = [role for role in ROLES if not role.startswith("select_legacy=")] + [
    "clk_ring=u_scan_mux_ring/u_cell/X",
]


def select_next_pin(check, text):
    """The input pin of the hold's inverter of the ring's next value: the one inverter of the hold, outside its
    reset synchronizer, that reads no synchronizer output. Synthesis names it anew each time."""
    pattern = rf"^\s*sg13g2_inv_\d+\s+\\?({HOLD}/_\d+_)\s*\(([^;]*)\);"
    pins = []
    for match in re.finditer(pattern, text, re.M):
        net = re.search(r"\.A\(\s*\\?(\S+?)\s*\)", match.group(2))
        if net and not net.group(1).endswith("_ring"):
            pins.append(f"{match.group(1)}/A")
    if len(pins) != 1:
        raise Failed(f"{len(pins)} candidate inverters of the next select in {HOLD}: {pins}")
    check.line(f"select_next: {pins[0]}")
    return pins[0]
HELD_OUTPUTS = ["select_legacy=u_clock_mux/u_nat_select1/D"]


def cut_return(check, source, partition_lib, outputs=(), precision="10ps"):
    """Whether the netlist has the select hold, and the cut of its form with the kit's models of the cells."""
    text = source.read_text()
    held = re.search(rf"^\s*\S+\s+\\?{HOLD}[/.]", text, re.M) is not None
    if held:
        check.line(f"form: select held by {HOLD}")
        roles = HELD_ROLES + [f"select_next={select_next_pin(check, text)}"]
        cut, cells = cut_mux(check, source, partition_lib, KEEP + [HOLD], roles,
                             GATED + HELD_OUTPUTS + list(outputs), precision)
    else:
        check.line("form: select straight from the ring register")
        cut, cells = cut_mux(check, source, partition_lib, KEEP, ROLES, GATED + list(outputs), precision)
    return held, cut, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="netlist or database of deskew_top")
    parser.add_argument("--partition-lib", required=True, help="Liberty view of track_quad, for its pin directions")
    parser.add_argument("--scratch", default="build/checks/clock_mux_return")
    parser.add_argument("--phases", default="8")
    parser.add_argument("--step", default="0.5", help="ns between return times")
    parser.add_argument("--last", default="70", help="latest return time, ns after the select change")
    arguments = parser.parse_args()

    with Check("clock-mux-return", arguments.scratch) as check:
        scratch = check.scratch
        check.line(f"input: {arguments.input}")
        source = netlist(arguments.input, scratch, "deskew_top")

        held, cut, cells = cut_return(check, source, arguments.partition_lib)

        simulation = scratch / "clock_mux_return.vvp"
        run(["iverilog", "-g2012", "-o", simulation, "-s", "clock_mux_return_tb"] + (["-DSELECT_HOLD"] if held else [])
            + [cells, need(CELL_VERILOG / "sg13g2_udp.v", "primitives of the cell models"), cut,
               SCRIPTS / "clock_mux_return_tb.v"],
            scratch / "compile.log", 300)
        text = run(["vvp", "-n", simulation, f"+phases={arguments.phases}", f"+step={arguments.step}",
                    f"+last={arguments.last}"], scratch / "simulation.log", 600)

        verdict = None
        for line in text.splitlines():
            if line.startswith("CHECK clock-mux-return"):
                verdict = line
            elif line.strip() and "$finish" not in line and "Warning" not in line:
                check.line(line)
        if verdict is None:
            check.judge(False, "simulation gave no verdict", "the simulation gave no verdict")
        elif not verdict.endswith("PASS"):
            check.judge(False, "clock mux with a returning select", verdict.split("FAIL", 1)[1].strip())


if __name__ == "__main__":
    main()
