#!/usr/bin/env python3
"""Simulate the clock mux and clk_trk's tree to its narrowest-phase sinks, cut out of the top's sign-off netlist,
with the SDF delays of the slow and fast corners."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import sys

from check_clock_mux import ROLES, kit_models
from check_common import CELL_LIBERTY, CELL_VERILOG, SCRIPTS, SRAM_LIBERTY, THREADS, Check, Failed, need, netlist, run

# SPEF of each corner, and the value of the SDF triples that is simulated: late at the slow corner, early at the fast
CORNERS = {"slow": ("slow_1p08V_125C", "max"), "fast": ("fast_1p32V_m40C", "min")}
MODES = {"native": "clk_nat", "legacy": "clk_leg"}
HALF_PERIODS = {"clk_nat": 3.75, "clk_leg": 5.0}
SCAN_MUX = "u_scan_mux_trk/u_cell/X"
# A path to a sink holds about sixty annotated delays, and on the third rebuild's top the simulation came within
# 7 ps of sta at every place.
DELAY_TOLERANCE = 0.010
# A clk_trk edge is traced to a pad clock whose edge came this close to sta's delay before it. The zero-delay run's
# window of 1 ns leaves an edge untraced whenever both pad clocks rose within it, which ends a switch a cycle late.
PATH_MARGIN = 0.05
NONE = 1.0e8
EVENTS_SHOWN = 5


def read_timing(text):
    """The merge pin, clk_trk's source pins, the arrivals by pin and edge, and the sinks of one sta log."""
    timing = {"merge": [], "sources": [], "arrivals": {}, "sinks": {}, "problems": []}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MERGE" and len(words) == 2:
            timing["merge"].append(words[1])
        elif words[0] == "SOURCE" and len(words) == 2:
            timing["sources"].append(words[1])
        elif words[0] == "ARRIVAL" and len(words) == 6:
            pin, transition, edge, early, late = words[1:]
            timing["arrivals"][(pin, transition)] = (edge, float(early), float(late))
        elif words[0] == "SINK" and len(words) in (3, 4):
            drivers = words[3].split(",") if len(words) == 4 else []
            if words[1] == "partition" or words[2] not in timing["sinks"]:
                timing["sinks"][words[2]] = (words[1], drivers)
        elif words[0] in ("MERGE", "SOURCE", "ARRIVAL", "SINK", "UNPARSED", "NOPIN"):
            timing["problems"].append(line)
    return timing


