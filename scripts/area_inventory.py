#!/usr/bin/env python3
"""Cells and area of a routed build by the flow step that added them, with their power on the workload, held
to sign-off's cell count and area."""

import argparse
import collections
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import read_activity, read_instances, table  # noqa: E402

# Stage databases in flow order, with the flow script that made each one
STAGES = [
    ("floorplan", "floorplan.tcl"),
    ("scan", "scan.tcl"),
    ("pdn", "pdn.tcl"),
    ("place", "place.tcl"),
    ("cts_tree", "cts.tcl"),
    ("cts", "post_cts.tcl"),
    ("grt", "grt.tcl"),
    ("grt_clock", "clock_route.tcl"),
    ("grt_clock_pads", "clock_pads.tcl"),
    ("grt_shift", "shift_hold.tcl"),
    ("route", "drt.tcl"),
    ("eco_shift", "eco.tcl shift"),
    ("eco", "eco.tcl func"),
]
ANTENNA_STAGE = ("antenna", "antenna.tcl")
STAGE_TITLE = {"place": "placement", "cts_tree": "clock tree", "cts": "post-CTS repair", "grt": "global route",
               "grt_shift": "shift hold", "route": "detailed route", "eco_shift": "ECO shift", "eco": "ECO func",
               "antenna": "antenna stage"}

# Names that the resizer gives the cells it inserts, by the step behind each
RESIZER_STEPS = [
    (r"place\d+$", "repair_design in timing-driven placement"),
    (r"fanout\d+$", "repair_design: fanout"),
    (r"wire\d+$", "repair_design: long wire"),
    (r"max_length\d+$", "repair_design: long wire"),
    (r"load_slew\d+$", "repair_design: slew"),
    (r"max_cap\d+$", "repair_design: capacitance"),
    (r"(rebuffer|split|clone)\d+$", "setup repair"),
    (r"hold\d+$", "hold repair"),
]

# Cells that the clock tree stage makes by name (flow/cts.tcl), and the tree builder's own
CLOCK_TREE_STEPS = [
    (r"u_clk_trunk_mux_", "clock tree: test clock branches"),
    (r"u_clk_trunk_", "clock tree: trunk"),
    (r"clkbuf_leaf_", "clock tree: leaf buffers"),
    (r"clkbuf_", "clock tree: upper levels"),
    (r"clk_split_", "clock tree: root splits"),
    (r"clk_leaf_", "clock tree: isolated loads"),
    (r"clk_(free_)?delay_", "clock tree: balance delay"),
    (r"clk_test_delay_", "clock tree: test clock delay"),
    (r"clkload", "clock tree: dummy loads"),
    (r"wire\d+$", "clock tree: long wire repair"),
]

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
LOCKUP = re.compile(r"u_scan_lockup_\d+_\d+$")


def fail(message):
    print(f"FAIL  {message}")
    print("area_inventory: FAIL")
    sys.exit(1)


def read_rows(path, columns):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                fail(f"{path}:{number}: unparsed line")
            rows.append([field.replace("\\", "") for field in fields])
    if not rows:
        fail(f"{path} is empty")
    return rows


def read_netlist(netlist, statistics):
    """Instance and master of every cell of the synthesized netlist, counted against Yosys's statistics"""
    cells = {}
    pattern = re.compile(r"^\s+(\w+)\s+\\?(\S+)\s*\($")
    for path in (netlist, statistics):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                cells[match.group(2)] = match.group(1)
    counts = re.findall(r"^\s+(\d+)\s+\S+\s+cells$", open(statistics).read(), re.M)
    if len(counts) != 1:
        fail(f"{statistics}: no cell count")
    if int(counts[0]) != len(cells):
        fail(f"{netlist}: {len(cells)} cells read, {statistics} gives {counts[0]}")
    return cells


def read_diode_passes(logs):
    """Diodes placed by flow/antenna_diodes.tcl, pass by pass in the order of the logs"""
    passes = []
    for log in ("grt", "shift_hold"):
        path = os.path.join(logs, f"{log}.log")
        if not os.path.isfile(path):
            fail(f"missing {path}")
        for line in open(path):
            match = re.match(r"Antenna diodes (.+): (\d+) at a ratio above", line)
            if match:
                passes.append((log, match.group(1), int(match.group(2))))
    return passes


