#!/usr/bin/env python3
"""Clock latency by clock gate, and the clock path of chosen sinks stage by stage, from clock_stages.tcl."""

import argparse
import collections
import statistics
import sys

GATES = ("sg13g2_slgcp_1", "sg13g2_mux2_2")


def read_stages(path):
    paths = collections.defaultdict(list)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL  {path}:{number}: unparsed line")
            sink, pin, cell, arrival = fields
            paths[sink].append((pin, cell, float(arrival)))
    if not paths:
        sys.exit(f"FAIL  {path} holds no clock path")
    return paths


def gate_of(rows):
    """The last clock gate or mux on the path, with its input and output arrivals"""
    found = ("free tree", None, None)
    for index, (pin, cell, arrival) in enumerate(rows[:-1]):
        if cell in GATES and rows[index + 1][0].startswith(pin.rsplit("/", 1)[0] + "/"):
            found = (pin.rsplit("/", 1)[0], arrival, rows[index + 1][2])
    return found


def by_gate(paths):
    groups = collections.defaultdict(list)
    edges = {}
    for rows in paths.values():
        if rows[-1][1].startswith("RM_IHPSG13"):
            continue
        gate, clock_in, clock_out = gate_of(rows)
        groups[gate].append(rows[-1][2])
        edges[gate] = (clock_in, clock_out)
    lines = ["| group | registers | gate in (ns) | gate out (ns) | min (ns) | median (ns) | max (ns) |",
             "|---|---|---|---|---|---|---|"]
    for gate, values in sorted(groups.items(), key=lambda item: -max(item[1])):
        clock_in, clock_out = edges[gate]
        shown = [f"{value:.3f}" if value is not None else "" for value in (clock_in, clock_out)]
        lines.append(f"| {gate} | {len(values)} | {shown[0]} | {shown[1]} | {min(values):.3f} | "
                     f"{statistics.median(values):.3f} | {max(values):.3f} |")
    every = [value for values in groups.values() for value in values]
    lines.append(f"| all registers | {len(every)} | | | {min(every):.3f} | {statistics.median(every):.3f} | "
                 f"{max(every):.3f} |")
    return lines


def stage_table(paths, sink):
    if sink not in paths:
        sys.exit(f"FAIL  no clock path to {sink}")
    lines = [f"{'arrival':>8} {'cell':>7} {'wire':>7}  {'cell type':18} pin"]
    previous = None
    for pin, cell, arrival in paths[sink]:
        delta = 0.0 if previous is None else arrival - previous
        output = pin.rsplit("/", 1)[1] in ("X", "GCLK", "p2c")
        cell_delay = f"{delta:7.3f}" if output and previous is not None else ""
        wire_delay = f"{delta:7.3f}" if not output else ""
        lines.append(f"{arrival:8.3f} {cell_delay:>7} {wire_delay:>7}  {cell:18} {pin}")
        previous = arrival
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", help="stages.tsv of clock_stages.tcl")
    parser.add_argument("--path", action="append", default=[], help="sink clock pin to show stage by stage")
    arguments = parser.parse_args()
    paths = read_stages(arguments.stages)
    print("\n".join(by_gate(paths)))
    for sink in arguments.path:
        print(f"\n{sink}")
        print("\n".join(stage_table(paths, sink)))


if __name__ == "__main__":
    main()
