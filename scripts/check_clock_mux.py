#!/usr/bin/env python3
"""Simulate the clock mux and clk_trk's scan mux, cut out of the top's netlist, across many switches."""

import argparse
import re
import sys

from check_common import CELL_LIBERTY, CELL_VERILOG, SCRIPTS, Check, Failed, need, netlist, run

ROLES = [
    "clk_nat=u_clock_mux/u_nat_reset1/CLK",
    "clk_leg=u_clock_mux/u_leg_reset1/CLK",
    "reset_n=u_clock_mux/u_nat_reset1/RESET_B",
    "select_legacy=u_clock_mux/u_nat_select1/D",
    "scan_mode=u_scan_mux_trk/u_cell/S",
    "clk_scan=u_scan_mux_trk/u_cell/A1",
]


def cut_mux(check, source, partition_lib, keep, inputs, outputs, precision="10ps"):
    """The mux cut out of the top's netlist, and the kit's own models of its cells."""
    scratch = check.scratch
    cut = scratch / "clock_mux_cut.v"
    command = [sys.executable, SCRIPTS / "netlist_cut.py", source, "--top", "deskew_top",
               "--liberty", CELL_LIBERTY["typical"], "--liberty", need(partition_lib, "Liberty view of track_quad"),
               "--output", "clk_trk=u_scan_mux_trk/u_cell/X", "--module", "clock_mux_cut", "--write", cut]
    for path in keep:
        command += ["--keep", path]
    for role in inputs:
        command += ["--input", role]
    for role in outputs:
        command += ["--output", role]
    check.line(run(command, scratch / "cut.log", 300).strip())
    return cut, kit_models(check, cut.read_text(), scratch, precision)


def kit_models(check, text, scratch, precision="10ps"):
    """The kit's own models of the cells that a netlist uses, copied out of its library file."""
    library = need(CELL_VERILOG / "sg13g2_stdcell.v", "Verilog models of the cells").read_text()
    models = {name: body for body, name in re.findall(r"(module\s+(\w+)\s*\(.*?endmodule)", library, re.S)}
    used = sorted(set(re.findall(r"^\s*(sg13g2_\w+)\s", text, re.M)))
    missing = [name for name in used if name not in models]
    if missing:
        raise Failed(f"the kit has no Verilog model of {', '.join(missing)}")
    cells = scratch / "kit_cells.v"
    cells.write_text(f"`timescale 1ns/{precision}\n" + "\n".join(models[name] for name in used) + "\n")
    check.line(f"cell models: the kit's Verilog of {', '.join(used)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="netlist or database of deskew_top")
    parser.add_argument("--partition-lib", required=True, help="Liberty view of track_quad, for its pin directions")
    parser.add_argument("--scratch", default="build/checks/clock_mux")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--trials", default="50")
    parser.add_argument("--switches", default="8")
    arguments = parser.parse_args()

    with Check("clock-mux", arguments.scratch) as check:
        scratch = check.scratch
        check.line(f"input: {arguments.input}")
        source = netlist(arguments.input, scratch, "deskew_top")

        cut, cells = cut_mux(check, source, arguments.partition_lib, ["u_clock_mux", "u_scan_mux_trk"], ROLES, [])
        simulation = scratch / "clock_mux.vvp"
        run(["iverilog", "-g2012", "-o", simulation, "-s", "clock_mux_tb", cells,
             need(CELL_VERILOG / "sg13g2_udp.v", "primitives of the cell models"), cut, SCRIPTS / "clock_mux_tb.v"],
            scratch / "compile.log", 300)
        text = run(["vvp", "-n", simulation, f"+seed={arguments.seed}", f"+trials={arguments.trials}",
                    f"+switches={arguments.switches}"], scratch / "simulation.log", 600)

        verdict = None
        for line in text.splitlines():
            if line.startswith("CHECK clock-mux"):
                verdict = line
            elif line.strip() and "$finish" not in line and "Warning" not in line:
                check.line(line)
        if verdict is None:
            check.judge(False, "simulation gave no verdict", "the simulation gave no verdict")
        elif not verdict.endswith("PASS"):
            check.judge(False, "clock mux in netlist simulation", verdict.split("FAIL", 1)[1].strip())


if __name__ == "__main__":
    main()