class SignoffTiming:
    """sta on the top's sign-off netlist with its parasitics, the partition's views and the mode constraints."""

    def __init__(self, scratch, source, parasitics, partition_views, constraints):
        self.scratch = scratch
        self.source = source
        self.views = {corner: need(pathlib.Path(partition_views) / f"track_quad_{corner}.lib",
                                   f"{corner} Liberty view of track_quad") for corner in CORNERS}
        self.spef = {corner: need(pathlib.Path(parasitics) / f"{name}.spef", f"{corner} parasitics of deskew_top")
                     for corner, (name, _) in CORNERS.items()}
        self.constraints = {mode: need(pathlib.Path(constraints) / f"{mode}.sdc", f"{mode} SDC") for mode in MODES}
        self.workers = max(1, THREADS)
        self.timing = {}

    def sta(self, corner, mode, log, instances=(), sdf=""):
        environment = dict(os.environ, MUX_NETLIST=str(self.source), MUX_SPEF=str(self.spef[corner]),
                           MUX_LIBS=f"{need(CELL_LIBERTY[corner], 'Liberty file of the cells')} "
                                    f"{need(SRAM_LIBERTY[corner], 'Liberty file of the SRAM')} {self.views[corner]}",
                           MUX_SDC=str(self.constraints[mode].resolve()), MUX_SDF=str(sdf),
                           MUX_INSTANCES=" ".join(instances))
        return run(["sta", "-no_init", "-no_splash", "-threads", 1, "-exit", SCRIPTS / "clock_mux_sdf.tcl"],
                   self.scratch / log, 900, environment=environment)

    def arrivals(self):
        """Arrivals at the merge gate, the scan mux and every sink in each corner and mode, and each corner's SDF."""
        def one(job):
            corner, mode = job
            sdf = self.scratch / f"deskew_top_{corner}.sdf" if mode == "native" else ""
            return read_timing(self.sta(corner, mode, f"sta_{corner}_{mode}.log", sdf=sdf))

        jobs = [(corner, mode) for corner in CORNERS for mode in MODES]
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(self.workers, len(jobs))) as pool:
            self.timing = dict(zip(jobs, pool.map(one, jobs)))

        merges = {pin for job in jobs for pin in self.timing[job]["merge"]}
        for job in jobs:
            corner, mode = job
            found = self.timing[job]
            if found["problems"]:
                raise Failed(f"sta's {corner} {mode} run: {len(found['problems'])} lines not understood, "
                             f"first {found['problems'][0]}")
            if len(found["merge"]) != 1 or len(merges) != 1:
                raise Failed(f"u_clock_mux/u_merge has {len(found['merge'])} output pins in the {corner} {mode} run")
            if found["sources"] != found["merge"]:
                raise Failed(f"the {mode} constraints generate clk_trk at {', '.join(found['sources']) or 'no pin'}, "
                             f"not at the merge gate's output {found['merge'][0]}")
        return merges.pop()

    def latency(self, job, pin, transition):
        """Delay of clk_trk from its pad clock to a pin: late at the slow corner, early at the fast."""
        entry = self.timing[job]["arrivals"].get((pin, transition))
        if entry is None:
            return None
        edge, early, late = entry
        if edge != {"rise": "^", "fall": "v"}[transition]:
            raise Failed(f"{pin} sees clk_trk inverted, which the testbench does not trace")
        return late if CORNERS[job[0]][1] == "max" else early

    def annotate(self, check, instances):
        """Judges the parasitics of the nets of a cut's instances at each corner."""
        def one(corner):
            return self.sta(corner, "native", f"sta_{corner}_annotation.log", instances=instances)

        with concurrent.futures.ThreadPoolExecutor(max_workers=min(self.workers, len(CORNERS))) as pool:
            annotations = dict(zip(CORNERS, pool.map(one, CORNERS)))
        for corner, text in annotations.items():
            unknown = re.findall(r"^Warning \d+: \S+\.spef line \d+", text, re.M)
            bare = re.findall(r"^UNANNOTATED (\S+)$", text, re.M)
            unloaded = re.findall(r"^UNLOADED (\S+)$", text, re.M)
            if unloaded:
                check.line(f"note {corner}: {len(unloaded)} nets of the cut drive nothing and carry no wire, not "
                           f"judged: {', '.join(unloaded)}")
            nets = re.findall(r"^NETS (\d+)$", text, re.M)
            if re.search(r"^UNPARSED", text, re.M) or not nets:
                raise Failed(f"sta did not list the cut's nets at the {corner} corner")
            check.judge(not unknown and not bare, f"{corner} parasitics: {len(unknown)} SPEF names not found, "
                        f"{len(bare)} of the cut's {nets[0]} nets without" + (f", first {bare[0]}" if bare else ""),
                        f"nets of the cut without parasitics at the {corner} corner")
            if not re.search(r"^SDF \S+$", (self.scratch / f"sta_{corner}_native.log").read_text(), re.M):
                raise Failed(f"sta wrote no SDF at the {corner} corner")

    def cut_sdf(self, corner, cut, module, log):
        """The corner's SDF cut down to a cut's cells and nets."""
        sdf = self.scratch / f"{module}_{corner}.sdf"
        line = run([sys.executable, SCRIPTS / "sdf_cut.py", self.scratch / f"deskew_top_{corner}.sdf",
                    "--netlist", cut, "--module", module, "--liberty", CELL_LIBERTY[corner], "--write", sdf],
                   self.scratch / log, 300).strip()
        return sdf, line


