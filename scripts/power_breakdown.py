#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

UNIT_RULES = {
    "track_quad": [
        (r"u_track\d/u_correlator/", "sync_correlator"),
        (r"u_track\d/u_loop/", "loop_filter"),
        (r"u_track\d/u_sequencer/", "dropout_sequencer"),
        (r"u_track\d/u_writer/", "queue_writer"),
        (r"u_track\d/u_sram/", "SRAMs"),
        (r"u_track\d/", "track_channel"),
        (r"u_registers/", "track_registers"),
        (r"u_read_port/", "read_port"),
    ],
    "deskew_top": [
        (r"u_velocity_estimator/", "velocity_estimator"),
        (r"u_aligner/", "aligner"),
        (r"u_column_merge/", "column_merge"),
        (r"(u_register_ring|u_bridge_trk|u_bridge_fmt)/", "register ring and bridges"),
        (r"(u_clock_mux|u_select_hold|u_scan_mux_\w+)/", "clock muxes and select hold"),
        (r"u_position_snapshot/", "position_snapshot"),
        (r"(u_reset_\w+|u_trk_state|u_fmt_state|u_sync_\w+)/", "reset synchronizers and domain state"),
        (r"u_quad\d$", "partitions"),
    ],
}

GROUP_NAMES = {
    "clock": "clock network",
    "register_clock": "register clock pins",
    "register": "registers",
    "logic": "combinational logic",
    "sram": "SRAMs",
    "port_buffer": "port buffers",
    "buffer": "other buffers",
    "partition": "partitions",
    "physical": "physical cells",
}

# The sample clock reaches the track logic only through the clock mux, so both pad clocks count as clk_trk.
CLOCK_ALIASES = {"clk_nat": "clk_trk", "clk_leg": "clk_trk"}

SHARED = "shared"


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path):
    if not path.is_file():
        fail(f"missing {path}")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_summary(path):
    if not path.is_file():
        fail(f"missing {path}")
    summary = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        summary[key] = value
    return summary


def port_clocks(sdc_path):
    if not sdc_path.is_file():
        fail(f"missing {sdc_path}")
    text = sdc_path.read_text().replace("\\\n", " ")
    clocks = defaultdict(set)
    for line in text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        clock = re.search(r"-clock \[get_clocks \{?([^\]\}\s]+)\}?\]", line)
        ports = re.search(r"\[get_ports \{([^\}]*)\}\]\s*$", line) or re.search(r"\[get_ports (\S+)\]\s*$", line)
        if clock and ports:
            for port in ports.group(1).split():
                clocks[port].add(CLOCK_ALIASES.get(clock.group(1), clock.group(1)))
    return {port: ",".join(sorted(names)) for port, names in clocks.items()}


def domain_label(clocks):
    if clocks in ("", "-"):
        return "none"
    names = sorted({CLOCK_ALIASES.get(name, name) for name in clocks.split(",")})
    return " + ".join(names)


def unit_by_name(level, name):
    for pattern, unit in UNIT_RULES.get(level, []):
        if re.match(pattern, name):
            return unit
    return None


def majority(counts, strict):
    total = sum(counts.values())
    if total == 0:
        return None
    best, count = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0]
    if strict and 2 * count <= total:
        return SHARED
    return best


def topological(nodes, edges):
    # Kahn's order over the given edges; nodes on a loop come last in any order.
    indegree = Counter()
    for source in nodes:
        for target in edges.get(source, ()):
            indegree[target] += 1
    queue = deque(node for node in nodes if indegree[node] == 0)
    order = []
    while queue:
        node = queue.popleft()
        order.append(node)
        for target in edges.get(node, ()):
            indegree[target] -= 1
            if indegree[target] == 0:
                queue.append(target)
    seen = set(order)
    order.extend(node for node in nodes if node not in seen)
    return order


def count_by(bits, masks):
    return Counter({label: (bits & mask).bit_count() for label, mask in masks.items() if bits & mask})


def simple_table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(
            text.ljust(width) if column == 0 else text.rjust(width)
            for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value, digits=3):
    text = f"{value * 1e3:.{digits}f}"
    return text.lstrip("-") if float(text) == 0 else text


