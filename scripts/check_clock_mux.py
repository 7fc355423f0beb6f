#!/usr/bin/env python3
"""Simulate the clock mux and clk_trk's scan mux, cut out of the top's netlist, across many switches."""

import argparse
import sys

from check_common import CELL_LIBERTY, SCRIPTS, Check, cell_models, need, netlist, run

ROLES = [
    "clk_nat=u_clock_mux/u_nat_reset1/CLK",
    "clk_leg=u_clock_mux/u_leg_reset1/CLK",
    "reset_n=u_clock_mux/u_nat_reset1/RESET_B",
    "select_legacy=u_clock_mux/u_nat_select1/D",
    "scan_mode=u_scan_mux_trk/u_cell/S",
    "clk_scan=u_scan_mux_trk/u_cell/A1",
]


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

        cut = scratch / "clock_mux_cut.v"
        command = [sys.executable, SCRIPTS / "netlist_cut.py", source, "--top", "deskew_top",
                   "--liberty", CELL_LIBERTY["typical"], "--liberty", need(arguments.partition_lib, "Liberty view of track_quad"),
                   "--keep", "u_clock_mux", "--keep", "u_scan_mux_trk",
                   "--output", "clk_trk=u_scan_mux_trk/u_cell/X", "--module", "clock_mux_cut", "--write", cut]
        for role in ROLES:
            command += ["--input", role]
        check.line(run(command, scratch / "cut.log", 300).strip())

        # Every cell gets 50 ps with equal rise and fall, so a pulse keeps its width unless the mux cuts it.
        models = cell_models(scratch, "0.1", "0.05")
        simulation = scratch / "clock_mux.vvp"
        run(["iverilog", "-g2012", "-o", simulation, "-s", "clock_mux_tb", models, cut, SCRIPTS / "clock_mux_tb.v"],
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