def join_inputs(cut, joined):
    """The cut with each input port joined to its loads, and the names of its cell instances."""
    # Icarus puts an INTERCONNECT delay only between two pins of one net, so each input port of the cut is joined
    # to its loads in place of the assignment that netlist_cut.py writes.
    text = cut.read_text()
    inputs = set(re.findall(r"^  input (\w+);$", text, re.M))
    for net, port in re.findall(r"^  assign (n\d+) = (\w+);$", text, re.M):
        if port in inputs:
            text = text.replace(f"  assign {net} = {port};\n", "").replace(f"  wire {net};\n", "")
            text = re.sub(rf"\({net}\)", f"({port})", text)
    joined.write_text(text)
    return text, re.findall(r"^\s*sg13g2_\w+\s+\\?(\S+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="sign-off netlist of deskew_top, as extracted")
    parser.add_argument("--parasitics", required=True, help="folder of deskew_top's CORNER.spef")
    parser.add_argument("--partition-views", required=True, help="folder of track_quad_CORNER.lib")
    parser.add_argument("--constraints", default="constraints/deskew_top",
                        help="folder of the mode SDC files that the netlist was built with")
    parser.add_argument("--scratch", default="build/checks/clock_mux_timed")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--trials", default="50")
    parser.add_argument("--switches", default="8")
    arguments = parser.parse_args()

    with Check("clock-mux-timed", arguments.scratch) as check:
        scratch = check.scratch
        check.line(f"input: {arguments.input}")
        check.line(f"constraints: {arguments.constraints}")
        source = netlist(arguments.input, scratch, "deskew_top")
        signoff = SignoffTiming(scratch, source, arguments.parasitics, arguments.partition_views, arguments.constraints)
        workers = signoff.workers
        latency = signoff.latency

        # arrivals at the merge gate, the scan mux and every sink, and the SDF
        merge = signoff.arrivals()
        timing = signoff.timing
        jobs = list(timing)
        check.line(f"merge gate output, where clk_trk is generated: {merge}")

        # sinks with the narrowest phases
        # High at a pin lasts half a period plus its fall's latency less its rise's, and low the other way round.
        picks = {}
        drivers = {}
        for job in jobs:
            corner, mode = job
            half = HALF_PERIODS[MODES[mode]]
            differences = {}
            other = 0
            for pin, (kind, pin_drivers) in timing[job]["sinks"].items():
                rise, fall = latency(job, pin, "rise"), latency(job, pin, "fall")
                if rise is None and fall is None and kind == "register":
                    other += 1
                    continue
                if rise is None or fall is None:
                    raise Failed(f"sta gives no clk_trk {'rise' if rise is None else 'fall'} at the sink {pin} "
                                 f"({corner}, {mode})")
                if len(pin_drivers) != 1:
                    raise Failed(f"the sink {pin} has {len(pin_drivers)} drivers")
                differences[pin] = fall - rise
                drivers[pin] = pin_drivers[0]
            partitions = sum(1 for pin in differences if timing[job]["sinks"][pin][0] == "partition")
            if not partitions or len(differences) == partitions:
                raise Failed(f"sta found {len(differences) - partitions} register sinks and {partitions} partition "
                             f"sinks of clk_trk ({corner}, {mode})")
            low = max(differences, key=differences.get)
            high = min(differences, key=differences.get)
            picks.setdefault(low, []).append(f"narrowest low, {corner} {mode}")
            picks.setdefault(high, []).append(f"narrowest high, {corner} {mode}")
            check.line(f"{corner} {mode}: {len(differences)} sinks ({partitions} partition pins, {other} clock pins of "
                       f"other clocks left out); by sta the narrowest low phase is {half - differences[low]:.3f} ns "
                       f"at {low} and the narrowest high phase {half + differences[high]:.3f} ns at {high}")

        places = [("mux output", merge, None), ("scan mux output", SCAN_MUX, None)]
        places += [(f"sink ({'; '.join(reasons)})", pin, drivers[pin]) for pin, reasons in picks.items()]

        # cut with the tree to each sink
        cut = scratch / "clock_mux_cut.v"
        command = [sys.executable, SCRIPTS / "netlist_cut.py", source, "--top", "deskew_top",
                   "--liberty", need(CELL_LIBERTY["slow"], "Liberty file of the cells"),
                   "--liberty", signoff.views["slow"],
                   "--keep", "u_clock_mux", "--keep", "u_scan_mux_trk", "--module", "clock_mux_cut", "--write", cut]
        for _, pin, driver in places:
            command += ["--sink" if driver else "--output", f"clk_trk={pin}"]
        for role in ROLES:
            command += ["--input", role]
        check.line(run(command, scratch / "cut.log", 300).strip())

        joined = scratch / "clock_mux_cut_joined.v"
        text, kept = join_inputs(cut, joined)
        if len(re.findall(r"^  assign clk_trk\[\d+\] = ", text, re.M)) != len(places):
            raise Failed(f"the cut does not have {len(places)} clk_trk outputs")

        # The cells are compiled at 0.1 ps, the SDF's last digit, so that the annotated delays are not rounded.
        cells = kit_models(check, text, scratch, "100fs")

        # parasitics of the cut's nets
        signoff.annotate(check, kept)

        # delays that the testbench expects at each place
        def settings(corner):
            native = (corner, "native")
            values = []
            for index, (_, pin, driver) in enumerate(places):
                for mode, pad in MODES.items():
                    for transition in ("rise", "fall"):
                        value = latency((corner, mode), pin, transition)
                        if value is None:
                            raise Failed(f"sta gives no {transition} of clk_trk at {pin} ({corner}, {mode})")
                        values.append(f"+place{index}_{mode}_{transition}={value:.4f}")
                if driver:
                    for transition in ("rise", "fall"):
                        wire = latency(native, pin, transition) - latency(native, driver, transition)
                        values.append(f"+place{index}_wire_{transition}={wire:.4f}")
            return values

        # simulation at each corner
        def simulate(corner):
            value = CORNERS[corner][1]
            sdf, cut_line = signoff.cut_sdf(corner, joined, "clock_mux_cut", f"sdf_cut_{corner}.log")
            simulation = scratch / f"clock_mux_{corner}.vvp"
            compiled = run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", f"-T{value}",
                            f"-Pclock_mux_tb.PLACES={len(places)}", f'-DCLOCK_MUX_SDF="{sdf}"', "-o", simulation,
                            "-s", "clock_mux_tb", cells, need(CELL_VERILOG / "sg13g2_udp.v", "primitives of the cell models"),
                            joined, SCRIPTS / "clock_mux_tb.v"], scratch / f"compile_{corner}.log", 300)
            ignored = len(re.findall(r"warning: Timing checks are not supported", compiled))
            text = run(["vvp", "-n", simulation, "-sdf-warn", f"+seed={arguments.seed}", f"+trials={arguments.trials}",
                        f"+switches={arguments.switches}", f"+path_early={PATH_MARGIN}", f"+path_late={PATH_MARGIN}"]
                       + settings(corner), scratch / f"simulation_{corner}.log", 1800)
            return cut_line, ignored, text

        with concurrent.futures.ThreadPoolExecutor(max_workers=min(workers, len(CORNERS))) as pool:
            simulations = dict(zip(CORNERS, pool.map(simulate, CORNERS)))

        figures = []
        for corner, (cut_line, ignored, text) in simulations.items():
            check.line(cut_line)
            found = {index: {"verdict": None, "modes": {}, "delays": {}} for index in range(len(places))}
            annotation = []
            events = []
            unparsed = []
            for line in text.splitlines():
                if not line.strip() or "$finish" in line:
                    continue
                match = re.match(r"place (\d+)(:? )(.*)$", line)
                index = int(match.group(1)) if match else None
                if match and index not in found:
                    unparsed.append(line)
                    continue
                body = match.group(3) if match else ""
                if line.startswith("CHECK clock-mux"):
                    continue
                elif re.match(r"(SDF|VPI) ", line) or re.search(r"error|warning", line, re.I):
                    annotation.append(line)
                elif match and match.group(2) == " " and re.fullmatch(r"PASS|FAIL .+", body):
                    found[index]["verdict"] = body
                elif match and (figure := re.fullmatch(
                        r"(native|legacy): narrowest high pulse (\S+) ns at \S+ ns, narrowest low pulse (\S+) ns at "
                        r"\S+ ns, slowest switch to it (\S+) ns \(\S+ clk_leg cycles\)", body)):
                    found[index]["modes"][figure.group(1)] = tuple(float(value) for value in figure.group(2, 3, 4))
                elif match and (figure := re.fullmatch(
                        r"(clk_nat|clk_leg) to clk_trk: rise (\S+) to (\S+) ns over (\d+) edges, "
                        r"fall (\S+) to (\S+) ns over (\d+) edges", body)):
                    found[index]["delays"][figure.group(1)] = (
                        (float(figure.group(2)), float(figure.group(3)), int(figure.group(4))),
                        (float(figure.group(5)), float(figure.group(6)), int(figure.group(7))))
                elif match and re.match(r"(switches measured|any clock|edges from the old clock)", body):
                    check.line(f"{corner}, {places[index][1]}: {body}")
                elif match and re.match(r"(clk_trk rises at|switch to)", body):
                    events.append(f"{corner}, {places[index][1]}: {body}")
                else:
                    unparsed.append(line)
            for line in events[:EVENTS_SHOWN]:
                check.line(line)
            if len(events) > EVENTS_SHOWN:
                check.line(f"{corner}: {len(events) - EVENTS_SHOWN} more such events")
            check.line(f"{corner}: {ignored} timing checks of the cell models not run, because Icarus has none")
            check.judge(not annotation, f"{corner}: {len(annotation)} messages of $sdf_annotate"
                        + (f", first {annotation[0]}" if annotation else ""), f"SDF annotation at the {corner} corner")
            if unparsed:
                raise Failed(f"{len(unparsed)} lines of the {corner} simulation not understood, first {unparsed[0]}")

            for index, (kind, pin, _) in enumerate(places):
                place = f"{kind.split(' (')[0]} {pin}"
                result = found[index]

                # pad to place delays against sta
                for mode, pad in MODES.items():
                    if pad not in result["delays"]:
                        raise Failed(f"the {corner} simulation gave no {pad} delay to {pin}")
                    for transition, (fastest, slowest, edges) in zip(("rise", "fall"), result["delays"][pad]):
                        figure = latency((corner, mode), pin, transition)
                        close = all(abs(delay - figure) <= DELAY_TOLERANCE for delay in (fastest, slowest))
                        check.judge(close and edges > 0 and figure > 0,
                                    f"{corner}, {pin}: {pad} to clk_trk {transition} {fastest:.3f} to {slowest:.3f} ns "
                                    f"over {edges} edges in simulation, {figure:.3f} ns by sta ({CORNERS[corner][1]})",
                                    f"{pad} to {pin} {transition} at the {corner} corner differs from sta's "
                                    f"{figure:.3f} ns")

                # pulses and switches in each mode
                for mode, pad in MODES.items():
                    if mode not in result["modes"]:
                        raise Failed(f"the {corner} simulation gave no {mode} figures at {pin}")
                    high, low, switch = result["modes"][mode]
                    if high >= NONE or low >= NONE or switch <= 0:
                        raise Failed(f"the {corner} simulation saw no whole {mode} pulse or no switch to {mode} "
                                     f"at {pin}")
                    rise, fall = latency((corner, mode), pin, "rise"), latency((corner, mode), pin, "fall")
                    half = HALF_PERIODS[pad]
                    check.line(f"{corner}, {mode}, {place}: narrowest high {high:.3f} ns, narrowest low {low:.3f} ns, "
                               f"slowest switch {switch:.3f} ns ({switch / 10.0:.2f} clk_leg cycles); sta gives "
                               f"{half + fall - rise:.3f} ns high and {half - fall + rise:.3f} ns low")
                    figures.append((place, corner, mode, high, low, switch))

                verdict = result["verdict"]
                if verdict is None:
                    check.judge(False, f"{corner}, {place}: the simulation gave no verdict",
                                f"no verdict at {place}, {corner} corner")
                else:
                    check.judge(verdict == "PASS", f"{corner}, {place}: clock mux in timed netlist simulation",
                                f"{place}, {corner} corner: {verdict.split('FAIL', 1)[-1].strip()}")

        check.line("figures: place, corner, mode, narrowest high, narrowest low, slowest switch (ns)")
        for place, corner, mode, high, low, switch in figures:
            check.line(f"figures: {place}, {corner}, {mode}, {high:.3f}, {low:.3f}, {switch:.3f}")


if __name__ == "__main__":
    main()
