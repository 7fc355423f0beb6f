#!/usr/bin/env python3
"""Copy a netlist of track_quad with one scan register of track 1 cut off from scan_en."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import check_common  # noqa: E402
import netlist  # noqa: E402

source, scratch, target = sys.argv[1:4]
pathlib.Path(scratch).mkdir(parents=True, exist_ok=True)
modules = netlist.read([check_common.netlist(source, scratch, "track_quad")])
flat = netlist.flatten(modules, "track_quad")
registers = sorted(name for cell, name, pins in flat.instances if "SCE" in pins and name.startswith("u_track1/"))
if not registers:
    sys.exit(f"no scan register of track 1 in {source}")
victim = registers[len(registers) // 2]
for cell, name, pins in flat.instances:
    if name == victim:
        pins["SCE"] = ["1'b0"]
netlist.write(target, "track_quad", flat.ports, flat.instances)
print(f"{target}: {victim} has its scan enable tied low")
