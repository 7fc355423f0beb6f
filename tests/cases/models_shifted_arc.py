#!/usr/bin/env python3
"""Copy a timing model of the top with the setup arc of one input moved by a fixed amount."""

import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="deskew_top_MODE_CORNER.lib")
    parser.add_argument("copy", help="where the changed model is written")
    parser.add_argument("--pin", default="det_error[5]")
    parser.add_argument("--shift", type=float, default=0.100, help="ns added to the setup constraint")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.model).read_text()
    start = text.index(f'pin("{arguments.pin}")')
    end = text.index("\n    }", start)
    block = text[start:end]
    arc = re.search(r"timing_type : setup_rising;.*?\n      \}", block, re.S)
    if not arc:
        raise SystemExit(f"{arguments.pin} has no setup_rising arc in {arguments.model}")

    def shifted(match):
        return f'values("{float(match.group(1)) + arguments.shift:.5f}")'

    changed = re.sub(r'values\("(-?[\d.]+)"\)', shifted, arc.group(0))
    block = block[:arc.start()] + changed + block[arc.end():]
    target = pathlib.Path(arguments.copy)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:start] + block + text[end:])
    print(f"{arguments.pin}: setup_rising moved by {arguments.shift:+.3f} ns in {target}")


if __name__ == "__main__":
    main()
