#!/usr/bin/env python3
"""Simulate the clock mux cut out of the top's sign-off netlist with the SDF delays of the slow and fast corners."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import sys

from check_clock_mux import ROLES
from check_common import CELL_LIBERTY, CELL_VERILOG, SCRIPTS, SRAM_LIBERTY, THREADS, Check, Failed, need, netlist, run

# SPEF of each corner, and the value of the SDF triples that is simulated: late at the slow corner, early at the fast
CORNERS = {"slow": ("slow_1p08V_125C", "max"), "fast": ("fast_1p32V_m40C", "min")}
MODES = {"native": "clk_nat", "legacy": "clk_leg"}
HALF_PERIODS = {"clk_nat": 3.75, "clk_leg": 5.0}
# Icarus rounds every annotated delay to the 1 ps of the cells' timescale, and a path has about twenty of them.
DELAY_TOLERANCE = 0.010
# A clk_trk edge is traced to a pad clock whose edge came this close to sta's delay before it. The zero-delay run's
# window of 1 ns leaves an edge untraced whenever both pad clocks rose within it, which ends a switch a cycle late.
PATH_MARGIN = 0.05


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="sign-off netlist of deskew_top, as extracted")
    parser.add_argument("--parasitics", required=True, help="folder of deskew_top's CORNER.spef")
    parser.add_argument("--partition-views", required=True, help="folder of track_quad_CORNER.lib")
    parser.add_argument("--constraints", default="constraints/deskew_top")
    parser.add_argument("--scratch", default="build/checks/clock_mux_timed")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--trials", default="50")
    parser.add_argument("--switches", default="8")
    arguments = parser.parse_args()

    with Check("clock-mux-timed", arguments.scratch) as check:
        scratch = check.scratch
        check.line(f"input: {arguments.input}")
        source = netlist(arguments.input, scratch, "deskew_top")
        views = {corner: need(pathlib.Path(arguments.partition_views) / f"track_quad_{corner}.lib",
                              f"{corner} Liberty view of track_quad") for corner in CORNERS}
        spef = {corner: need(pathlib.Path(arguments.parasitics) / f"{name}.spef", f"{corner} parasitics of deskew_top")
                for corner, (name, _) in CORNERS.items()}
        constraints = {mode: need(pathlib.Path(arguments.constraints) / f"{mode}.sdc", f"{mode} SDC") for mode in MODES}

        cut = scratch / "clock_mux_cut.v"
        command = [sys.executable, SCRIPTS / "netlist_cut.py", source, "--top", "deskew_top",
                   "--liberty", need(CELL_LIBERTY["slow"], "Liberty file of the cells"), "--liberty", views["slow"],
                   "--keep", "u_clock_mux", "--keep", "u_scan_mux_trk",
                   "--output", "clk_trk=u_scan_mux_trk/u_cell/X", "--module", "clock_mux_cut", "--write", cut]
        for role in ROLES:
            command += ["--input", role]
        check.line(run(command, scratch / "cut.log", 300).strip())

        # Icarus puts an INTERCONNECT delay only between two pins of one net, so each input port of the cut is joined
        # to its loads in place of the assignment that netlist_cut.py writes.
        text = cut.read_text()
        inputs = set(re.findall(r"^  input (\w+);$", text, re.M))
        for net, port in re.findall(r"^  assign (n\d+) = (\w+);$", text, re.M):
            if port in inputs:
                text = text.replace(f"  assign {net} = {port};\n", "").replace(f"  wire {net};\n", "")
                text = re.sub(rf"\({net}\)", f"({port})", text)
        joined = scratch / "clock_mux_cut_joined.v"
        joined.write_text(text)
        kept = re.findall(r"^\s*sg13g2_\w+\s+\\?(\S+)\s*\(", text, re.M)

        # The cells are compiled at 1 ps, so that the annotated delays are not rounded to the kit's 10 ps.
        library = need(CELL_VERILOG / "sg13g2_stdcell.v", "Verilog models of the cells").read_text()
        models = {name: body for body, name in re.findall(r"(module\s+(\w+)\s*\(.*?endmodule)", library, re.S)}
        used = sorted(set(re.findall(r"^\s*(sg13g2_\w+)\s", text, re.M)))
        missing = [name for name in used if name not in models]
        if missing:
            raise Failed(f"the kit has no Verilog model of {', '.join(missing)}")
        cells = scratch / "kit_cells.v"
        cells.write_text("`timescale 1ns/1ps\n" + "\n".join(models[name] for name in used) + "\n")
        check.line(f"cell models: the kit's Verilog of {', '.join(used)}")

        # SDF and pad to clk_trk delays from sta
        def time(job):
            corner, mode = job
            sdf = scratch / f"deskew_top_{corner}.sdf" if mode == "native" else ""
            environment = dict(os.environ, MUX_NETLIST=str(source), MUX_SPEF=str(spef[corner]),
                               MUX_LIBS=f"{need(CELL_LIBERTY[corner], 'Liberty file of the cells')} "
                                        f"{need(SRAM_LIBERTY[corner], 'Liberty file of the SRAM')} {views[corner]}",
                               MUX_SDC=str(constraints[mode].resolve()), MUX_SDF=str(sdf), MUX_INSTANCES=" ".join(kept))
            return run(["sta", "-no_init", "-no_splash", "-threads", 1, "-exit", SCRIPTS / "clock_mux_sdf.tcl"],
                       scratch / f"sta_{corner}_{mode}.log", 900, environment=environment)

        jobs = [(corner, mode) for corner in CORNERS for mode in MODES]
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(THREADS, 3)) as pool:
            logs = dict(zip(jobs, pool.map(time, jobs)))

        expected = {}
        for corner in CORNERS:
            text = logs[(corner, "native")]
            unknown = re.findall(r"^Warning \d+: \S+\.spef line \d+", text, re.M)
            bare = re.findall(r"^UNANNOTATED (\S+)$", text, re.M)
            check.judge(not unknown and not bare, f"{corner} parasitics: {len(unknown)} SPEF names not found, "
                        f"{len(bare)} nets of the cut without" + (f", first {bare[0]}" if bare else ""),
                        f"nets of the cut without parasitics at the {corner} corner")
            if not re.search(r"^SDF \S+$", text, re.M):
                raise Failed(f"sta wrote no SDF at the {corner} corner")

            for mode, pad in MODES.items():
                for edge in ("rise", "fall"):
                    found = re.findall(rf"^ARRIVAL {pad} {edge} (\S+) (\S+)$", logs[(corner, mode)], re.M)
                    if len(found) != 1:
                        raise Failed(f"sta gave no {edge} arrival of {pad} at clk_trk at the {corner} corner")
                    early, late = (float(value) for value in found[0])
                    expected[(corner, pad, edge)] = late if CORNERS[corner][1] == "max" else early
                rise, fall = expected[(corner, pad, "rise")], expected[(corner, pad, "fall")]
                half = HALF_PERIODS[pad]
                check.line(f"{corner}: sta gives {pad} to clk_trk {rise:.3f} ns rising and {fall:.3f} ns falling, so "
                           f"clk_trk is high for {half + fall - rise:.3f} ns and low for {half - fall + rise:.3f} ns "
                           f"of each {pad} cycle")

        # simulation at each corner
        for corner, (_, value) in CORNERS.items():
            sdf = scratch / f"clock_mux_cut_{corner}.sdf"
            check.line(run([sys.executable, SCRIPTS / "sdf_cut.py", scratch / f"deskew_top_{corner}.sdf",
                            "--netlist", joined, "--module", "clock_mux_cut", "--liberty", CELL_LIBERTY[corner],
                            "--write", sdf], scratch / f"sdf_cut_{corner}.log", 300).strip())
            simulation = scratch / f"clock_mux_{corner}.vvp"
            compiled = run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", f"-T{value}",
                            f'-DCLOCK_MUX_SDF="{sdf}"', "-o", simulation, "-s", "clock_mux_tb", cells,
                            need(CELL_VERILOG / "sg13g2_udp.v", "primitives of the cell models"), joined,
                            SCRIPTS / "clock_mux_tb.v"], scratch / f"compile_{corner}.log", 300)
            ignored = len(re.findall(r"warning: Timing checks are not supported", compiled))
            text = run(["vvp", "-n", simulation, "-sdf-warn", f"+seed={arguments.seed}", f"+trials={arguments.trials}",
                        f"+switches={arguments.switches}", f"+native_delay={expected[(corner, 'clk_nat', 'rise')]}",
                        f"+legacy_delay={expected[(corner, 'clk_leg', 'rise')]}", f"+path_early={PATH_MARGIN}",
                        f"+path_late={PATH_MARGIN}"],
                       scratch / f"simulation_{corner}.log", 900)

            verdict = None
            annotation = []
            observed = None
            for line in text.splitlines():
                if line.startswith("CHECK clock-mux"):
                    verdict = line
                elif re.match(r"(SDF|VPI) ", line) or re.search(r"error|warning", line, re.I):
                    annotation.append(line)
                elif line.strip() and "$finish" not in line:
                    check.line(f"{corner}: {line}")
                    observed = re.match(r"pad to clk_trk rise: clk_nat (\S+) to (\S+) ns over (\d+) edges, "
                                        r"clk_leg (\S+) to (\S+) ns over (\d+) edges", line) or observed
            check.line(f"{corner}: {ignored} timing checks of the cell models not run, because Icarus has none")
            check.judge(not annotation, f"{corner}: {len(annotation)} messages of $sdf_annotate"
                        + (f", first {annotation[0]}" if annotation else ""), f"SDF annotation at the {corner} corner")
            if observed is None:
                raise Failed(f"the simulation at the {corner} corner gave no pad to clk_trk delay")
            for pad, groups in (("clk_nat", (1, 2, 3)), ("clk_leg", (4, 5, 6))):
                fastest, slowest, edges = observed.group(*groups)
                figure = expected[(corner, pad, "rise")]
                close = all(abs(float(delay) - figure) <= DELAY_TOLERANCE for delay in (fastest, slowest))
                check.judge(close and int(edges) > 0 and figure > 0,
                            f"{corner}: {pad} to clk_trk {fastest} to {slowest} ns in simulation, "
                            f"{figure:.3f} ns by sta ({value})",
                            f"{pad} to clk_trk delay at the {corner} corner differs from sta's {figure:.3f} ns")
            if verdict is None:
                check.judge(False, f"{corner}: the simulation gave no verdict", f"no verdict at the {corner} corner")
            elif not verdict.endswith("PASS"):
                check.judge(False, f"{corner}: clock mux in timed netlist simulation",
                            f"{corner} corner: {verdict.split('FAIL', 1)[1].strip()}")


if __name__ == "__main__":
    main()