def family(master):
    match = re.match(r"(sg13g2_\w+?)_(\d+)$", master)
    return (match.group(1), int(match.group(2))) if match else (master, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of scripts/area_inventory.tcl's tables")
    parser.add_argument("--flow", required=True, help="flow build folder, build/flow")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, build/signoff/chenille")
    parser.add_argument("--report", help="sign-off's report.json, by default the one in --signoff")
    parser.add_argument("--out", required=True, help="the tables, as reStructuredText")
    parser.add_argument("--groups-out", help="writes each counted cell's group here")
    parser.add_argument("--run", required=True, help="name of the run, for the headings")
    arguments = parser.parse_args()
    out = open(arguments.out, "w")

    # Inputs
    stages = {}
    stage_list = STAGES + ([ANTENNA_STAGE] if os.path.isfile(os.path.join(arguments.flow, "antenna.odb")) else [])
    for stage, script in stage_list:
        stages[stage] = dict(read_rows(os.path.join(arguments.tables, f"stage_{stage}.tsv"), 2))
    masters = {name: (kind, float(area)) for name, kind, area in
               read_rows(os.path.join(arguments.tables, "masters.tsv"), 3)}
    cells = {}
    for name, master, kind, area, signal, gate, slack in read_rows(os.path.join(arguments.tables, "cells.tsv"), 7):
        cells[name] = {"master": master, "kind": kind, "area": float(area), "signal": signal == "1", "gate": gate,
                       "slack": float(slack) if slack else None}
    nets = read_rows(os.path.join(arguments.tables, "nets.tsv"), 3)
    synthesized = read_netlist(os.path.join(arguments.flow, "synth", "chenille_chip.v"),
                               os.path.join(arguments.flow, "synth", "stat.txt"))
    diode_passes = read_diode_passes(os.path.join(arguments.flow, "logs"))
    report_path = arguments.report or os.path.join(arguments.signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"missing {report_path}")
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    for key in ("placed_cells", "cell_area_um2", "power_mw"):
        if key not in figures:
            fail(f"{report_path} has no {key}")
    power = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))

    # The database must be the one that sign-off judged
    final_db = os.path.join(arguments.flow, "final", "chenille_chip.odb")
    recorded = report.get("inputs", {}).get("build/flow/final/chenille_chip.odb")
    if recorded is None:
        fail(f"{report_path} records no checksum of the final database")
    digest = hashlib.sha256()
    with open(final_db, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        fail(f"{final_db} is not the database that sign-off judged")

    # Connectivity: each pin's net, each net's driver and loads
    drivers = {}
    loads = {}
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(dict)
    for net, driver_list, load_list in nets:
        drivers[net] = driver_list.split()
        loads[net] = load_list.split()
        for pin in drivers[net]:
            instance, _, port = pin.rpartition("/")
            outputs[instance].append((port, net))
        for pin in loads[net]:
            instance, _, port = pin.rpartition("/")
            inputs[instance][port] = net

    # Counted cells, as sign-off counts them: row cells with a signal pin
    counted = {name: cell for name, cell in cells.items() if cell["kind"].startswith("CORE") and cell["signal"]}
    left_out = collections.Counter(cell["kind"] for name, cell in cells.items() if name not in counted)

    # The stage that first holds each cell
    order = [stage for stage, script in stage_list]

    def first_stage(name):
        if name in synthesized:
            return "synth"
        for stage in order:
            if name in stages[stage]:
                return stage
        return "final"

    # Diode passes by number range: each pass numbers on from the last
    diode_ranges = []
    start = 0
    for log, label, count in diode_passes:
        diode_ranges.append((start, start + count, log, label))
        start += count
    placed_diodes = [name for name in counted if re.match(r"antenna_input_\d+$", name)]
    if len(placed_diodes) != start:
        fail(f"the logs report {start} diodes placed by the flow's query, the database holds {len(placed_diodes)}")
    routed_diodes = [name for name in counted if re.match(r"antenna_routed_\d+$", name)]
    if routed_diodes and "antenna" not in stages:
        fail(f"{len(routed_diodes)} diodes from the routed wires, and no antenna.odb in {arguments.flow}")

    # Scan paths: a hold cell whose loads, through buffers, are scan inputs and lockup latches alone
    def is_buffer(instance):
        return instance in cells and BUFFER.match(cells[instance]["master"]) is not None

    def terminals(instance):
        found = []
        queue = [net for port, net in outputs[instance]]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for pin in loads[net]:
                load, _, port = pin.rpartition("/")
                if is_buffer(load):
                    queue.extend(next_net for next_port, next_net in outputs[load])
                else:
                    found.append((load, port))
        return found

    def source(instance):
        while True:
            net = inputs[instance].get("A")
            if net is None or not drivers[net]:
                return ("none", "")
            pin = drivers[net][0]
            if pin.startswith("port:"):
                return (pin, "")
            driver, _, port = pin.rpartition("/")
            if not is_buffer(driver):
                return (driver, port)
            instance = driver

    def hold_path(name):
        ends = terminals(name)
        scan = ends and all(port == "SCD" or (LOCKUP.match(load) and port == "D") for load, port in ends)
        driver, port = source(name)
        from_pad = driver.startswith("port:") or driver.startswith("u_pad_") or driver.startswith("scan_in_split_")
        if not scan:
            return "functional, from an input pad" if from_pad else "functional, from a cell"
        if LOCKUP.match(driver):
            return "scan, lockup latch to flop"
        if any(LOCKUP.match(load) for load, port in ends):
            return "scan, flop to lockup latch"
        if from_pad:
            return "scan, from a scan input pad"
        return "scan, flop to flop"

    # Group of each counted cell
    groups = {}
    rank = {}
    hold_paths = {}
    unknown = []
    for name, cell in counted.items():
        stage = first_stage(name)
        master = cell["master"]
        group = None
        if stage == "synth":
            original = synthesized[name]
            if BUFFER.match(original):
                group = "synthesis: buffers"
            elif original.startswith("sg13g2_df") or original.startswith("sg13g2_sdf"):
                group = "synthesis: flip-flops"
            else:
                group = "synthesis: logic"
        elif stage == "floorplan" and master.startswith("sg13g2_tie"):
            group = "floorplan: tie cells"
        elif stage == "place" and LOCKUP.match(name):
            group = "scan: lockup latches"
        elif stage == "place" and re.match(r"u_scan_lockup_\d+_\d+_tie$", name):
            group = "scan: lockup latch tie cells"
        elif stage == "cts_tree":
            group = next((label for pattern, label in CLOCK_TREE_STEPS if re.match(pattern, name)), None)
        elif re.match(r"antenna_input_\d+$", name):
            number = int(name.rpartition("_")[2])
            log, label = next((log, label) for low, high, log, label in diode_ranges if low <= number < high)
            group = f"antenna diodes {label}"
        elif stage in ("route", "antenna") and re.match(r"antenna_routed_\d+$", name):
            group = f"antenna diodes from the routed wires, {STAGE_TITLE[stage]}"
        elif re.match(r"ANTENNA_\d+$", name) and stage in STAGE_TITLE:
            group = f"{STAGE_TITLE[stage]}: repair_antennas diodes"
        elif stage == "grt_shift" and re.match(r"scan_in_split_\d+$", name):
            group = "shift hold: scan input splits"
        elif stage in STAGE_TITLE:
            step = next((label for pattern, label in RESIZER_STEPS if re.match(pattern, name)), None)
            if step == "hold repair":
                hold_paths[name] = hold_path(name)
                step = f"hold repair, {'scan' if hold_paths[name].startswith('scan') else 'functional'} paths"
            if step:
                group = f"{STAGE_TITLE[stage]}: {step}"
        if group is None:
            unknown.append(f"{name} ({master}, first in {stage})")
        groups[name] = group
        rank.setdefault(group, (["synth"] + order + ["final"]).index(stage))
    if unknown:
        fail(f"{len(unknown)} cells of no known step, first {unknown[:5]}")

    # Totals against sign-off
    total_cells = len(counted)
    total_area = sum(cell["area"] for cell in counted.values())
    total_power = sum(row[4] for row in power.values())
    if abs(total_power * 1e3 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"power/instances.tsv adds up to {total_power * 1e3:.2f} mW, report.json has {figures['power_mw']:.2f}")
    missing_power = [name for name in counted if name not in power]
    if missing_power:
        fail(f"{len(missing_power)} cells have no power, first {missing_power[:5]}")

    def toggles(name):
        return any(activity.get(f"{name}.{port}", (0.0, 0.0))[0] > 0 for port, net in outputs[name])

    summary = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name, group in groups.items():
        entry = summary[group]
        entry[0] += 1
        entry[1] += counted[name]["area"]
        entry[2] += power[name][4]
        entry[3] += toggles(name)

    def rows_of(entries):
        return [[group, entry[0], f"{entry[1]:,.0f}", f"{100 * entry[1] / total_area:.2f}", f"{entry[2] * 1e3:.2f}",
                 f"{entry[3]}"] for group, entry in entries]

    headings = ["group", "cells", "area um2", "% of cell area", "power mW", "cells toggling"]
    out.write(f"Cells by the step that added them, {arguments.run}\n\n")
    out.write(table(headings, rows_of(sorted(summary.items(), key=lambda item: (rank[item[0]], -item[1][1])))))
    out.write("\n")

    # By cause, over the stages
    def cause(group):
        if group.startswith("antenna diodes") or "repair_antennas" in group:
            return "antenna diodes"
        if group.startswith("clock tree: "):
            return "clock tree"
        if "hold repair, scan" in group or group == "shift hold: scan input splits":
            return "hold repair, scan paths"
        if "hold repair, functional" in group:
            return "hold repair, functional paths"
        if "setup repair" in group:
            return "setup repair"
        if "repair_design" in group:
            return "repair_design (slew, capacitance, fanout, long wires)"
        return group

    causes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for group, entry in summary.items():
        merged = causes[cause(group)]
        for index in range(4):
            merged[index] += entry[index]
    counted_power = sum(entry[2] for entry in causes.values())
    out.write(f"Cells by cause, {arguments.run}\n\n")
    rows = rows_of(sorted(causes.items(), key=lambda item: -item[1][1]))
    rows.append(["total", total_cells, f"{total_area:,.0f}", "100.00",
                 f"{counted_power * 1e3:.2f}", ""])
    out.write(table(headings, rows))
    others = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items()))
    out.write(f"\nThe counted cells are row cells with a signal pin, as sign-off counts them. Left out: {others}. "
              f"Macros and pads take {(total_power - counted_power) * 1e3:.2f} mW of the "
              f"{total_power * 1e3:.2f} mW.\n\n")

    # Hold cells by path
    out.write(f"Hold cells by path, {arguments.run}\n\n")
    paths = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name, path in hold_paths.items():
        entry = paths[(groups[name].partition(":")[0], path)]
        entry[0] += 1
        entry[1] += counted[name]["area"]
        entry[2] += power[name][4]
        entry[3] += toggles(name)
    rows = [[stage, path, entry[0], f"{entry[1]:,.0f}", f"{entry[2] * 1e3:.3f}", entry[3]]
            for (stage, path), entry in sorted(paths.items())]
    out.write(table(["stage", "path", "cells", "area um2", "power mW", "cells toggling"], rows) + "\n")

    # Repair buffers by the driver of the net they buffer
    out.write(f"repair_design buffers by the driver of the buffered net, {arguments.run}\n\n")
    buffered = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name, group in groups.items():
        if cause(group) != "repair_design (slew, capacitance, fanout, long wires)":
            continue
        driver, port = source(name)
        if driver.startswith("u_pad_") and driver.endswith("_scan_en"):
            kind = "scan_en pad"
        elif driver.startswith("u_pad_") or driver.startswith("port:"):
            kind = "other pads"
        elif LOCKUP.match(driver):
            kind = "lockup latches"
        elif driver in cells and re.match(r"sg13g2_s?df", cells[driver]["master"]):
            kind = "flip-flops"
        else:
            kind = "logic"
        entry = buffered[(group.partition(":")[0], kind)]
        entry[0] += 1
        entry[1] += counted[name]["area"]
        entry[2] += power[name][4]
        entry[3] += toggles(name)
    rows = [[stage, kind, entry[0], f"{entry[1]:,.0f}", f"{entry[2] * 1e3:.2f}", entry[3]]
            for (stage, kind), entry in sorted(buffered.items(), key=lambda item: -item[1][1])]
    out.write(table(["stage", "driver", "cells", "area um2", "power mW", "cells toggling"], rows) + "\n")

    # Diodes by the pin they protect
    out.write(f"Antenna diodes by stage and protected pin, {arguments.run}\n\n")
    diodes = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, group in groups.items():
        if cause(group) != "antenna diodes":
            continue
        gate = counted[name]["gate"]
        instance = gate.rpartition("/")[0]
        entry = diodes[group]
        if not gate:
            entry[2] += 1
        elif instance in cells and cells[instance]["kind"] == "BLOCK":
            entry[0] += 1
        else:
            entry[1] += 1
        entry[3] += counted[name]["area"]
    rows = [[group, entry[0], entry[1], entry[2], f"{entry[3]:,.0f}"] for group, entry in diodes.items()]
    out.write(table(["diodes", "SRAM pins", "cell inputs", "no recorded gate", "area um2"], rows) + "\n")

    # Cells whose master changed from one stage to the next, among the cells of both
    out.write(f"Cells resized between stages, {arguments.run}\n\n")
    rows = []
    previous_name, previous = "synthesis", synthesized
    for stage, script in STAGES + [("final", "final.tcl")]:
        current = stages[stage] if stage != "final" else {name: cell["master"] for name, cell in cells.items()}
        changed = [(name, previous[name], master) for name, master in current.items()
                   if name in previous and previous[name] != master and masters[master][0] == "CORE"]
        growth = sum(masters[new][1] - masters[old][1] for name, old, new in changed)
        upsized = sum(masters[new][1] > masters[old][1] for name, old, new in changed)
        rows.append([f"{previous_name} to {stage}", script, len(changed), upsized, f"{growth:+,.0f}"])
        previous_name, previous = stage, current
    out.write(table(["stages", "script", "cells resized", "of them larger", "area change um2"], rows) + "\n")

    # Drive above the smallest of each function, by slack through the cell at the slow corner
    smallest = {}
    for name, (kind, area) in masters.items():
        base, drive = family(name)
        if kind == "CORE" and drive is not None and (base not in smallest or drive < smallest[base][0]):
            smallest[base] = (drive, area)
    bins = ["no timed path", "slack above 1 ns", "slack 0.3 to 1 ns", "slack below 0.3 ns"]
    sizing = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, cell in counted.items():
        kind = cause(groups[name])
        if kind in ("clock tree", "antenna diodes") or "tie cells" in kind:
            continue
        base, drive = family(cell["master"])
        if drive is None or base not in smallest or drive == smallest[base][0]:
            continue
        slack = cell["slack"]
        if slack is None:
            label = "no timed path"
        elif slack > 1.0:
            label = "slack above 1 ns"
        elif slack > 0.3:
            label = "slack 0.3 to 1 ns"
        else:
            label = "slack below 0.3 ns"
        entry = sizing[(kind, label)]
        entry[0] += 1
        entry[2] += cell["area"] - smallest[base][1]
    rows = [[kind, label, entry[0], f"{entry[2]:,.0f}"] for (kind, label), entry in
            sorted(sizing.items(), key=lambda item: (item[0][0], bins.index(item[0][1])))]
    rows.append(["total", "", sum(entry[0] for entry in sizing.values()),
                 f"{sum(entry[2] for entry in sizing.values()):,.0f}"])
    out.write(f"Cells above the smallest drive of their function, {arguments.run} (estimate)\n\n")
    out.write(table(["group", "worst setup slack through the cell, func slow", "cells", "area over smallest um2"],
                    rows))
    out.write("\nThe area is what the smallest drive of each function would save if timing allowed it; it is an "
              "upper bound, not a result of resizing.\n\n")

    if arguments.groups_out:
        with open(arguments.groups_out, "w") as stream:
            stream.write("instance\tgroup\tcause\n")
            for name in sorted(groups):
                stream.write(f"{name}\t{groups[name]}\t{cause(groups[name])}\n")

    # Reconciliation
    out.close()
    print(f"{arguments.run}: {total_cells} cells of {total_area:.2f} um2, {total_power * 1e3:.2f} mW; sign-off "
          f"{figures['placed_cells']} cells of {figures['cell_area_um2']:.2f} um2; tables in {arguments.out}")
    if total_cells != figures["placed_cells"] or abs(total_area - figures["cell_area_um2"]) > 0.01:
        print(f"FAIL  {total_cells} cells of {total_area:.2f} um2 against sign-off's {figures['placed_cells']} cells "
              f"of {figures['cell_area_um2']:.2f} um2")
        print("area_inventory: FAIL")
        sys.exit(1)
    print("area_inventory: PASS")


if __name__ == "__main__":
    main()
