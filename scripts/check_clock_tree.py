#!/usr/bin/env python3
"""Insertion delay and skew of clk_trk and clk_fmt, flat from the clock ports to every register and SRAM clock pin."""

import argparse
import concurrent.futures
import os
import pathlib
import re

from check_common import (CELL_LIBERTY, SCRIPTS, SRAM, SRAM_LIBERTY, THREADS, Check, Failed, need, netlist, run)

INSERTION = 5.1
SKEW = 0.7
CLOCKS = ["clk_trk", "clk_fmt"]
MODES = ["native", "legacy"]
PARTITIONS = [f"u_quad{index}" for index in range(4)]
ROUTED = ("5_route.odb", "6_final.odb", "final.v", "final.odb")


def level_views(check, name, source, spef, rc):
    """The netlist and parasitics of one level, and how the parasitics were had."""
    source = need(source, f"netlist or database of {name}")
    if spef:
        return netlist(source, check.scratch, name), need(spef, f"parasitics of {name}"), f"extracted, {spef}"
    if source.suffix != ".odb":
        raise Failed(f"{name} has neither parasitics nor a database to estimate them from ({source})")
    target, estimates = check.scratch / f"{name}.v", check.scratch / f"{name}_estimated.spef"
    environment = dict(os.environ, ESTIMATE_ODB=str(source), ESTIMATE_RC=str(need(rc, "wire RC settings")),
                       ESTIMATE_LIBS=f"{CELL_LIBERTY['slow']} {SRAM_LIBERTY['slow']}",
                       ESTIMATE_SPEF=str(estimates), ESTIMATE_NETLIST=str(target))
    run(["openroad", "-no_init", "-no_splash", "-threads", 2, "-exit", SCRIPTS / "estimate_parasitics.tcl"],
        check.scratch / f"{name}_estimate.log", 600, environment=environment)
    return target, estimates, f"placement estimates from {source}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist or database of deskew_top")
    parser.add_argument("--partition", required=True, help="netlist or database of track_quad")
    parser.add_argument("--top-spef", default="", help="slow-corner parasitics of deskew_top; default estimates")
    parser.add_argument("--partition-spef", default="", help="slow-corner parasitics of track_quad; default estimates")
    parser.add_argument("--constraints", default="constraints/deskew_top")
    parser.add_argument("--rc", default=f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/ihp-sg13g2/setRC.tcl")
    parser.add_argument("--scratch", default="build/checks/clock_tree")
    arguments = parser.parse_args()

    with Check("clock-tree", arguments.scratch) as check:
        top, top_spef, top_note = level_views(check, "deskew_top", arguments.top, arguments.top_spef, arguments.rc)
        quad, quad_spef, quad_note = level_views(check, "track_quad", arguments.partition, arguments.partition_spef,
                                                 arguments.rc)
        check.line(f"deskew_top: {arguments.top}, parasitics {top_note}")
        check.line(f"track_quad: {arguments.partition}, parasitics {quad_note}, read into {', '.join(PARTITIONS)}")
        routed = all(pathlib.Path(path).name in ROUTED for path in (arguments.top, arguments.partition))
        if not routed or not (arguments.top_spef and arguments.partition_spef):
            check.line("note: measured on what exists, not on both routed levels with extracted parasitics")
        check.line("corner: slow (1.08 V, 125 C), late arrivals of the rising edge with 5% derates")

        spef = ["{}", str(top_spef)] + [item for path in PARTITIONS for item in (path, str(quad_spef))]

        def measure(mode):
            environment = dict(os.environ, FLAT_LIBS=f"{CELL_LIBERTY['slow']} {SRAM_LIBERTY['slow']}",
                               FLAT_NETLISTS=f"{quad} {top}", FLAT_SPEF=" ".join(spef), FLAT_SRAM=SRAM,
                               FLAT_SDC=str(need(pathlib.Path(arguments.constraints) / f"{mode}.sdc", f"{mode} SDC")),
                               CLOCK_TREE_CLOCKS=" ".join(CLOCKS))
            return run(["sta", "-no_init", "-no_splash", "-threads", THREADS // len(MODES), "-exit",
                        SCRIPTS / "clock_tree.tcl"], check.scratch / f"{mode}.log", 900, environment=environment)

        with concurrent.futures.ThreadPoolExecutor(max_workers=len(MODES)) as pool:
            logs = dict(zip(MODES, pool.map(measure, MODES)))

        for mode in MODES:
            text = logs[mode]
            for clock in CLOCKS:
                levels = {level: (int(count), float(low), float(high), first, last) for level, count, low, high, first, last in
                          re.findall(rf"^SINKS {clock} (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)}
                for level, (count, low, high, first, last) in sorted(levels.items()):
                    check.line(f"{mode} {clock} {level}: {count} sinks, {low:.3f} to {high:.3f} ns")
                total = re.search(rf"^CLOCK {clock} (\d+) (\S+) (\S+)$", text, re.M)
                if not total or total.group(2) == "none":
                    check.judge(False, f"{mode} {clock}: no sink measured", f"{clock} reaches no sink in {mode}")
                    continue
                missing = [path for path in PARTITIONS if path not in levels] + (["top"] if "top" not in levels else [])
                check.judge(not missing, f"{mode} {clock}: sinks in {', '.join(sorted(levels))}",
                            f"{clock} reaches no sink in {', '.join(missing)} in {mode}")
                insertion, skew = float(total.group(2)), float(total.group(3))
                latest = max(levels.items(), key=lambda item: item[1][2])
                earliest = min(levels.items(), key=lambda item: item[1][1])
                check.judge(insertion <= INSERTION,
                            f"{mode} {clock}: insertion {insertion:.3f} ns at {latest[1][4]} (at most {INSERTION})",
                            f"{mode} {clock} insertion {insertion:.3f} ns, over {INSERTION} ns, latest in {latest[0]}")
                check.judge(skew <= SKEW,
                            f"{mode} {clock}: skew {skew:.3f} ns from {earliest[1][3]} (at most {SKEW})",
                            f"{mode} {clock} skew {skew:.3f} ns, over {SKEW} ns, latest in {latest[0]}")


if __name__ == "__main__":
    main()
