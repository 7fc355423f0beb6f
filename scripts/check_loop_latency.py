#!/usr/bin/env python3
"""Loop latency from the det_error port flop to the det_phase port flop, by simulating the partition's netlist."""

import argparse
import re

from check_common import SCRIPTS, SRAM_MODELS, Check, cell_models, need, netlist, run

LIMIT = 5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="netlist or database of track_quad")
    parser.add_argument("--scratch", default="build/checks/loop_latency")
    arguments = parser.parse_args()

    with Check("loop-latency", arguments.scratch) as check:
        check.line(f"input: {arguments.input}")
        check.line("method: a step on each track's det_error in a simulation of the netlist, counting clk_trk edges")
        source = netlist(arguments.input, check.scratch, "track_quad")
        models = cell_models(check.scratch)
        simulation = check.scratch / "loop_latency.vvp"
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", simulation, "-s", "loop_latency_tb", models,
             *[need(path, "SRAM model") for path in SRAM_MODELS], source, SCRIPTS / "loop_latency_tb.v"],
            check.scratch / "compile.log", 600)
        text = run(["vvp", "-n", simulation], check.scratch / "simulation.log", 600)

        measured = {}
        for line in text.splitlines():
            match = re.match(r"track (\d): (.*)", line)
            if not match:
                continue
            found = re.match(r"det_phase changed (\d+) clk_trk edges", match.group(2))
            if found:
                edges = int(found.group(1))
                measured[match.group(1)] = edges
                check.judge(edges <= LIMIT, f"{line} (at most {LIMIT})",
                            f"track {match.group(1)} takes {edges} clk_trk cycles, over {LIMIT}")
            else:
                check.judge(False, line, f"track {match.group(1)}: {match.group(2)}")
        if len(measured) + sum(1 for line in text.splitlines() if re.match(r"track \d: det_phase (unknown|not|unchanged)", line)) < 4:
            check.judge(False, f"{len(measured)} of 4 tracks measured", "not every track was measured")
        if measured:
            check.line(f"loop latency: {max(measured.values())} clk_trk cycles at most, limit {LIMIT}")


if __name__ == "__main__":
    main()
