#!/usr/bin/env python3
"""Copy a netlist of deskew_top, and optionally its parasitics, with the clock mux's native busy flag leaving reset
at 1 (fixed) or at 0 (unfixed)."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import check_common  # noqa: E402

PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
NEW_NET = "u_clock_mux/leg_enable_n"


def find(text, name):
    match = re.search(rf"(sg13g2_\w+)(\s+\\?(?:\S*[/.])?{name}\s*)\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"no instance {name}")
    return match


def pins_of(match):
    return dict(PIN.findall(match.group(3)))


def rewrite(text, match, pins):
    connections = ", ".join(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})" for pin, net in pins.items())
    return text[:match.start()] + f"{match.group(1)}{match.group(2)}({connections});" + text[match.end():]


def rewire(text, form):
    """The netlist in the given form, the nets of the changed pins, and whether it was changed."""
    leg_enable = pins_of(find(text, "u_leg_enable"))
    busy1 = pins_of(find(text, "u_nat_busy1"))
    busy2 = pins_of(find(text, "u_nat_busy2"))
    fixed = "Q_N" in busy2 and "Q" not in busy2
    if busy1.get("D") != leg_enable.get("Q_N" if fixed else "Q"):
        sys.exit(f"u_nat_busy1 takes D from {busy1.get('D')}, not from u_leg_enable/{'Q_N' if fixed else 'Q'}")
    nets = {"legacy_active": leg_enable["Q"], "native_busy": busy2.get("Q_N", busy2.get("Q"))}
    if fixed == (form == "fixed"):
        return text, nets, False

    if form == "fixed":
        new_net = f"\\{NEW_NET}"
        if re.search(rf"^\s*wire\s+{re.escape(new_net)}\s*;", text, re.M):
            sys.exit(f"the netlist already has a net {new_net}")
        text = re.sub(r"^(\s*wire\s)", lambda match: f" wire {new_net} ;\n{match.group(1)}", text, count=1,
                      flags=re.M)
        match = find(text, "u_leg_enable")
        text = rewrite(text, match, dict(pins_of(match), Q_N=new_net))
        match = find(text, "u_nat_busy1")
        text = rewrite(text, match, dict(pins_of(match), D=new_net))
        match = find(text, "u_nat_busy2")
        pins = pins_of(match)
        pins["Q_N"] = pins.pop("Q")
        text = rewrite(text, match, pins)
    else:
        match = find(text, "u_leg_enable")
        pins = pins_of(match)
        pins.pop("Q_N")
        text = rewrite(text, match, pins)
        match = find(text, "u_nat_busy1")
        text = rewrite(text, match, dict(pins_of(match), D=leg_enable["Q"]))
        match = find(text, "u_nat_busy2")
        pins = pins_of(match)
        pins["Q"] = pins.pop("Q_N")
        text = rewrite(text, match, pins)
    return text, nets, True


# parasitics
# A new net gets a copy of the wire from u_leg_enable to u_nat_busy1's D pin, and legacy_active keeps its whole wire
# with that pin taken off, as a route beside the old one would be. Undoing the fix joins the two wires again at the
# flop.
def spef_name(net):
    return net.strip().lstrip("\\").replace("\\", "")


def rewire_spef(source, target, form):
    text = source.read_text()
    head, _, body = text.partition("\n*D_NET ")
    blocks = ["*D_NET " + block for block in body.split("\n*D_NET ")]
    name_map = re.search(r"^\*NAME_MAP\n((?:\*\d+ \S+\n)+)", head, re.M)
    if not name_map:
        sys.exit(f"{source}: no name map")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", name_map.group(1), re.M))
    ids = {spef_name(name): index for index, name in names.items()}

    def instance(name):
        key = f"u_clock_mux/{name}"
        if key not in ids:
            sys.exit(f"{source}: no {key} in the name map")
        return ids[key]

    leg_enable, busy1, busy2 = instance("u_leg_enable"), instance("u_nat_busy1"), instance("u_nat_busy2")

    def driven_by(pin):
        found = [position for position, block in enumerate(blocks) if re.search(rf"^\*I \*{pin} O ", block, re.M)]
        if len(found) != 1:
            sys.exit(f"{source}: {len(found)} nets driven by *{pin}")
        return found[0]

    def rename(pattern, replacement):
        compiled = re.compile(pattern)
        blocks[:] = [compiled.sub(replacement, block) for block in blocks]

    def section(block, name):
        match = re.search(rf"^\*{name}\n(.*?)(?=^\*(?:CONN|CAP|RES|END)\b)", block, re.M | re.S)
        return match.group(1).splitlines() if match else []

    def net_of(block):
        return block.split()[1].lstrip("*")

    legacy = driven_by(f"{leg_enable}:Q")
    legacy_net = net_of(blocks[legacy])
    if form == "fixed":
        rename(rf"\*{busy2}:Q(?=\s)", f"*{busy2}:Q_N")
        old = blocks[legacy]
        if not re.search(rf"^\*I \*{busy1}:D ", old, re.M):
            sys.exit(f"{source}: u_nat_busy1's D pin is not on the net of u_leg_enable's Q")

        # path from the flop to the D pin
        resistors = [line.split()[1:4] for line in section(old, "RES")]
        graph = {}
        for first, second, _ in resistors:
            graph.setdefault(first, []).append(second)
            graph.setdefault(second, []).append(first)
        start, goal = f"*{leg_enable}:Q", f"*{busy1}:D"
        previous = {start: None}
        queue = [start]
        while queue:
            node = queue.pop(0)
            for other in graph.get(node, []):
                if other not in previous:
                    previous[other] = node
                    queue.append(other)
        if goal not in previous:
            sys.exit(f"{source}: no wire from {start} to {goal}")
        path = [goal]
        while previous[path[-1]] is not None:
            path.append(previous[path[-1]])
        on_path = set(path)

        new_id = str(max(int(index) for index in names) + 1)

        def moved(node):
            if node == start:
                return f"*{leg_enable}:Q_N"
            if node == goal:
                return node
            return f"*{new_id}:{node.split(':')[1]}"

        # The copy counts its coupling to other nets to ground.
        capacitance = {}
        for line in section(old, "CAP"):
            words = line.split()
            for node in words[1:-1]:
                if node in on_path:
                    capacitance[node] = capacitance.get(node, 0.0) + float(words[-1])
        lines = [f"*D_NET *{new_id} {sum(capacitance.values()):g}", "*CONN",
                 f"*I *{busy1}:D I *D sg13g2_dfrbp_1", f"*I *{leg_enable}:Q_N O *D sg13g2_dfrbp_1", "*CAP"]
        lines += [f"{index} {moved(node)} {value:g}" for index, (node, value) in
                  enumerate(sorted(capacitance.items()), 1)]
        lines.append("*RES")
        lines += [f"{index} {moved(first)} {moved(second)} {value}" for index, (first, second, value) in
                  enumerate((entry for entry in resistors if entry[0] in on_path and entry[1] in on_path), 1)]
        lines.append("*END")

        free = max(int(node) for node in re.findall(rf"\*{legacy_net}:(\d+)", old)) + 1
        blocks[legacy] = re.sub(rf"^\*I \*{busy1}:D .*\n", "", old, flags=re.M)
        rename(rf"\*{busy1}:D(?=\s)", f"*{legacy_net}:{free}")
        blocks.insert(legacy + 1, "\n".join(lines))
        head = head[:name_map.end()] + f"*{new_id} {NEW_NET}\n" + head[name_map.end():]
    else:
        rename(rf"\*{busy2}:Q_N(?=\s)", f"*{busy2}:Q")
        joined = driven_by(f"{leg_enable}:Q_N")
        joined_net = net_of(blocks[joined])
        rename(rf"\*{leg_enable}:Q_N(?=\s)", f"*{leg_enable}:Q")
        old = blocks[legacy]
        offset = max((int(node) for node in re.findall(rf"\*{legacy_net}:(\d+)", old)), default=0) + 1
        rename(rf"\*{joined_net}:(\d+)", lambda match: f"*{legacy_net}:{int(match.group(1)) + offset}")
        block = blocks[joined]

        # the two wires joined at the flop's Q pin
        title = old.split("\n", 1)[0].split()
        title[2] = f"{float(title[2]) + float(block.split()[2]):g}"
        lines = [" ".join(title)]
        for name in ("CONN", "CAP", "RES"):
            own = section(old, name)
            added = section(block, name)
            lines.append(f"*{name}")
            lines += own
            if name == "CONN":
                lines += [line for line in added if not line.startswith(f"*I *{leg_enable}:Q ")]
            else:
                lines += [f"{len(own) + index} {' '.join(line.split()[1:])}" for index, line in enumerate(added, 1)]
        lines.append("*END")
        blocks[legacy] = "\n".join(lines)
        del blocks[joined]

    target.write_text(head + "\n" + "\n".join(block.rstrip("\n") + "\n" for block in blocks))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("form", choices=["fixed", "unfixed"])
    parser.add_argument("netlist", help="netlist or database of deskew_top")
    parser.add_argument("scratch")
    parser.add_argument("target", help="netlist to write")
    parser.add_argument("--parasitics", help="folder of deskew_top's CORNER.spef")
    parser.add_argument("--parasitics-out", help="folder for the parasitics of the copy")
    arguments = parser.parse_args()

    pathlib.Path(arguments.scratch).mkdir(parents=True, exist_ok=True)
    text = check_common.netlist(arguments.netlist, arguments.scratch, "deskew_top").read_text()
    text, nets, changed = rewire(text, arguments.form)
    target = pathlib.Path(arguments.target)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    flag = "1" if arguments.form == "fixed" else "0"
    if not changed:
        print(f"{target}: the native busy flag already leaves reset at {flag}, copied unchanged")
    elif arguments.form == "fixed":
        print(f"{target}: u_nat_busy1 takes D from u_leg_enable/Q_N ({NEW_NET}) and u_nat_busy2 drives "
              f"{nets['native_busy'].strip()} from Q_N, so the native busy flag leaves reset at 1")
    else:
        print(f"{target}: u_nat_busy1 takes D from u_leg_enable/Q ({nets['legacy_active'].strip()}) and u_nat_busy2 "
              f"drives {nets['native_busy'].strip()} from Q, so the native busy flag leaves reset at 0")

    if arguments.parasitics:
        if not arguments.parasitics_out:
            sys.exit("--parasitics needs --parasitics-out")
        out = pathlib.Path(arguments.parasitics_out)
        out.mkdir(parents=True, exist_ok=True)
        sources = sorted(pathlib.Path(arguments.parasitics).glob("*.spef"))
        if not sources:
            sys.exit(f"no SPEF in {arguments.parasitics}")
        for source in sources:
            if changed:
                rewire_spef(source, out / source.name, arguments.form)
            else:
                (out / source.name).write_bytes(source.read_bytes())
        print(f"{out}: {len(sources)} SPEF files {'rewired' if changed else 'copied unchanged'}")


if __name__ == "__main__":
    main()
