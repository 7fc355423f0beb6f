#!/usr/bin/env python3
"""Four-state simulation of the RTL in Icarus: no control output of deskew_top is unknown after reset."""

import argparse
import json
import pathlib

from check_common import ROOT, SCRIPTS, SRAM_MODELS, Check, need, run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=str(ROOT), help="folder that the design file's paths start from")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL, from the root")
    parser.add_argument("--scratch", default="build/checks/four_state")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--cycles", default="3200", help="clk_nat cycles after the start")
    arguments = parser.parse_args()

    with Check("four-state", arguments.scratch) as check:
        root = pathlib.Path(arguments.root)
        design_file = root / arguments.design
        design = json.loads(need(design_file, "design file").read_text())
        sources = [need(root / name, "RTL file") for name in design["files"]]
        check.line(f"RTL: {len(sources)} files listed in {design_file}")

        simulation = check.scratch / "four_state.vvp"
        models = [need(path, "SRAM model") for path in SRAM_MODELS]
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", simulation, "-s", "four_state_tb",
             SCRIPTS / "four_state_cells.v", *models, *sources, SCRIPTS / "four_state_tb.sv"],
            check.scratch / "compile.log", 300)
        text = run(["vvp", "-n", simulation, f"+seed={arguments.seed}", f"+cycles={arguments.cycles}"],
                   check.scratch / "simulation.log", 600)

        verdict = None
        for line in text.splitlines():
            if line.startswith("CHECK four-state"):
                verdict = line
            elif line.startswith(("samples:", "formatter beats", "unknown:")):
                check.line(line)
        if verdict is None:
            check.judge(False, "simulation gave no verdict", "the simulation gave no verdict")
        elif not verdict.endswith("PASS"):
            check.judge(False, "outputs known after reset", verdict.split("FAIL", 1)[1].strip())


if __name__ == "__main__":
    main()
