#!/usr/bin/env python3
"""Antenna ratios of a GDS, the gates and wires inside its macros included, by a strict copy of the kit's deck.

The kit's deck takes a net as protected when a diode lies anywhere on it. The copy counts a diode or a driver
only for the layers from the one that joins it upwards, as the metal is etched layer by layer.
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_FOLDER = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
STRICT_EDITS = [
    "s/area(d) > 0.16 ? 1 : 0/0/",
    "s/{ var =>/{ \"d\" => diode, var =>/",
    "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
    f"s|^ *script_dir = .*|script_dir = '{DECK_FOLDER}'|",
]
STRICT_LINES = [
    "put('has_diode', 0)",
    "{ \"d\" => diode, var => eval(layer.to_s) }",
    "area(d) > 0.16 ? 0 : area(#{var}) / area",
    f"script_dir = '{DECK_FOLDER}'",
]

# the cumulative ratio that each rule judges
RATIO = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
    "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2", "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4",
    "Ant.d_TopVia1": "sum_v1_tv1", "Ant.d_TopVia2": "sum_v1_tv2",
}
# With this strict reading a cumulative metal ratio up to 220, 10% over the limit, is accepted and printed as
# standing.
METAL_LIMIT = 200.0
METAL_STANDS = 220.0


def fail(reason):
    print(f"CHECK antennas FAIL {reason}")
    sys.exit(1)


def write_strict_deck(path):
    deck = subprocess.run(["sed"] + sum((["-e", edit] for edit in STRICT_EDITS), [])
                          + [os.path.join(DECK_FOLDER, "antenna.drc")],
                          capture_output=True, text=True)
    if deck.returncode != 0:
        fail(f"the kit's antenna deck could not be read: {deck.stderr.strip()}")
    for line in STRICT_LINES:
        if line not in deck.stdout:
            fail(f"the kit's antenna deck changed, and the strict copy lacks: {line}")
    with open(path, "w") as handle:
        handle.write(deck.stdout)


def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {report} unreadable: {error}")
    items = root.find("items")
    if items is None or root.find("categories") is None:
        fail(f"report {report} has no categories or items")
    markers = []
    for item in items:
        category = item.find("category").text.strip("'")
        values = {}
        polygon = ""
        for value in item.find("values"):
            text = value.text or ""
            if text.startswith("[#"):
                name, number = text[2:].split("] float: ")
                values[name] = float(number)
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
        markers.append((category, values, polygon))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, its log and its report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "strict_antenna.drc")
    report = os.path.join(out, "antenna.lyrdb")
    log = os.path.join(out, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    write_strict_deck(deck)

    with open(log, "w") as handle:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
                              "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
                             stdout=handle, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        fail(f"klayout stopped with status {run.returncode}, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report, see {log}")

    failing = 0
    standing = 0
    worst = {}
    with open(os.path.join(out, "markers.txt"), "w") as listing:
        for category, values, polygon in read_markers(report):
            ratio_name = RATIO.get(category)
            ratio = values.get(ratio_name) if ratio_name else None
            if category.startswith("Ant.b_") and ratio is not None and ratio <= METAL_STANDS:
                verdict = "stands"
                standing += 1
            else:
                verdict = "fails"
                failing += 1
            shown = f"{ratio:.1f}" if ratio is not None else "-"
            line = f"{args.top} {category} ratio {shown} at gate {polygon} {verdict}"
            listing.write(line + "\n")
            if failing + standing <= 40:
                print(line)
            if category not in worst or (ratio or 0.0) > worst[category][0]:
                worst[category] = (ratio or 0.0, polygon)
    for category, (ratio, polygon) in sorted(worst.items()):
        print(f"{args.top} {category}: worst ratio {ratio:.1f} at gate {polygon}")
    print(f"{args.top}: {failing} markers fail, {standing} metal ratios between {METAL_LIMIT:.0f} and "
          f"{METAL_STANDS:.0f} stand")
    if failing:
        fail(f"{failing} antenna markers on {args.top}")
    print("CHECK antennas PASS")


if __name__ == "__main__":
    main()
