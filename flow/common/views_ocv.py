#!/usr/bin/env python3
"""Early and late copies of the cells' Liberty and of the parasitics, and the top's early timing model."""

import argparse
import pathlib
import re
import sys

DELAY_TABLE = re.compile(r"(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{)(.*?)(\})", re.S)
VALUES = re.compile(r"(\bvalues\s*\()(.*?)(\)\s*;)", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
RANGE = re.compile(r"(\b(?:rise|fall)_capacitance_range\s*\(\s*)(\S+?)(\s*,\s*)(\S+?)(\s*\))")


def scaled(match, factor):
    return format(float(match.group(0)) * factor, ".6g")


def liberty(source, target, factor, lowest, suffix):
    text = source.read_text()
    text, named = re.subn(r"^(\s*library\s*\(\s*\"?)([\w.]+)", lambda match: match.group(1) + match.group(2) + suffix,
                          text, count=1, flags=re.M)
    if not named:
        sys.exit(f"views_ocv: no library group in {source}")
    tables = 0

    def table(match):
        nonlocal tables
        tables += 1
        body = VALUES.sub(lambda values: values.group(1) + NUMBER.sub(lambda number: scaled(number, factor),
                                                                      values.group(2)) + values.group(3),
                          match.group(2))
        return match.group(1) + body + match.group(3)

    text = DELAY_TABLE.sub(table, text)
    if tables == 0:
        sys.exit(f"views_ocv: no cell_rise or cell_fall table in {source}")
    ranges = 0
    if lowest:
        def low(match):
            nonlocal ranges
            ranges += 1
            return match.group(1) + match.group(2) + match.group(3) + match.group(2) + match.group(5)
        text = RANGE.sub(low, text)
    target.write_text(text)
    print(f"views_ocv: {target.name}: {tables} delay tables scaled by {factor}"
          + (f", {ranges} capacitance ranges at their lowest value" if lowest else ""))


def spef(source, target, factor):
    resistors = 0
    inside = False
    with source.open() as lines, target.open("w") as out:
        for line in lines:
            if line.startswith("*RES"):
                inside = True
            elif line.startswith("*"):
                inside = False
            elif inside:
                words = line.split()
                if len(words) == 4:
                    line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * factor:.6g}\n"
                    resistors += 1
                elif words:
                    sys.exit(f"views_ocv: unparsed resistor line in {source}: {line.strip()}")
            out.write(line)
    if resistors == 0:
        sys.exit(f"views_ocv: no resistor in {source}")
    print(f"views_ocv: {target.name}: {resistors} resistors scaled by {factor}")


PIN = re.compile(r'(\n    pin\("([^"]+)"\) \{)(.*?)(\n    \})', re.S)
TIMING = re.compile(r"\n      timing\(\) \{.*?\n      \}", re.S)
CLOCKED = re.compile(r'related_pin : "(\w+)";\s*timing_type : ((?:rising|falling)_edge);')


def clocked_arcs(text):
    """Clock-to-output timing groups by pin, related pin and edge."""
    arcs = {}
    for pin in PIN.finditer(text):
        for group in TIMING.finditer(pin.group(3)):
            kind = CLOCKED.search(group.group(0))
            if kind:
                arcs[(pin.group(2),) + kind.groups()] = group.group(0)
    return arcs


def early_model(late, early_arcs, target, name):
    """The late model with the clock-to-output arcs of the early session, under its own library name."""
    text = late.read_text()
    replacement = clocked_arcs(early_arcs.read_text())
    if not replacement:
        sys.exit(f"views_ocv: no clock-to-output arc in {early_arcs}")
    used = set()

    def pin(match):
        def group(arc):
            kind = CLOCKED.search(arc.group(0))
            if not kind:
                return arc.group(0)
            key = (match.group(2),) + kind.groups()
            if key not in replacement:
                sys.exit(f"views_ocv: {early_arcs} has no arc {' '.join(key)}")
            used.add(key)
            return replacement[key]
        return match.group(1) + TIMING.sub(group, match.group(3)) + match.group(4)

    text = PIN.sub(pin, text)
    if used != set(replacement):
        sys.exit(f"views_ocv: {late} lacks arcs of {early_arcs}: {' '.join(sorted(set(replacement) - used)[0])}")
    text, named = re.subn(r"^library \(\w+\)", f"library ({name})", text, count=1)
    if not named:
        sys.exit(f"views_ocv: no library group in {late}")
    target.write_text(text)
    print(f"views_ocv: {target.name}: {len(used)} clock-to-output arcs of the early session")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["liberty", "spef", "early-model"])
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--early-arcs", type=pathlib.Path, help="model written by the early session")
    parser.add_argument("--name", help="library name of the early model")
    parser.add_argument("--suffix", default="", help="added to the library's name, since sta keeps one library a name")
    parser.add_argument("--lowest-capacitance", action="store_true",
                        help="give each input pin the lowest value of its capacitance range")
    arguments = parser.parse_args()
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    if arguments.kind == "early-model":
        early_model(arguments.source, arguments.early_arcs, arguments.target, arguments.name)
    elif arguments.kind == "liberty":
        liberty(arguments.source, arguments.target, arguments.scale, arguments.lowest_capacitance,
                arguments.suffix)
    else:
        spef(arguments.source, arguments.target, arguments.scale)


if __name__ == "__main__":
    main()
