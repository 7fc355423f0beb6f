#!/usr/bin/env python3
"""Setup and hold of deskew_top with every track_quad copy linked in, in every mode at the slow and fast corners."""

import argparse
import concurrent.futures
import os
import pathlib
import re

from check_common import CELL_LIBERTY, SCRIPTS, SRAM_LIBERTY, THREADS, Check, Failed, need, netlist, run

MODES = ["native", "legacy", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
PARTITIONS = [f"u_quad{index}" for index in range(4)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="final netlist (or a database) of deskew_top")
    parser.add_argument("--partition", required=True, help="final netlist (or a database) of track_quad")
    parser.add_argument("--top-parasitics", default="", help="folder of deskew_top's CORNER.spef; empty: none")
    parser.add_argument("--partition-parasitics", default="", help="folder of track_quad's CORNER.spef; empty: none")
    parser.add_argument("--constraints", default="constraints/deskew_top")
    parser.add_argument("--scratch", default="build/checks/flat_timing")
    arguments = parser.parse_args()

    with Check("flat-timing", arguments.scratch) as check:
        for level, path in (("deskew_top", arguments.top), ("track_quad", arguments.partition)):
            if not pathlib.Path(path).is_file():
                raise Failed(f"no final netlist of {level} at {path}; a whole sign-off run of the level writes it")
        top = netlist(arguments.top, check.scratch, "deskew_top")
        quad = netlist(arguments.partition, check.scratch, "track_quad")
        check.line(f"netlists: {arguments.top}, {arguments.partition} in {', '.join(PARTITIONS)}")

        spef = {}
        for corner, name in CORNERS.items():
            entries = []
            if arguments.top_parasitics:
                entries += ["{}", str(need(pathlib.Path(arguments.top_parasitics) / f"{name}.spef", "parasitics of deskew_top"))]
            if arguments.partition_parasitics:
                file = need(pathlib.Path(arguments.partition_parasitics) / f"{name}.spef", "parasitics of track_quad")
                entries += [item for path in PARTITIONS for item in (path, str(file))]
            spef[corner] = entries
        parasitics = bool(arguments.top_parasitics and arguments.partition_parasitics)
        check.line(f"parasitics: {arguments.top_parasitics or 'none'} for the top, "
                   f"{arguments.partition_parasitics or 'none'} for each partition copy")

        def time(job):
            mode, corner = job
            environment = dict(os.environ, FLAT_LIBS=f"{CELL_LIBERTY[corner]} {SRAM_LIBERTY[corner]}",
                               FLAT_NETLISTS=f"{quad} {top}", FLAT_SPEF=" ".join(spef[corner]),
                               FLAT_SDC=str(need(pathlib.Path(arguments.constraints) / f"{mode}.sdc", f"{mode} SDC")))
            return run(["sta", "-no_init", "-no_splash", "-threads", 1, "-exit", SCRIPTS / "flat_timing.tcl"],
                       check.scratch / f"{mode}_{corner}.log", 900, environment=environment)

        jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
        workers = min(THREADS, len(os.sched_getaffinity(0)))
        with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
            logs = dict(zip(jobs, pool.map(time, jobs)))

        # Every loaded net must carry its level's parasitics, because a net without them is timed as a bare pin load.
        for corner in CORNERS:
            counts = {}
            warnings = 0
            for mode in MODES:
                text = logs[(mode, corner)]
                found = re.findall(r"^UNANNOTATED (\S+) (\d+) (\d+) (\S+)$", text, re.M)
                if len(found) != 1 + len(PARTITIONS):
                    raise Failed(f"sta gave no count of nets without parasitics in {mode} at the {corner} corner")
                for level, bare, partial, example in found:
                    counts.setdefault(level, (int(bare), int(partial), example))
                warnings = max(warnings, len(re.findall(r"^Warning \d+: \S+\.spef line \d+", text, re.M)))
            check.judge(warnings == 0, f"{corner} parasitics: {warnings} SPEF names not found in the netlists",
                        f"{warnings} SPEF names not found at the {corner} corner")
            for level, (bare, partial, example) in counts.items():
                check.judge(bare + partial == 0, f"{corner} parasitics of {level}: {bare} loaded nets without, "
                            f"{partial} with part" + (f", first {example}" if bare + partial else ""),
                            f"{bare + partial} nets of {level} without full parasitics at the {corner} corner")

        for mode, corner in jobs:
            text = logs[(mode, corner)]
            for kind in ("setup", "hold"):
                match = re.search(rf"^SLACK {kind} (\S+) (\S+) (\d+)$", text, re.M)
                if not match:
                    raise Failed(f"sta gave no {kind} slack in {mode} at the {corner} corner")
                worst, total, failing = float(match.group(1)), float(match.group(2)), int(match.group(3))
                check.judge(worst >= 0, f"{mode} {corner} {kind}: worst {worst:.3f} ns, total {total:.3f} ns, "
                            f"{failing} endpoints failing", f"{kind} {worst:.3f} ns in {mode} at the {corner} corner")
        if not parasitics:
            check.judge(False, "timed without extracted parasitics of both levels", "timed without parasitics")


if __name__ == "__main__":
    main()
