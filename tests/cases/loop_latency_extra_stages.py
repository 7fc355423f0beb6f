#!/usr/bin/env python3
"""Copy a netlist of track_quad with three more clk_trk flops between track 0's det_error pins and its port flops."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import check_common  # noqa: E402
import netlist  # noqa: E402

source, scratch, target = sys.argv[1:4]
pathlib.Path(scratch).mkdir(parents=True, exist_ok=True)
text_path = check_common.netlist(source, scratch, "track_quad")
modules = netlist.read([text_path])
flat = netlist.flatten(modules, "track_quad")
ports = {name: bits for name, _, bits in flat.ports}
clock, reset = ports["clk_trk"][0], ports["rst_trk_n"][0]

added = []
for bit in ports["det_error"][-8:]:
    stage = bit
    for index in range(3):
        name = f"extra_{len(added)}"
        added.append(("sg13g2_dfrbp_1", name, {"CLK": [clock], "RESET_B": [reset], "D": [stage], "Q": [name]}))
        stage = name
    # the port's loads move to the last added stage
    for cell, instance, pins in flat.instances:
        for pin, bits in pins.items():
            pins[pin] = [stage if value == bit else value for value in bits]
    added[-3][2]["D"] = [bit]

netlist.write(target, "track_quad", flat.ports, flat.instances + added)
print(f"{target}: {len(added)} flops added behind det_error[7:0]")
