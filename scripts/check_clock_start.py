#!/usr/bin/env python3
"""Simulate the clock mux, cut out of the top's netlist, with one pad clock starting late after the release of
rst_trk_n."""

import argparse
import re

from check_clock_mux_return import cut_return
from check_common import CELL_VERILOG, SCRIPTS, Check, Failed, need, netlist, run

ENABLES = ["nat_enable=u_clock_mux/u_nat_enable/Q", "leg_enable=u_clock_mux/u_leg_enable/Q"]
FIGURES = {
    "cases": r"cases: (\d+), failed: (\d+)",
    "pulse": r"narrowest (high|low) pulse (\S+) ns at the (merge gate|scan mux): (.*)",
    "overlap": r"cases with both (gated clocks high|enables 1) at once: (\d+)",
}


def merge_output(source):
    """The output pin of the merge gate, whose name differs between merge cells."""
    match = re.search(r"^\s*sg13g2_\w+\s+\\?u_clock_mux[/.]u_merge\s*\((.*?)\);", source.read_text(), re.M | re.S)
    pins = [pin for pin in re.findall(r"\.(\w+)\s*\(", match.group(1)) if pin in ("X", "Y")] if match else []
    if len(pins) != 1:
        raise Failed(f"no single output pin of u_clock_mux/u_merge in {source}")
    return f"u_clock_mux/u_merge/{pins[0]}"


def compile_command(simulation, cells, cut, held, extra=()):
    return (["iverilog", "-g2012"] + list(extra) + ["-o", simulation, "-s", "clock_start_tb"]
            + (["-DSELECT_HOLD"] if held else [])
            + [cells, need(CELL_VERILOG / "sg13g2_udp.v", "primitives of the cell models"), cut,
               SCRIPTS / "clock_start_tb.v"])


def read_run(text):
    """The verdict, the lines to print and the figures of one simulation log."""
    verdict = None
    lines = []
    annotation = []
    figures = {"pulses": {}}
    for line in text.splitlines():
        if not line.strip() or "$finish" in line:
            continue
        if line.startswith("CHECK clock-start"):
            verdict = line
            continue
        if re.match(r"(SDF|VPI) ", line) or re.search(r"error|warning", line, re.I):
            annotation.append(line)
            continue
        lines.append(line)
        if found := re.fullmatch(FIGURES["cases"], line):
            figures["cases"] = tuple(int(value) for value in found.groups())
        elif found := re.fullmatch(FIGURES["pulse"], line):
            figures["pulses"][(found.group(3), found.group(1))] = (float(found.group(2)), found.group(4))
        elif found := re.fullmatch(FIGURES["overlap"], line):
            figures[found.group(1)] = int(found.group(2))
    complete = "cases" in figures and len(figures["pulses"]) == 4
    return verdict if complete else None, lines, annotation, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="netlist or database of deskew_top")
    parser.add_argument("--partition-lib", required=True, help="Liberty view of track_quad, for its pin directions")
    parser.add_argument("--scratch", default="build/checks/clock_start")
    parser.add_argument("--phases", default="6")
    arguments = parser.parse_args()

    with Check("clock-start", arguments.scratch) as check:
        scratch = check.scratch
        check.line(f"input: {arguments.input}")
        source = netlist(arguments.input, scratch, "deskew_top")

        merge = merge_output(source)
        held, cut, cells = cut_return(check, source, arguments.partition_lib, [f"clk_merge={merge}"] + ENABLES)

        simulation = scratch / "clock_start.vvp"
        run(compile_command(simulation, cells, cut, held), scratch / "compile.log", 300)
        text = run(["vvp", "-n", simulation, f"+phases={arguments.phases}"], scratch / "simulation.log", 900)

        verdict, lines, annotation, _ = read_run(text)
        for line in lines + annotation:
            check.line(line)
        if verdict is None:
            check.judge(False, "simulation gave no verdict or figures", "the simulation gave no verdict")
        elif not verdict.endswith("PASS"):
            check.judge(False, "clock mux with a late pad clock", verdict.split("FAIL", 1)[1].strip())


if __name__ == "__main__":
    main()