def power_rows(totals, total_power, cell_count, order=None):
    keys = order if order else sorted(totals, key=lambda key: -totals[key]["total"])
    rows = []
    for key in keys:
        if key not in totals:
            continue
        entry = totals[key]
        rows.append([key, entry["cells"], milliwatts(entry["internal"]), milliwatts(entry["switching"]),
                     milliwatts(entry["leakage"], 4), milliwatts(entry["total"]),
                     f"{100 * entry['total'] / total_power:.1f}" if total_power else "-"])
    rows.append(["total", cell_count,
                 f"{sum(entry['internal'] for entry in totals.values()) * 1e3:.3f}",
                 f"{sum(entry['switching'] for entry in totals.values()) * 1e3:.3f}",
                 f"{sum(entry['leakage'] for entry in totals.values()) * 1e3:.4f}",
                 f"{sum(entry['total'] for entry in totals.values()) * 1e3:.3f}", "100.0"])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Power by group, clock domain and unit from power_breakdown.tcl")
    parser.add_argument("folder", type=Path, help="POWER_OUT of power_breakdown.tcl")
    parser.add_argument("--level", required=True, choices=sorted(UNIT_RULES))
    parser.add_argument("--signoff-report", type=Path, help="report.json of the sign-off run of the level")
    parser.add_argument("--partition-table", type=Path, help="instances.tsv of the partition's own breakdown")
    parser.add_argument("--output", type=Path, help="reStructuredText file, by default breakdown.rst in the folder")
    args = parser.parse_args()

    folder = args.folder
    summary = read_summary(folder / "summary.tsv")
    instances = read_tsv(folder / "instances.tsv")
    pins = read_tsv(folder / "pins.tsv")
    ports = read_tsv(folder / "ports.tsv")
    macro_outputs = read_tsv(folder / "macro_outputs.tsv")
    register_clock = {row["instance"]: row for row in read_tsv(folder / "register_clock.tsv")}
    sdc_clocks = port_clocks(folder / "mode.sdc")
    if not instances:
        fail(f"{folder / 'instances.tsv'} holds no instance")
    if int(summary.get("matched_names", "0")) == 0:
        fail("no activity name matched the design")

    # partition power from its own run
    # The partition's Liberty view holds no power, so each copy is given the partition's own total.
    partition_power = None
    if any(row["group"] == "partition" for row in instances):
        if args.partition_table is None:
            fail("the level holds partitions, so --partition-table is needed")
        partition_rows = read_tsv(args.partition_table)
        if not partition_rows:
            fail(f"{args.partition_table} holds no instance")
        partition_power = {key: sum(float(row[key]) for row in partition_rows)
                           for key in ("internal", "switching", "leakage", "total")}

    # netlist
    cells = {row["instance"]: row for row in instances}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for row in pins:
        if row["direction"] == "output":
            drivers[row["net"]].append((row["instance"], row["pin"]))
            outputs[row["instance"]].append(row["net"])
        else:
            loads[row["net"]].append((row["instance"], row["clock"] == "clock"))
            inputs[row["instance"]].append((row["net"], row["clock"] == "clock"))
    port_nets = set()
    for row in ports:
        port_nets.add(row["net"])
        if row["direction"] == "input":
            drivers[row["net"]].append((f"port:{row['port']}", ""))
        else:
            loads[row["net"]].append((f"port:{row['port']}", False))

    # groups
    for name, row in cells.items():
        if row["group"] == "buffer":
            nets = outputs[name] + [net for net, _ in inputs[name]]
            if any(net in port_nets for net in nets):
                row["group"] = "port_buffer"
        row["unit_by_name"] = unit_by_name(args.level, name)
        if row["group"] == "register" and row["unit_by_name"] is None:
            row["unit_by_name"] = f"{args.level} own registers"
        if args.level == "deskew_top" and row["group"] == "port_buffer":
            row["unit_by_name"] = "port buffers"

    stops = {name for name, row in cells.items() if row["group"] in ("register", "sram", "partition", "clock")}
    walked = [name for name, row in cells.items() if name not in stops]

    # stop points as bits
    macro_clock = {(row["instance"], row["pin"]): row["clock"] for row in macro_outputs}
    bit_of = {}
    bit_domain = {}
    bit_unit = {}

    def bit(token, domain, unit):
        if token not in bit_of:
            bit_of[token] = 1 << len(bit_of)
            bit_domain[token] = domain
            bit_unit[token] = unit
        return bit_of[token]

    def source_bits(net):
        found = 0
        for driver, pin in drivers.get(net, ()):
            if driver.startswith("port:"):
                port = driver[5:]
                found |= bit(driver, sdc_clocks.get(port, "port"), None)
            elif driver in stops:
                row = cells[driver]
                clocks = macro_clock.get((driver, pin), row["domain"]) if row["group"] in ("sram", "partition") \
                    else row["domain"]
                found |= bit((driver, pin), domain_label(clocks), row["unit_by_name"])
        return found

    # clock domains by the registers in the fan-in
    fanin_edges = defaultdict(list)
    for name in walked:
        for net, _ in inputs[name]:
            for driver, _ in drivers.get(net, ()):
                if driver in cells and driver not in stops:
                    fanin_edges[driver].append(name)
    fanin = {}
    for name in topological(walked, fanin_edges):
        bits = 0
        for net, _ in inputs[name]:
            bits |= source_bits(net)
            for driver, _ in drivers.get(net, ()):
                bits |= fanin.get(driver, 0)
        fanin[name] = bits
    domain_masks = defaultdict(int)
    for token, mask in bit_of.items():
        domain_masks[bit_domain[token]] |= mask
    for name in walked:
        row = cells[name]
        row["domain_final"] = majority(count_by(fanin[name], domain_masks), strict=False) or "none"
    for name in stops:
        cells[name]["domain_final"] = domain_label(cells[name]["domain"])

    # units by the registers in the fan-out
    # A named cell ends the walk too, because its unit is known.
    def is_end(name):
        return name in stops or cells[name]["unit_by_name"] is not None

    fanout_edges = defaultdict(list)
    for name in walked:
        for net in outputs[name]:
            for load, _ in loads.get(net, ()):
                if load in cells and not is_end(load):
                    fanout_edges[load].append(name)
    fanout = {}
    for name in topological(walked, fanout_edges):
        bits = 0
        for net in outputs[name]:
            for load, _ in loads.get(net, ()):
                if load.startswith("port:"):
                    bits |= bit(load, "port", None)
                elif load in cells and is_end(load):
                    bits |= bit((load, "unit"), cells[load]["domain_final"], cells[load]["unit_by_name"])
                else:
                    bits |= fanout.get(load, 0)
        fanout[name] = bits

    # clock network by the registers that it clocks
    tree = [name for name in stops if cells[name]["group"] == "clock"]
    tree_edges = defaultdict(list)
    for name in tree:
        for net in outputs[name]:
            for load, _ in loads.get(net, ()):
                if load in cells and cells[load]["group"] == "clock":
                    tree_edges[load].append(name)
    sinks = {}
    for name in topological(tree, tree_edges):
        bits = 0
        for net in outputs[name]:
            for load, clock_pin in loads.get(net, ()):
                if load not in cells:
                    continue
                group = cells[load]["group"]
                if group == "clock":
                    bits |= sinks.get(load, 0)
                elif group in ("register", "sram", "partition") or clock_pin:
                    bits |= bit((load, "unit"), cells[load]["domain_final"], cells[load]["unit_by_name"])
        sinks[name] = bits

    unit_masks = defaultdict(int)
    for token, mask in bit_of.items():
        if bit_unit[token] is not None:
            unit_masks[bit_unit[token]] |= mask
    for name, row in cells.items():
        if row["unit_by_name"] is not None:
            row["unit_final"] = row["unit_by_name"]
        elif row["group"] == "physical":
            row["unit_final"] = GROUP_NAMES["physical"]
        elif row["group"] == "clock":
            row["unit_final"] = majority(count_by(sinks.get(name, 0), unit_masks), strict=True) or SHARED
        elif name in fanout:
            row["unit_final"] = majority(count_by(fanout[name], unit_masks), strict=True) \
                or majority(count_by(fanin[name], unit_masks), strict=True) or SHARED
        else:
            row["unit_final"] = SHARED

    # sums
    by_group = defaultdict(lambda: Counter())
    by_domain = defaultdict(lambda: Counter())
    by_unit = defaultdict(lambda: Counter())
    for name, row in cells.items():
        power = {key: float(row[key]) + 0.0 for key in ("internal", "switching", "leakage", "total")}
        if row["group"] == "partition":
            power = dict(partition_power)
        row.update({key: f"{value:.6e}" for key, value in power.items()})
        if row["group"] == "register" and name in register_clock:
            clock_part = {key: float(register_clock[name][key]) for key in power}
            rest = {key: power[key] - clock_part[key] for key in power}
            by_group[GROUP_NAMES["register_clock"]].update(clock_part)
            by_group[GROUP_NAMES["register_clock"]]["cells"] += 1
            by_group[GROUP_NAMES["register"]].update(rest)
            by_group[GROUP_NAMES["register"]]["cells"] += 1
        else:
            by_group[GROUP_NAMES[row["group"]]].update(power)
            by_group[GROUP_NAMES[row["group"]]]["cells"] += 1
        by_domain[row["domain_final"]].update(power)
        by_domain[row["domain_final"]]["cells"] += 1
        by_unit[row["unit_final"]].update(power)
        by_unit[row["unit_final"]]["cells"] += 1
    by_group = {key: value for key, value in by_group.items() if value["cells"] or value["total"]}
    for table in (by_group, by_domain, by_unit):
        for entry in table.values():
            for key in ("cells", "internal", "switching", "leakage", "total"):
                entry.setdefault(key, 0)
    total_power = sum(entry["total"] for entry in by_group.values())

    # per-instance result
    with (folder / "instances_classified.tsv").open("w") as handle:
        columns = ["instance", "cell", "group", "domain", "unit", "internal", "switching", "leakage", "total"]
        handle.write("\t".join(columns) + "\n")
        for name, row in cells.items():
            handle.write("\t".join([name, row["cell"], row["group"], row["domain_final"], row["unit_final"],
                                    row["internal"], row["switching"], row["leakage"], row["total"]]) + "\n")

    # report
    headers = ["", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    group_order = [GROUP_NAMES[key] for key in
                   ("partition", "clock", "register_clock", "register", "logic", "sram", "port_buffer", "buffer",
                    "physical")]
    title = f"Power breakdown of {args.level}"
    text = [title, "=" * len(title), ""]
    text.append(
        f"The database is {summary['database']}, with parasitics {summary['parasitics']}, read with the constraints "
        f"{summary['constraints']} and {summary.get('clocks', 'propagated')} clocks at the typical corner (1.20 V, 25 C). The activity is the workload run's "
        f"{summary['activity']}, of whose {summary['activity_names']} names {summary['matched_names']} match a pin "
        f"or port. Of {summary['signal_pins']} signal pins, {summary['clock_pins']} take their clock's activity from "
        f"the constraints and {summary['unannotated_pins']} have no annotation (unannotated.txt).")
    if partition_power is not None:
        text.append("")
        text.append(
            f"The partition views hold no power, so each partition is given the total of the partition's own "
            f"breakdown ({partition_power['total'] * 1e3:.3f} mW, {args.partition_table}).")
    text += ["", "By group", "--------", "", simple_table(headers, power_rows(by_group, total_power, len(cells), group_order))]
    text += ["", "Register clock pins is the registers' power with every pin but the clock held at density 0."]
    text += ["", "By clock domain", "---------------", "", simple_table(headers, power_rows(by_domain, total_power, len(cells)))]
    text += ["", "By unit", "-------", "", simple_table(headers, power_rows(by_unit, total_power, len(cells)))]

    comparison = [["this breakdown", f"{total_power * 1e3:.3f}", ""]]
    if args.signoff_report:
        if not args.signoff_report.is_file():
            fail(f"missing {args.signoff_report}")
        figures = json.loads(args.signoff_report.read_text()).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{args.signoff_report} holds no power_mw")
        signoff = float(figures["power_mw"])
        difference = total_power * 1e3 - signoff
        comparison.append(["sign-off power_mw", f"{signoff:.3f}", ""])
        comparison.append(["difference", f"{difference:+.3f}", f"{100 * difference / signoff:+.2f}"])
    text += ["", "Total", "-----", "", simple_table(["", "mW", "%"], comparison), ""]

    report = "\n".join(text)
    output = args.output or folder / "breakdown.rst"
    output.write_text(report)
    print(report)


if __name__ == "__main__":
    main()
