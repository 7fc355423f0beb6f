#!/usr/bin/env python3
"""A level's timing models read as a cell, against its hand-off views timed flat, port by port.

The top is timed flat with its partitions.
"""

import argparse
import concurrent.futures
import os
import pathlib
import re

from check_common import SCRIPTS, Check, Failed, need, run

MODES = ["native", "legacy", "shift"]
CORNERS = ["slow", "typ", "fast"]
PARTITIONS = [f"u_quad{index}" for index in range(4)]
SRAM = "RM_IHPSG13_2P_256x16_c2_bm_bist"
KINDS = {
    "input setup": ("INPUT", 0, "setup_"),
    "input hold": ("INPUT", 1, "hold_"),
    "output max": ("OUTPUT", 0, "_edge"),
    "output min": ("OUTPUT", 1, "_edge"),
    "insertion min": ("LATENCY", 0, None),
    "insertion max": ("LATENCY", 1, None),
}


def statements(text):
    """The SDC's commands, each on one line, without comments."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def port_clocks(commands):
    found = {}
    for command in commands:
        match = re.match(r"create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]$", command)
        if match:
            found[match.group(2)] = match.group(1)
    return found


def references(commands):
    return sorted({match for command in commands for match in re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", command)})


def derive(commands, latency):
    """Port constraints of the hand-off SDC that a cell of the model can take, and the flat design's own rest.

    A clock generated on the clock mux is replaced by the pad clock that it is generated from, as the model writer
    does, and each port delay counts from the clock pin with its reference register's mean arrival added.
    """
    clocks = port_clocks(commands)
    generated = {}
    for command in commands:
        if command.startswith("create_generated_clock"):
            name = re.search(r"-name (\S+)", command)
            source = re.search(r"-source \[get_ports \{([^}]+)\}\]", command)
            if not (name and source and "-combinational" in command and source.group(1) in clocks):
                raise Failed(f"the hand-off SDC has a generated clock that is not a pad clock passed on: {command}")
            generated[name.group(1)] = clocks[source.group(1)]

    def renamed(command):
        for name, source in generated.items():
            command = command.replace(f"[get_clocks {{{name}}}]", f"[get_clocks {{{source}}}]")
        return command

    ports, flat = [], []
    for command in commands:
        words = command.split()
        if words[0] in ("current_design", "create_generated_clock"):
            continue
        if words[0] in ("set_clock_uncertainty", "set_propagated_clock") and \
                any(name in words or f"[get_clocks {{{name}}}]" in command for name in generated):
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            match = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", command)
            if match:
                value = float(words[1])
                shift = latency[match.group(1)]
                value = value + shift if words[0] == "set_input_delay" else value - shift
                command = f"{words[0]} {value:.4f} " + " ".join(words[2:]).replace(match.group(0).strip(), "")
                command = re.sub(r"\s+", " ", command).strip()
            ports.append(renamed(command))
        elif "[get_pins" in command or "[get_cells" in command or "[get_nets" in command:
            flat.append(renamed(command))
        else:
            ports.append(renamed(command))
    return ports, flat


def model_ports(text):
    """Signal ports of the model's cell: {name: (direction, lowest bit, highest bit or None)} and its arcs by pin."""
    types = {}
    for match in re.finditer(r'type \("?(\w+)"?\) \{(.*?)\}', text, re.S):
        bits = dict(re.findall(r"(bit_from|bit_to) : (\d+);", match.group(2)))
        types[match.group(1)] = (int(bits["bit_to"]), int(bits["bit_from"]))
    ports = {}
    for match in re.finditer(r'\n    bus\("(\w+)"\) \{\s*bus_type : "?(\w+)"?;\s*direction : (\w+);', text):
        low, high = types[match.group(2)]
        ports[match.group(1)] = (match.group(3), min(low, high), max(low, high))
    for match in re.finditer(r'\n    pin\("(\w+)"\) \{\s*direction : (\w+);', text):
        ports[match.group(1)] = (match.group(2), None, None)
    arcs = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for related, kind in re.findall(r'related_pin : "(\w+)";\s*timing_type : (\w+);', match.group(2)):
            arcs.setdefault(match.group(1), []).append(f"{kind} to {related}")
    return ports, arcs


