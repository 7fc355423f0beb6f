#!/usr/bin/env python3
"""Copy a netlist of track_quad with 150 delay cells in front of one scan register's scan input."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import check_common  # noqa: E402
import netlist  # noqa: E402

source, scratch, target = sys.argv[1:4]
pathlib.Path(scratch).mkdir(parents=True, exist_ok=True)
modules = netlist.read([check_common.netlist(source, scratch, "track_quad")])
flat = netlist.flatten(modules, "track_quad")
registers = sorted(name for cell, name, pins in flat.instances if "SCD" in pins and name.startswith("u_track1/"))
if not registers:
    sys.exit(f"no scan register of track 1 in {source}")
victim = registers[len(registers) // 2]
added = []
for cell, name, pins in flat.instances:
    if name == victim:
        previous = pins["SCD"][0]
        for index in range(150):
            added.append(("sg13g2_dlygate4sd3_1", f"slow_scan_{index}", {"A": [previous], "X": [f"slow_scan_net_{index}"]}))
            previous = f"slow_scan_net_{index}"
        pins["SCD"] = [previous]
netlist.write(target, "track_quad", flat.ports, flat.instances + added)
print(f"{target}: 150 delay cells in front of {victim}/SCD")
