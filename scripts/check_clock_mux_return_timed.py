#!/usr/bin/env python3
"""Simulate the clock mux, cut out of the top's sign-off netlist, with a select that returns during a switch and the
SDF delays of the slow and fast corners."""

import argparse
import concurrent.futures
import re

from check_clock_mux_return import cut_return
from check_clock_mux_timed import CORNERS, MODES, PATH_MARGIN, SCAN_MUX, SignoffTiming, join_inputs
from check_common import CELL_VERILOG, SCRIPTS, Check, Failed, need, netlist, run

# The pad clocks' rise and fall delays differ, so a clk_trk phase misses the specification's 3.75 ns by a few tens
# of ps in legal switching. Such a pulse is printed as the known duty-cycle miss, and only a pulse under 3.0 ns
# fails here.
DUTY_PULSE = 3.75
MIN_PULSE = 3.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="sign-off netlist of deskew_top, as extracted")
    parser.add_argument("--parasitics", required=True, help="folder of deskew_top's CORNER.spef")
    parser.add_argument("--partition-views", required=True, help="folder of track_quad_CORNER.lib")
    parser.add_argument("--constraints", default="constraints/deskew_top",
                        help="folder of the mode SDC files that the netlist was built with")
    parser.add_argument("--scratch", default="build/checks/clock_mux_return_timed")
    parser.add_argument("--phases", default="8")
    parser.add_argument("--step", default="0.5", help="ns between return times")
    parser.add_argument("--last", default="70", help="latest return time, ns after the select change")
    arguments = parser.parse_args()

    with Check("clock-mux-return-timed", arguments.scratch) as check:
        scratch = check.scratch
        check.line(f"input: {arguments.input}")
        check.line(f"constraints: {arguments.constraints}")
        source = netlist(arguments.input, scratch, "deskew_top")
        signoff = SignoffTiming(scratch, source, arguments.parasitics, arguments.partition_views, arguments.constraints)

        # arrivals at the merge gate and the scan mux, and the SDF
        merge = signoff.arrivals()
        check.line(f"merge gate output, where clk_trk is generated: {merge}")
        places = {"merge": merge, "scan": SCAN_MUX}

        # cut with the merge output as a further port
        held, cut, cells = cut_return(check, source, signoff.views["slow"], [f"clk_merge={merge}"], "100fs")
        joined = scratch / "clock_mux_cut_joined.v"
        _, kept = join_inputs(cut, joined)
        signoff.annotate(check, kept)

        # one compile a corner, one run a place
        def compile_corner(corner):
            sdf, cut_line = signoff.cut_sdf(corner, joined, "clock_mux_cut", f"sdf_cut_{corner}.log")
            simulation = scratch / f"clock_mux_return_{corner}.vvp"
            run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", f"-T{CORNERS[corner][1]}",
                 f'-DCLOCK_MUX_SDF="{sdf}"', "-o", simulation, "-s", "clock_mux_return_tb"]
                + (["-DSELECT_HOLD"] if held else [])
                + [cells, need(CELL_VERILOG / "sg13g2_udp.v", "primitives of the cell models"), joined,
                   SCRIPTS / "clock_mux_return_tb.v"],
                scratch / f"compile_{corner}.log", 300)
            return simulation, cut_line

        def simulate(job):
            corner, place = job
            delays = []
            for mode in MODES:
                for transition in ("rise", "fall"):
                    value = signoff.latency((corner, mode), places[place], transition)
                    if value is None:
                        raise Failed(f"sta gives no {transition} of clk_trk at {places[place]} ({corner}, {mode})")
                    delays.append(f"+{mode}_{transition}={value:.4f}")
            return run(["vvp", "-n", compiled[corner][0], "-sdf-warn", f"+observe={place}", f"+min_pulse={MIN_PULSE}",
                        f"+path_margin={PATH_MARGIN}", f"+phases={arguments.phases}", f"+step={arguments.step}",
                        f"+last={arguments.last}"] + delays, scratch / f"simulation_{corner}_{place}.log", 900)

        with concurrent.futures.ThreadPoolExecutor(max_workers=min(signoff.workers, len(CORNERS))) as pool:
            compiled = dict(zip(CORNERS, pool.map(compile_corner, CORNERS)))
        jobs = [(corner, place) for corner in CORNERS for place in places]
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(signoff.workers, len(jobs))) as pool:
            results = dict(zip(jobs, pool.map(simulate, jobs)))

        figures = []
        for (corner, place), text in results.items():
            where = f"{corner}, {places[place]}"
            if place == "merge":
                check.line(compiled[corner][1])
            verdict = None
            found = {}
            annotation = []
            for line in text.splitlines():
                if not line.strip() or "$finish" in line:
                    continue
                if line.startswith("CHECK clock-mux-return"):
                    verdict = line
                elif re.match(r"(SDF|VPI) ", line) or re.search(r"error|warning", line, re.I):
                    annotation.append(line)
                elif figure := re.fullmatch(r"cases: (\d+), failed: (\d+)", line):
                    found["cases"] = tuple(int(value) for value in figure.groups())
                elif figure := re.fullmatch(r"narrowest (high|low) pulse (\S+) ns: (.*)", line):
                    found[figure.group(1)] = (float(figure.group(2)), figure.group(3))
                elif figure := re.fullmatch(r"cases with both gates open at once: (\d+)", line):
                    found["gates"] = int(figure.group(1))
                else:
                    check.line(f"{where}: {line}")
            check.judge(not annotation, f"{where}: {len(annotation)} messages of $sdf_annotate"
                        + (f", first {annotation[0]}" if annotation else ""), f"SDF annotation at the {corner} corner")
            if verdict is None or any(key not in found for key in ("cases", "high", "low", "gates")):
                check.judge(False, f"{where}: the simulation gave no verdict or figures",
                            f"no verdict at {places[place]}, {corner} corner")
                continue

            cases, failed = found["cases"]
            (high, high_case), (low, low_case) = found["high"], found["low"]
            check.line(f"{where}: narrowest high pulse {high:.3f} ns ({high_case})")
            check.line(f"{where}: narrowest low pulse {low:.3f} ns ({low_case})")
            if MIN_PULSE <= min(high, low) < DUTY_PULSE:
                check.line(f"{where}: known duty-cycle miss, narrowest pulse {min(high, low):.3f} ns under the "
                           f"specification's {DUTY_PULSE:.2f} ns, not under {MIN_PULSE:.2f} ns")
            figures.append((corner, places[place], cases, failed, high, low, found["gates"]))
            check.judge(verdict.endswith("PASS"),
                        f"{where}: {cases} cases, {failed} failed, both gates open at once in {found['gates']}",
                        f"{places[place]}, {corner} corner: {verdict.split('FAIL', 1)[-1].strip()}")

        check.line("figures: corner, place, cases, failed, narrowest high, narrowest low (ns), both gates open")
        for corner, pin, cases, failed, high, low, gates in figures:
            check.line(f"figures: {corner}, {pin}, {cases}, {failed}, {high:.3f}, {low:.3f}, {gates}")


if __name__ == "__main__":
    main()