def tree_paths(text):
    """The model's clock tree paths from each clock pin to its registers, {pin: {(edge, side): ns}}."""
    found = {}
    for match in re.finditer(r'\n    pin\("(\w+)"\) \{(.*?)\n    \}', text, re.S):
        for body in re.findall(r"timing\(\) \{(.*?)\n      \}", match.group(2), re.S):
            kind = re.search(r"timing_type : (min|max)_clock_tree_path;", body)
            if not kind or "positive_unate" not in body:
                continue
            for edge, value in re.findall(r'cell_(rise|fall)\(scalar\) \{\s*values\("(-?[\d.]+)"\);', body):
                found.setdefault(match.group(1), {})[(edge, kind.group(1))] = float(value)
    return found


def wrapper(level, ports, path):
    declarations = []
    connections = []
    for name, (direction, low, high) in sorted(ports.items()):
        kind = {"input": "input", "output": "output"}.get(direction)
        if kind is None:
            raise Failed(f"model port {name} has direction {direction}")
        width = f" [{high}:{low}]" if low is not None else ""
        declarations.append(f"  {kind}{width} {name}")
        connections.append(f"    .{name}({name})")
    path.write_text(f"module {level}_wrapper (\n" + ",\n".join(declarations) + f"\n);\n\n  {level} u_block (\n"
                    + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def measured(text, session, trees=None):
    found = {"INPUT": {}, "OUTPUT": {}, "LATENCY": {}}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == "CLOCK_PIN" and trees is not None:
            if len(words) != 7:
                raise Failed(f"{session}: unparsed line {line!r}")
            clock, pin = words[1], words[2]
            times = dict(zip([("rise", "min"), ("rise", "max"), ("fall", "min"), ("fall", "max")],
                             [float(value) for value in words[3:]]))
            for edge in ("rise", "fall"):
                if all((edge, side) in trees.get(pin, {}) for side in ("min", "max")):
                    # a clock on several pins (clk_scan on the partition) keeps its earliest and latest sink
                    latency = [times[(edge, side)] + trees[pin][(edge, side)] for side in ("min", "max")]
                    earlier = found["LATENCY"].get(f"{clock} {edge}", latency)
                    found["LATENCY"][f"{clock} {edge}"] = [min(earlier[0], latency[0]), max(earlier[1], latency[1])]
            continue
        if not words or words[0] not in found:
            continue
        if words[0] == "LATENCY":
            if len(words) != 5:
                raise Failed(f"{session}: unparsed line {line!r}")
            key, values = f"{words[1]} {words[2]}", words[3:]
        else:
            if len(words) != 4:
                raise Failed(f"{session}: unparsed line {line!r}")
            key, values = words[1], words[2:]
        found[words[0]][key] = [None if value == "none" else float(value) for value in values]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="deskew_top", choices=["deskew_top", "track_quad"])
    parser.add_argument("--views", default="build/views", help="folder of the levels' hand-off views")
    parser.add_argument("--models", default="", help="folder of the level's models, deskew_top_MODE_CORNER.lib or "
                        "track_quad_CORNER.lib, each with its early twin NAME_early.lib; default the level's views")
    for corner in CORNERS:
        parser.add_argument(f"--liberty-{corner}", required=True, help=f"the cells' Liberty file at the {corner} corner")
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--limit", type=float, default=0.020, help="largest difference allowed, ns")
    parser.add_argument("--threads", type=int, default=2, help="threads of each sta session")
    parser.add_argument("--sessions", type=int, default=2, help="sta sessions at once")
    parser.add_argument("--leave-out", default="", help="SDC commands that neither session reads, for a diagnosis")
    parser.add_argument("--scratch", default="build/checks/models")
    arguments = parser.parse_args()

    level = arguments.level
    with Check("models" if level == "deskew_top" else f"models-{level}", arguments.scratch) as check:
        views = pathlib.Path(arguments.views)
        top = views / level
        quad = views / "track_quad"
        models = pathlib.Path(arguments.models) if arguments.models else top

        def model_name(mode, corner):
            return f"deskew_top_{mode}_{corner}" if level == "deskew_top" else f"track_quad_{corner}"

        sram = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
        sram_files = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
        left_out = arguments.leave_out.split()
        if left_out:
            check.line(f"left out of both sessions' constraints: {' '.join(left_out)}")
        modes = arguments.modes.split()
        corners = arguments.corners.split()
        check.line(f"models: {models}/{model_name('MODE', 'CORNER')}.lib, modes {' '.join(modes)}, "
                   f"corners {' '.join(corners)}")
        if level == "deskew_top":
            check.line(f"flat: {top / 'deskew_top.v'} with {quad / 'track_quad.v'} in {', '.join(PARTITIONS)}, "
                       f"parasitics of both levels, hand-off SDC of each mode")
        else:
            check.line(f"flat: {quad / 'track_quad.v'} with its parasitics, hand-off SDC of each mode")

        def session(job):
            mode, corner = job
            folder = check.scratch / f"{mode}_{corner}"
            folder.mkdir(parents=True, exist_ok=True)
            liberty = [str(need(getattr(arguments, f"liberty_{corner}"), f"Liberty file of the cells at {corner}")),
                       str(need(sram / f"{SRAM}_{sram_files[corner]}.lib", "Liberty file of the SRAM"))]
            quad_spef = str(need(quad / f"track_quad_{corner}.spef", "parasitics of track_quad"))
            netlists = [str(need(quad / "track_quad.v", "netlist of track_quad"))]
            if level == "deskew_top":
                spef = ["{}", str(need(top / f"deskew_top_{corner}.spef", "parasitics of deskew_top"))]
                spef += [item for path in PARTITIONS for item in (path, quad_spef)]
                netlists.append(str(need(top / "deskew_top.v", "netlist of deskew_top")))
            else:
                spef = ["{}", quad_spef]
            flat = dict(os.environ, FLAT_DESIGN=level, FLAT_LIBS=" ".join(liberty), FLAT_SPEF=" ".join(spef),
                        FLAT_SRAM=SRAM, FLAT_NETLISTS=" ".join(netlists))
            sta = ["sta", "-no_init", "-no_splash", "-threads", arguments.threads, "-exit"]

            # reference registers, flat with the hand-off SDC
            handoff = need(top / f"{level}_{mode}.sdc", f"hand-off SDC of {mode}")
            commands = statements(handoff.read_text())
            pins = references(commands)
            text = run(sta + [SCRIPTS / "model_reference.tcl"], folder / "reference.log", 900,
                       environment=dict(flat, FLAT_SDC=str(handoff), MODEL_REFERENCES=" ".join(pins)))
            latency = {}
            for name, early, late in re.findall(r"^REFERENCE (\S+) (\S+) (\S+)$", text, re.M):
                latency[name] = (float(early) + float(late)) / 2
            if sorted(latency) != pins:
                raise Failed(f"no clock arrival at {', '.join(sorted(set(pins) - set(latency)))} in {mode} at {corner}")

            # the port constraints that both sessions read
            ports, rest = derive(commands, latency)
            ports = [command for command in ports if command.split()[0] not in left_out]
            port_sdc = folder / f"{level}_{mode}_{corner}_ports.sdc"
            port_sdc.write_text("\n".join(ports) + "\n")
            flat_sdc = folder / f"{level}_{mode}_{corner}_flat.sdc"
            flat_sdc.write_text(f"source {port_sdc.resolve()}\n" + "\n".join(rest) + "\n")

            model = need(models / f"{model_name(mode, corner)}.lib", f"timing model of {mode} at {corner}")
            early = need(models / f"{model_name(mode, corner)}_early.lib", f"early timing model of {mode} at {corner}")
            model_text = model.read_text()
            signals, arcs = model_ports(model_text)
            wrapper(level, signals, folder / "wrapper.v")

            cell = run(sta + [SCRIPTS / "model_cell.tcl"], folder / "model.log", 900,
                       environment=dict(os.environ, MODEL_LIBS_MAX=f"{liberty[0]} {model}",
                                        MODEL_LIBS_MIN=f"{liberty[0]} {early}", MODEL_SDC=str(port_sdc),
                                        MODEL_TOP=f"{level}_wrapper",
                                        MODEL_CELL="u_block",
                                        MODEL_WRAPPER=str(folder / "wrapper.v")))
            whole = run(sta + [SCRIPTS / "model_flat.tcl"], folder / "flat.log", 900,
                        environment=dict(flat, FLAT_SDC=str(flat_sdc)))
            for name, text in (("model", cell), ("flat", whole)):
                warnings = re.findall(r"^(?:Warning|Error)\b.*$", text, re.M)
                if warnings:
                    raise Failed(f"sta warned in the {name} session of {mode} at {corner}: {warnings[0]}")
            return (measured(cell, f"model {mode} {corner}", tree_paths(model_text)), measured(whole, f"flat {mode} {corner}"),
                    arcs, rest)

        jobs = [(mode, corner) for mode in modes for corner in corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
            results = dict(zip(jobs, pool.map(session, jobs)))

        worst = {kind: None for kind in KINDS}
        misses = {}
        for job in jobs:
            mode, corner = job
            model, flat, arcs, rest = results[job]
            check.line(f"{mode} {corner}: read by the flat session only: {'; '.join(rest) or 'nothing'}")
            for section in ("INPUT", "OUTPUT", "LATENCY"):
                if not flat[section] or not model[section]:
                    raise Failed(f"no {section.lower()} lines from the {'model' if not model[section] else 'flat'} "
                                 f"session of {mode} at {corner}")
                missing = sorted(set(flat[section]) ^ set(model[section]))
                check.judge(not missing, f"{mode} {corner} {section.lower()}: {len(flat[section])} flat, "
                            f"{len(model[section])} model" + (f", in one only: {' '.join(missing[:5])}" if missing else ""),
                            f"{section.lower()} {' '.join(missing[:5])} in one session only in {mode} at {corner}")
            for kind, (section, index, arc_type) in KINDS.items():
                largest = None
                counted = 0
                for key in sorted(set(flat[section]) & set(model[section])):
                    flat_value, model_value = flat[section][key][index], model[section][key][index]
                    if flat_value is None and model_value is None:
                        continue
                    if (flat_value is None) != (model_value is None):
                        side = "flat" if model_value is None else "model"
                        check.judge(False, f"{mode} {corner} {kind} {key}: timed in the {side} session only",
                                    f"{kind} of {key} timed in the {side} session only in {mode} at {corner}")
                        continue
                    counted += 1
                    difference = model_value - flat_value
                    named = [arc for arc in arcs.get(key, []) if arc_type and arc_type in arc.split()[0]]
                    arc = "" if section == "LATENCY" else " (" + (", ".join(named) or "no arc") + ")"
                    entry = (abs(difference), difference, key + arc, mode, corner, flat_value, model_value)
                    if largest is None or entry[0] > largest[0]:
                        largest = entry
                    if abs(difference) > arguments.limit:
                        check.line(f"over {mode} {corner} {kind} {key}{arc}: model {model_value:.4f} ns, flat "
                                   f"{flat_value:.4f} ns, {difference:+.4f} ns")
                        misses.setdefault(kind, []).append(entry)
                if largest is None:
                    raise Failed(f"nothing to compare for {kind} in {mode} at {corner}")
                check.line(f"largest {mode} {corner} {kind}: {largest[1]:+.4f} ns at {largest[2]} "
                           f"(flat {largest[5]:.4f}, model {largest[6]:.4f}, {counted} compared)")
                if worst[kind] is None or largest[0] > worst[kind][0]:
                    worst[kind] = largest
        for kind, entry in worst.items():
            check.line(f"largest {kind}: {entry[1]:+.4f} ns at {entry[2]} in {entry[3]} at {entry[4]}")
        for kind, entries in misses.items():
            entry = max(entries)
            check.judge(False, f"{kind}: {len(entries)} over {arguments.limit:.3f} ns",
                        f"{kind} differs by more than {arguments.limit:.3f} ns at {len(entries)} ports, by "
                        f"{entry[1]:+.3f} ns at {entry[2]} in {entry[3]} at {entry[4]}")


if __name__ == "__main__":
    main()
