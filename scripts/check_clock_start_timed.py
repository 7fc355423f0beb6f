#!/usr/bin/env python3
"""Simulate the clock mux, cut out of the top's sign-off netlist, with one pad clock starting late after the release
of rst_trk_n and the SDF delays of the slow and fast corners."""

import argparse
import concurrent.futures

from check_clock_mux_return import cut_return
from check_clock_mux_return_timed import DUTY_PULSE, MIN_PULSE
from check_clock_mux_timed import CORNERS, SignoffTiming, join_inputs
from check_clock_start import ENABLES, compile_command, read_run
from check_common import Check, netlist, run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="sign-off netlist of deskew_top, as extracted")
    parser.add_argument("--parasitics", required=True, help="folder of deskew_top's CORNER.spef")
    parser.add_argument("--partition-views", required=True, help="folder of track_quad_CORNER.lib")
    parser.add_argument("--constraints", default="constraints/deskew_top",
                        help="folder of the mode SDC files that the netlist was built with")
    parser.add_argument("--scratch", default="build/checks/clock_start_timed")
    parser.add_argument("--phases", default="6")
    arguments = parser.parse_args()

    with Check("clock-start-timed", arguments.scratch) as check:
        scratch = check.scratch
        check.line(f"input: {arguments.input}")
        check.line(f"parasitics: {arguments.parasitics}")
        check.line(f"constraints: {arguments.constraints}")
        source = netlist(arguments.input, scratch, "deskew_top")
        signoff = SignoffTiming(scratch, source, arguments.parasitics, arguments.partition_views, arguments.constraints)

        # SDF of each corner, and the merge gate's output
        merge = signoff.arrivals()
        check.line(f"merge gate output, where clk_trk is generated: {merge}")

        held, cut, cells = cut_return(check, source, signoff.views["slow"], [f"clk_merge={merge}"] + ENABLES, "100fs")
        joined = scratch / "clock_mux_cut_joined.v"
        _, kept = join_inputs(cut, joined)
        signoff.annotate(check, kept)

        def simulate(corner):
            sdf, cut_line = signoff.cut_sdf(corner, joined, "clock_mux_cut", f"sdf_cut_{corner}.log")
            simulation = scratch / f"clock_start_{corner}.vvp"
            run(compile_command(simulation, cells, joined, held,
                                ["-gspecify", "-ginterconnect", f"-T{CORNERS[corner][1]}", f'-DCLOCK_MUX_SDF="{sdf}"']),
                scratch / f"compile_{corner}.log", 300)
            text = run(["vvp", "-n", simulation, "-sdf-warn", f"+min_pulse={MIN_PULSE}", f"+phases={arguments.phases}"],
                       scratch / f"simulation_{corner}.log", 1800)
            return cut_line, text

        with concurrent.futures.ThreadPoolExecutor(max_workers=min(signoff.workers, len(CORNERS))) as pool:
            results = dict(zip(CORNERS, pool.map(simulate, CORNERS)))

        figures = []
        for corner, (cut_line, text) in results.items():
            check.line(cut_line)
            verdict, lines, annotation, found = read_run(text)
            for line in lines:
                check.line(f"{corner}: {line}")
            check.judge(not annotation, f"{corner}: {len(annotation)} messages of $sdf_annotate"
                        + (f", first {annotation[0]}" if annotation else ""), f"SDF annotation at the {corner} corner")
            if verdict is None:
                check.judge(False, f"{corner}: the simulation gave no verdict or figures",
                            f"no verdict at the {corner} corner")
                continue

            for (place, level), (width, case) in sorted(found["pulses"].items()):
                if MIN_PULSE <= width < DUTY_PULSE:
                    check.line(f"{corner}: known duty-cycle miss, narrowest {level} pulse {width:.3f} ns at the "
                               f"{place} under the specification's {DUTY_PULSE:.2f} ns, not under {MIN_PULSE:.2f} ns "
                               f"({case})")
            cases, failed = found["cases"]
            figures.append((corner, cases, failed, found["pulses"], found.get("gated clocks high", 0),
                            found.get("enables 1", 0)))
            check.judge(verdict.endswith("PASS"), f"{corner}: {cases} cases, {failed} failed",
                        f"{corner} corner: {verdict.split('FAIL', 1)[-1].strip()}")

        check.line("figures: corner, cases, failed, narrowest high and low at the merge gate and at the scan mux (ns), "
                   "cases with both gated clocks high, with both enables 1")
        for corner, cases, failed, pulses, gates, enables in figures:
            widths = ", ".join(f"{pulses[(place, level)][0]:.3f}" for place in ("merge gate", "scan mux")
                               for level in ("high", "low"))
            check.line(f"figures: {corner}, {cases}, {failed}, {widths}, {gates}, {enables}")


if __name__ == "__main__":
    main()
