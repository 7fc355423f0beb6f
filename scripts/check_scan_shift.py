#!/usr/bin/env python3
"""Shift a pattern through every scan chain of both levels and check that it leaves after exactly the chain's length."""

import argparse
import concurrent.futures
import json
import re
import sys

from check_common import (CELL_LIBERTY, SCRIPTS, SRAM_LIBERTY, SRAM_MODELS, THREADS, Check, Failed, cell_models, need,
                          netlist, run)
from netlist import read as netlist_read, write_stub

EXTRA = 64


def trace(check, scratch, netlists, top, scan_clocks, compare):
    """The chains of a netlist, and a testbench that shifts a pattern through those named in compare."""
    scratch.mkdir(parents=True, exist_ok=True)
    testbench, report = scratch / "scan_shift_tb.v", scratch / "chains.json"
    text = run([sys.executable, SCRIPTS / "scan_chains.py", *netlists, "--top", top,
                "--liberty", need(CELL_LIBERTY["typical"], "Liberty file of the cells"),
                "--macro-liberty", need(SRAM_LIBERTY["typical"], "Liberty file of the SRAM"),
                "--scan-clocks", scan_clocks, "--compare", compare, "--extra", str(EXTRA),
                "--testbench", testbench, "--report", report],
               scratch / "trace.log", 300)
    return json.loads(report.read_text()), testbench, text.strip()


def shift(scratch, netlists, testbench, models):
    """Simulate one testbench; {chain: (bits compared, bits wrong)}."""
    simulation = scratch / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", simulation, "-s", "scan_shift_tb", models,
         *[need(path, "SRAM model") for path in SRAM_MODELS], *netlists, testbench], scratch / "compile.log", 600)
    output = run(["vvp", "-n", simulation], scratch / "simulation.log", 900)
    return {int(number): (int(compared), int(wrong)) for number, compared, wrong in
            re.findall(r"^chain (\d+): (\d+) bits compared, (\d+) wrong$", output, re.M)}


def judge(check, name, chains, shifted):
    stitched = 0
    for chain in chains["chains"]:
        number = chain["chain"]
        label = f"{name} chain {number}"
        if "error" in chain:
            check.judge(False, f"{label}: {chain['error']}", f"{label} is broken: {chain['error']}")
            continue
        stitched += chain["length"]
        compared, wrong = shifted.get(number, (0, -1))
        text = (f"{label}: {chain['length']} registers to scan_out[{chain['end']}], {compared} bits compared "
                f"after {chain['length']} shifts, {wrong} wrong")
        if chain["end"] != number:
            check.judge(False, text, f"{label} ends at scan_out[{chain['end']}]")
        elif chain["length"] == 0:
            check.judge(False, text, f"{label} holds no register")
        elif compared < EXTRA or wrong != 0:
            check.judge(False, text, f"{label} gave {wrong} wrong bits of {compared} after {chain['length']} shifts")
        else:
            check.judge(True, text, "")
    check.judge(stitched == chains["registers"],
                f"{name}: {stitched} of {chains['registers']} scan registers on a chain",
                f"{name} has {chains['registers'] - stitched} scan registers on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="netlist or database of track_quad")
    parser.add_argument("--top", required=True, help="netlist or database of deskew_top")
    parser.add_argument("--scratch", default="build/checks/scan_shift")
    arguments = parser.parse_args()

    with Check("scan-shift", arguments.scratch) as check:
        check.line(f"inputs: {arguments.partition}, {arguments.top}")
        check.line("method: Icarus with cell models written from the kit's Liberty, registers 0.1 ns from clock to output")
        partition = netlist(arguments.partition, check.scratch, "track_quad")
        top = netlist(arguments.top, check.scratch, "deskew_top")
        models = cell_models(check.scratch)

        # The partition's clk_trk and clk_fmt pins both carry the scan clock.
        scratch = check.scratch / "track_quad"
        chains, testbench, text = trace(check, scratch, [partition], "track_quad", "clk_trk,clk_fmt", "")
        check.line(f"track_quad: {text}")
        if chains["registers"] == 0:
            raise Failed(f"track_quad has no scan registers in {arguments.partition}")
        partition_jobs = [(scratch, [partition], testbench)]

        # The top shifts on clk_scan. Its chains through the partitions are shifted with every partition's netlist
        # linked in, and its own chains, which are longer, with the partitions left empty, which takes a quarter
        # of the time.
        scratch = check.scratch / "deskew_top"
        top_chains, through, text = trace(check, scratch, [top, partition], "deskew_top", "clk_scan", "within:u_quad")
        check.line(f"deskew_top: {text}")
        if top_chains["registers"] == 0:
            raise Failed(f"deskew_top has no scan registers in {arguments.top}")
        stub = check.scratch / "track_quad_empty.v"
        netlist_module = netlist_read([partition])["track_quad"]
        write_stub(stub, netlist_module)
        own_scratch = check.scratch / "deskew_top_own"
        _, own, text = trace(check, own_scratch, [top, stub], "deskew_top", "clk_scan", "traced")

        jobs = partition_jobs + [(scratch, [top, partition], through), (own_scratch, [top, stub], own)]
        with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
            results = list(pool.map(lambda job: shift(job[0], job[1], job[2], models), jobs))
        judge(check, "track_quad", chains, results[0])
        judge(check, "deskew_top", top_chains, {**results[2], **results[1]})


if __name__ == "__main__":
    main()
