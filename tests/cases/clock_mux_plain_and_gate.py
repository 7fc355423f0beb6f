#!/usr/bin/env python3
"""Copy a netlist of deskew_top with the native clock gate of the clock mux made a plain AND gate."""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import check_common  # noqa: E402

source, scratch, target = sys.argv[1:4]
pathlib.Path(scratch).mkdir(parents=True, exist_ok=True)
text = check_common.netlist(source, scratch, "deskew_top").read_text()
pattern = re.compile(r"sg13g2_lgcp_1(\s+\\?(?:\S*[/.])?u_nat_gate\s*)\((.*?)\);", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"no native clock gate in {source}")
pins = match.group(2).replace(".GATE(", ".A(").replace(".GCLK(", ".X(").replace(".CLK(", ".B(")
text = text[:match.start()] + f"sg13g2_and2_1{match.group(1)}({pins});" + text[match.end():]
pathlib.Path(target).write_text(text)
print(f"{target}: u_nat_gate is an sg13g2_and2_1")
