#!/usr/bin/env python3
"""Simulation copies of a flat OpenROAD netlist and its SDF that Icarus Verilog annotates whole."""

import argparse
import collections
import json
import re
import sys

GROUP_SIZE = 256
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_\d+$|^sg13g2_Filler\d+$")
BOND_PAD = re.compile(r"^bondpad_\w+$")
CONSTANT = ("1'b", "1'h")


class Failure(Exception):
    pass


# Cell models

PATH = re.compile(r"^(?:(ifnone)|if\s*\((.*)\))?\s*\(\s*(?:(posedge|negedge)\s+)?(\w+)\s*[*=]>\s*\(?\s*(\w+)")


def read_models(paths):
    """Ports and specify paths of every module in the model files."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.groups()
            start_line = text.count("\n", 0, match.start(2)) + 1
            ports = {}
            for direction, high, low, names in re.findall(
                    r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
                for port in re.findall(r"\w+", names):
                    ports[port] = (direction, None if high == "" else (int(high), int(low)))
            paths_found = []
            for block in re.finditer(r"\bspecify\b(.*?)\bendspecify\b", body, re.S):
                offset = block.start(1)
                for statement in re.finditer(r"[^;]+;", block.group(1)):
                    text_statement = statement.group(0)
                    stripped = text_statement.lstrip()
                    line = start_line + body.count("\n", 0, offset + statement.start() +
                                                   len(text_statement) - len(stripped))
                    words = " ".join(stripped.split())
                    if words.startswith(("$", "specparam")):
                        continue
                    found = PATH.match(words)
                    if not found:
                        raise Failure(f"unparsed specify statement in {name} ({path}:{line}): {words}")
                    ifnone, condition, edge, source, sink = found.groups()
                    kind = "ifnone" if ifnone else ("if" if condition else "plain")
                    paths_found.append({"kind": kind, "condition": condition, "edge": edge, "source": source,
                                        "sink": sink, "file": path, "line": line})
            models[name] = {"ports": ports, "paths": paths_found}
    return models


def dropped_by_icarus(path):
    """Icarus leaves out an ifnone path with an edge ("sorry: ifnone with an edge-sensitive path")."""
    return path["kind"] == "ifnone" and path["edge"] is not None


# Netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*)^endmodule", text, re.S | re.M)
    if not match:
        raise Failure(f"no module in {path}")
    module, ports, body = match.groups()
    declarations = []
    instances = []
    for statement in split_statements(body):
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            declarations.append(" ".join(statement.split()))
        elif head == "wire":
            continue
        elif head == "assign":
            raise Failure(f"assign statements are not handled: {statement[:80]}")
        else:
            instances.append(parse_instance(statement))
    return module, " ".join(ports.split()), declarations, instances


def split_statements(body):
    statements = []
    current = []
    position = 0
    length = len(body)
    while position < length:
        character = body[position]
        if character == "\\":
            end = body.find(" ", position)
            end = length if end < 0 else end
            current.append(body[position:end + 1])
            position = end + 1
            continue
        if character == ";":
            statement = "".join(current).strip()
            if statement:
                statements.append(statement)
            current = []
        else:
            current.append(character)
        position += 1
    if "".join(current).strip():
        raise Failure("the netlist ends inside a statement")
    return statements


NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE_HEAD = re.compile(rf"^([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")


def parse_instance(statement):
    match = INSTANCE_HEAD.match(statement)
    if not match:
        raise Failure(f"unparsed netlist statement: {statement[:80]}")
    master, name, body = match.groups()
    name = name.strip().lstrip("\\")
    pins = []
    position = 0
    while True:
        found = CONNECTION.search(body, position)
        if not found:
            break
        depth = 1
        index = found.end()
        start = index
        while depth:
            if body[index] == "\\":
                index = body.index(" ", index)
            elif body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        pins.append((found.group(1), split_expression(body[start:index - 1].strip())))
        position = index
    return master, name, pins


def normal_net(net):
    net = net.strip()
    return net + " " if net.startswith("\\") else net


def split_expression(expression):
    if expression == "":
        return []
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,\s]+", expression[1:-1])
        return [normal_net(part) for part in parts if part.strip(", ")]
    return [normal_net(expression)]


def local_name(net, taken, prefix=""):
    base = prefix + re.sub(r"\W", "_", net.strip().lstrip("\\")).strip("_")
    if not base or base[0].isdigit():
        base = "n_" + base
    name = base
    count = 1
    while name in taken:
        count += 1
        name = f"{base}_{count}"
    taken.add(name)
    return name


def port_bits(declarations):
    bits = set()
    for declaration in declarations:
        match = re.match(r"^\w+\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)$", declaration)
        if not match:
            raise Failure(f"unparsed port declaration: {declaration}")
        high, low, name = match.groups()
        if high is None:
            bits.add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits.add(f"{name}[{bit}]")
    return bits


def bit_pins(master, pins, models):
    """Pins of one instance as (pin name, bit or None, net), with bus pins split into their bits."""
    split = []
    for pin, nets in pins:
        if len(nets) == 1 and models.get(master, {}).get("ports", {}).get(pin, (None, None))[1] is None:
            split.append((pin, None, nets[0]))
            continue
        if master not in models or pin not in models[master]["ports"]:
            raise Failure(f"no model port {master}.{pin} for a bus connection")
        high, low = models[master]["ports"][pin][1]
        if len(nets) != abs(high - low) + 1:
            raise Failure(f"{master}.{pin} is {abs(high - low) + 1} bits wide but gets {len(nets)} nets")
        step = -1 if high >= low else 1
        for offset, net in enumerate(nets):
            split.append((pin, high + step * offset, net))
    return split


# Bus ports of a macro reach its pins through a concatenation, and Icarus then finds no interconnect path for
# one other load of the same net ("Could not find intermodpath!"). The macro therefore sits in a wrapper
# whose ports are single bits, and the SDF names the wrapper's pins.
def wrapper_module(master, models):
    ports = models[master]["ports"]
    names = []
    declarations = []
    connections = []
    for port, (direction, width) in ports.items():
        if width is None:
            names.append(port)
            declarations.append(f" {direction} {port};")
            connections.append(f".{port}({port})")
            continue
        high, low = width
        step = -1 if high >= low else 1
        bits = [f"{port}_{bit}" for bit in range(high, low + step, step)]
        names.extend(bits)
        declarations.extend(f" {direction} {bit};" for bit in bits)
        connections.append(f".{port}({{{', '.join(bits)}}})")
    return (f"module {master}_bits ({', '.join(names)});\n" + "\n".join(declarations) +
            f"\n {master} macro ({', '.join(connections)});\nendmodule\n\n")


def group_instances(instances, declarations, models, size):
    """Cells in groups of a few hundred, so that every scope that Icarus searches by name stays small."""
    groups = []
    placed = {}
    taken = set()
    wrapped = set()
    kept = sorted(
        (instance for instance in instances if not PHYSICAL_ONLY.match(instance[0])), key=lambda item: item[1])
    users = collections.defaultdict(set)
    for start in range(0, len(kept), size):
        index = len(groups)
        group = {"name": f"group_{index}", "module": f"chip_group_{index}", "instances": []}
        for master, name, pins in kept[start:start + size]:
            new_name = local_name(name, taken)
            bits = bit_pins(master, pins, models)
            wrap = any(bit is not None for pin, bit, net in bits)
            if wrap:
                wrapped.add(master)
            placed[name] = {"group": group["name"], "name": new_name, "master": master, "wrapped": wrap}
            group["instances"].append((master, new_name, bits, wrap))
            for pin, bit, net in bits:
                users[net].add(index)
        groups.append(group)
    chip_ports = port_bits(declarations)
    for index, group in enumerate(groups):
        local = set()
        group["ports"] = {}
        group["wires"] = {}
        for master, name, bits, wrap in group["instances"]:
            for pin, bit, net in bits:
                if net.startswith(CONSTANT) or net in group["ports"] or net in group["wires"]:
                    continue
                shared = net in chip_ports or len(users[net]) > 1
                (group["ports"] if shared else group["wires"])[net] = local_name(net, local, "w_")
    return groups, placed, len(instances) - len(kept), chip_ports, wrapped


def write_netlist(path, module, ports, declarations, groups, chip_ports, wrapped, models):
    shared = set()
    for group in groups:
        shared.update(group["ports"])
    with open(path, "w") as handle:
        handle.write(f"module {module} ({ports});\n")
        for declaration in declarations:
            handle.write(f" {declaration};\n")
        for net in sorted(shared - chip_ports):
            handle.write(f" wire {net};\n")
        for group in groups:
            connections = ",\n    ".join(f".{local}({net})" for net, local in group["ports"].items())
            handle.write(f" {group['module']} {group['name']} (\n    {connections});\n")
        handle.write("endmodule\n\n")
        for group in groups:
            names = {**group["ports"], **group["wires"]}
            handle.write(f"module {group['module']} ({', '.join(group['ports'].values())});\n")
            for local in group["ports"].values():
                handle.write(f" inout {local};\n")
            for local in group["wires"].values():
                handle.write(f" wire {local};\n")
            for master, name, bits, wrap in group["instances"]:
                connections = []
                for pin, bit, net in bits:
                    target = net if net.startswith(CONSTANT) else names[net]
                    connections.append(f".{pin if bit is None else f'{pin}_{bit}'}({target})")
                handle.write(f" {master}{'_bits' if wrap else ''} {name} ({', '.join(connections)});\n")
            handle.write("endmodule\n\n")
        for master in sorted(wrapped):
            handle.write(wrapper_module(master, models))


# SDF

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"])+')


def parse_tree(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise Failure("unbalanced ')' in the SDF")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise Failure("unbalanced parentheses in the SDF")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    """SDF pin path with '/' dividers and escapes into (instance, pin, bit)."""
    parts = re.split(r"(?<!\\)/", path)
    pin = parts[-1]
    instance = unescape("/".join(parts[:-1])) if len(parts) > 1 else None
    bit = None
    match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", pin)
    if match:
        pin, bit = match.group(1), int(match.group(2))
    return instance, unescape(pin), bit


def render(item):
    if isinstance(item, list):
        return "(" + " ".join(render(part) for part in item) + ")"
    return item


def triple(value):
    """A delay value (min:typ:max) as three floats or None, or None for ()."""
    if not isinstance(value, list):
        raise Failure(f"unparsed delay value {value}")
    if not value:
        return None
    fields = "".join(value).split(":")
    if len(fields) == 1:
        fields = fields * 3
    if len(fields) != 3:
        raise Failure(f"unparsed delay value {render(value)}")
    try:
        return [float(field) if field else None for field in fields]
    except ValueError:
        raise Failure(f"unparsed delay value {render(value)}") from None


def is_zero(values):
    for value in values:
        numbers = triple(value)
        if numbers and any(number not in (None, 0.0) for number in numbers):
            return False
    return True


def sdf_pin(placed, instance, pin, bit):
    """Group, instance and pin of an SDF pin in the simulation netlist."""
    cell = placed[instance]
    name = pin if bit is None else f"{pin}_{bit}" if cell["wrapped"] else f"{pin}[{bit}]"
    return cell["group"], f"{cell['name']}.{name}"


def rewrite_sdf(source, target, placed, top_module, report):
    with open(source) as handle:
        tree = parse_tree(handle.read())
    if not tree or tree[0] != "DELAYFILE":
        raise Failure("the SDF does not start with DELAYFILE")
    header = []
    cells = []
    for item in tree[1:]:
        if not isinstance(item, list) or not item:
            raise Failure(f"unparsed SDF item {item}")
        if item[0] == "CELL":
            cells.append(item)
        elif item[0] == "DIVIDER":
            if item[1:] != ["/"]:
                raise Failure(f"SDF divider {render(item)} is not handled")
        else:
            header.append(item)

    counts = report["counts"]
    group_cells = collections.defaultdict(list)
    group_wires = collections.defaultdict(list)
    top_wires = []
    left_out_wires = []
    dropped_cond = collections.Counter()
    cond_spread = {}
    merged_bits = collections.Counter()
    arcs = report["sdf_arcs"]
    wires = report["sdf_wires"]
    for cell in cells:
        counts["sdf_cells"] += 1
        celltype = instance = None
        delays = []
        for item in cell[1:]:
            if item[0] == "CELLTYPE":
                celltype = item[1].strip('"')
            elif item[0] == "INSTANCE":
                instance = unescape(item[1]) if len(item) > 1 else ""
            elif item[0] == "DELAY":
                if len(item) != 2 or item[1][0] != "ABSOLUTE":
                    raise Failure(f"only ABSOLUTE delays are handled: {render(item)[:120]}")
                delays.extend(item[1][1:])
            elif item[0] == "TIMINGCHECK":
                counts["sdf_timing_checks"] += len(item) - 1
            else:
                raise Failure(f"unparsed SDF cell item {render(item)[:120]}")
        if celltype is None or instance is None:
            raise Failure(f"SDF cell without CELLTYPE or INSTANCE: {render(cell)[:120]}")

        if instance == "":
            if celltype != top_module:
                raise Failure(f"SDF cell {celltype} without an instance")
            for entry in delays:
                if not isinstance(entry, list) or entry[0] != "INTERCONNECT" or len(entry) < 4:
                    raise Failure(f"unparsed top-level SDF entry {render(entry)[:120]}")
                counts["sdf_interconnects"] += 1
                ends = [split_pin(entry[1]), split_pin(entry[2])]
                for end_instance, pin, bit in ends:
                    if end_instance is not None and end_instance not in placed:
                        raise Failure(f"SDF instance {end_instance} is not in the netlist")
                (source_instance, source_pin, source_bit), (sink_instance, sink_pin, sink_bit) = ends
                # Chip ports and bond pads carry no interconnect path in Icarus; these entries must be zero
                if source_instance is None or sink_instance is None or \
                        BOND_PAD.match(placed[sink_instance]["master"]):
                    if not is_zero(entry[3:]):
                        raise Failure(f"INTERCONNECT at a chip port or bond pad with a delay: {render(entry)}")
                    left_out_wires.append(render(entry))
                    continue
                wires.add((source_instance, source_pin, sink_instance, sink_pin))
                source_group, source_name = sdf_pin(placed, source_instance, source_pin, source_bit)
                sink_group, sink_name = sdf_pin(placed, sink_instance, sink_pin, sink_bit)
                values = " ".join(render(value) for value in entry[3:])
                if source_group == sink_group:
                    group_wires[source_group].append(f"(INTERCONNECT {source_name} {sink_name} {values})")
                else:
                    top_wires.append(
                        f"(INTERCONNECT {source_group}.{source_name} {sink_group}.{sink_name} {values})")
            continue

        if instance not in placed:
            raise Failure(f"SDF instance {instance} is not in the netlist")
        cell_place = placed[instance]
        if cell_place["master"] != celltype:
            raise Failure(f"SDF gives {instance} as {celltype}, the netlist as {cell_place['master']}")
        plain = {}
        conditional = []
        buses = collections.OrderedDict()
        lines = []
        for entry in delays:
            if not isinstance(entry, list) or not entry:
                raise Failure(f"unparsed SDF entry in {instance}: {entry}")
            if entry[0] == "IOPATH" and len(entry) >= 4:
                counts["sdf_iopaths"] += 1
                source_pin = render(entry[1])
                if isinstance(entry[1], list):
                    raise Failure(f"edge IOPATHs are not handled: {instance} {render(entry)}")
                sink_instance, sink_pin, sink_bit = split_pin(entry[2])
                arcs.add((instance, source_pin, sink_pin))
                if sink_bit is not None:
                    buses.setdefault((source_pin, sink_pin), []).append(entry[3:])
                    continue
                plain[(source_pin, sink_pin)] = entry[3:]
                lines.append(f"(IOPATH {source_pin} {sink_pin} {' '.join(render(value) for value in entry[3:])})")
            elif entry[0] == "COND" and isinstance(entry[-1], list) and entry[-1][0] == "IOPATH":
                counts["sdf_iopaths"] += 1
                counts["sdf_conds"] += 1
                path = entry[-1]
                sink_instance, sink_pin, sink_bit = split_pin(path[2])
                if sink_bit is not None or isinstance(path[1], list):
                    raise Failure(f"COND IOPATH with an edge or a bus bit in {instance}: {render(entry)}")
                arcs.add((instance, path[1], sink_pin))
                conditional.append((path[1], sink_pin, path[3:], " ".join(render(part) for part in entry[1:-1])))
            else:
                raise Failure(f"unparsed SDF entry in {instance}: {render(entry)[:120]}")

        # Icarus reads a COND but does not apply it (with -sdf-warn it says "COND not supported"). The
        # unconditioned IOPATH between the same pins goes onto every modpath between them, so the COND
        # entries are left out of the copy and listed with their largest difference from it.
        for source_pin, sink_pin, values, condition in conditional:
            if (source_pin, sink_pin) not in plain:
                raise Failure(f"COND {condition} IOPATH {source_pin} {sink_pin} of {instance} ({celltype}) has "
                              "no unconditioned IOPATH between the same pins")
            dropped_cond[f"{celltype} {source_pin}->{sink_pin} if {condition}"] += 1
            key = f"{celltype} {source_pin}->{sink_pin}"
            for kept, other in zip(plain[(source_pin, sink_pin)], values):
                kept_values, other_values = triple(kept), triple(other)
                if kept_values and other_values:
                    for first, second in zip(kept_values, other_values):
                        if first is not None and second is not None:
                            cond_spread[key] = max(cond_spread.get(key, 0.0), abs(first - second))

        # A bus output carries one modpath for the whole bus, so its bits go in as one IOPATH with their range
        for (source_pin, sink_pin), bits in buses.items():
            merged = []
            for position in range(len(bits[0])):
                values = [triple(bit[position]) for bit in bits]
                low = min(value[0] for value in values if value and value[0] is not None)
                high = max(value[2] for value in values if value and value[2] is not None)
                merged.append(f"({low:.4f}::{high:.4f})")
            merged_bits[f"{celltype} {source_pin}->{sink_pin}"] += len(bits)
            lines.append(f"(IOPATH {source_pin} {sink_pin} {' '.join(merged)})")

        counts["icarus_iopaths"] += len(lines)
        if lines:
            path = f"{cell_place['group']}.{cell_place['name']}{'.macro' if cell_place['wrapped'] else ''}"
            group_cells[cell_place["group"]].append(
                f' (CELL (CELLTYPE "{celltype}") (INSTANCE {path})\n  (DELAY (ABSOLUTE\n   '
                + "\n   ".join(lines) + "\n  ))\n )\n")

    with open(target, "w") as handle:
        handle.write("(DELAYFILE\n")
        for item in header:
            handle.write(f" {render(item)}\n")
        handle.write(" (DIVIDER .)\n")
        # The file must end on INTERCONNECT entries, so that their count shows that the reader got to the end
        last_wires = False
        for group in sorted(set(group_cells) | set(group_wires), key=lambda text: int(text.split("_")[1])):
            for text in group_cells[group]:
                handle.write(text)
                last_wires = False
            if group_wires[group]:
                handle.write(f' (CELL (CELLTYPE "chip_{group}") (INSTANCE {group})\n  (DELAY (ABSOLUTE\n   '
                             + "\n   ".join(group_wires[group]) + "\n  ))\n )\n")
                counts["icarus_interconnects"] += len(group_wires[group])
                counts["icarus_cells"] += 1
                last_wires = True
        if top_wires:
            handle.write(f' (CELL (CELLTYPE "{top_module}") (INSTANCE)\n  (DELAY (ABSOLUTE\n   '
                         + "\n   ".join(top_wires) + "\n  ))\n )\n")
            counts["icarus_interconnects"] += len(top_wires)
            counts["icarus_cells"] += 1
        elif not last_wires:
            raise Failure("the copy would not end on INTERCONNECT entries")
        handle.write(")\n")
    counts["icarus_cells"] += sum(len(texts) for texts in group_cells.values())
    counts["sdf_interconnects_left_out"] = len(left_out_wires)
    report["interconnects_left_out"] = left_out_wires
    report["cond_left_out"] = dict(dropped_cond)
    report["cond_largest_difference_ns"] = {key: round(value, 4) for key, value in sorted(cond_spread.items())}
    report["bus_bits_merged"] = dict(merged_bits)


# Arcs that the flush uses

def arc_status(models, master, source, sink):
    paths = [path for path in models[master]["paths"] if path["source"] == source and path["sink"] == sink]
    kept = [path for path in paths if not dropped_by_icarus(path)]
    if not paths:
        return "no modpath"
    if any(path["kind"] in ("plain", "ifnone") for path in kept):
        return "whole"
    if kept:
        return "conditional: " + " | ".join(sorted({path["condition"] for path in kept}))
    return "left out"


def flush_arcs(instances, models, report, held_ports, scan_chains):
    """Every cell arc on a clock path to a scan flop or lockup latch and on the scan data path, with what
    Icarus keeps of it."""
    by_name = {name: (master, pins) for master, name, pins in instances}
    driver = {}
    loads = collections.defaultdict(list)
    for master, name, pins in instances:
        model = models.get(master)
        if model is None:
            continue
        for pin, bit, net in bit_pins(master, pins, models):
            direction = model["ports"].get(pin, (None,))[0]
            if direction == "output":
                driver[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))

    # Nets held during the flush: the held pads' core side and whatever buffers and inverters pass on
    held = set()
    for master, name, pins in instances:
        if master.startswith("sg13g2_IOPad") and any(
                pin == "pad" and nets and nets[0] in held_ports for pin, nets in pins):
            held.update(nets[0] for pin, nets in pins if pin == "p2c")
    frontier = list(held)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            master, pins = by_name[name]
            if re.match(r"^sg13g2_(buf|inv|dlygate)\w*$", master):
                for out_pin, nets in pins:
                    if models[master]["ports"][out_pin][0] == "output" and nets[0] not in held:
                        held.add(nets[0])
                        frontier.append(nets[0])

    for master, name, pins in instances:
        if re.match(r"^sg13g2_tie(hi|lo)$", master):
            held.update(nets[0] for pin, nets in pins)

    # The scan enable as every flop sees it, which must be scan_en itself and not its inverse
    enable = {"scan_en": True}
    for master, name, pins in instances:
        if master.startswith("sg13g2_IOPad") and any(pin == "pad" and nets == ["scan_en"] for pin, nets in pins):
            enable.update({nets[0]: True for pin, nets in pins if pin == "p2c"})
    frontier = list(enable)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            master, pins = by_name[name]
            if re.match(r"^sg13g2_(buf|inv|dlygate)\w*$", master):
                for out_pin, nets in pins:
                    if models[master]["ports"][out_pin][0] == "output" and nets[0] not in enable:
                        enable[nets[0]] = enable[net] != master.startswith("sg13g2_inv")
                        frontier.append(nets[0])
    report["flops_without_scan_enable"] = sorted(
        name for master, name, pins in instances if re.match(r"^sg13g2_sdf\w+$", master)
        if not enable.get(dict(pins)["SCE"][0], False))

    used = collections.Counter()
    wires_used = set()
    traced = set()
    counted = set()

    def record(role, master, source, sink, name):
        if (name, source, sink) not in counted:
            counted.add((name, source, sink))
            used[(role, master, source, sink)] += 1
            report["flush_arc_instances"].add((name, source, sink))

    def trace(net, role):
        if (net, role) in traced or net in held or net.startswith(CONSTANT) or net not in driver:
            return
        traced.add((net, role))
        name, out_pin = driver[net]
        master, pins = by_name[name]
        for load_name, load_pin in loads[net]:
            wires_used.add((name, out_pin, load_name, load_pin))
        if re.match(r"^sg13g2_sdf\w+$", master):
            return
        connected = {pin: nets for pin, nets in pins}
        latch = re.match(r"^sg13g2_dl\w+$", master)
        for path in models[master]["paths"]:
            source_nets = connected.get(path["source"], [])
            if path["sink"] != out_pin or not source_nets or source_nets[0] in held:
                continue
            next_role = "clock" if latch and path["source"] == "GATE_N" else role
            record(next_role, master, path["source"], out_pin, name)
            trace(source_nets[0], next_role)

    for master, name, pins in instances:
        connected = {pin: nets for pin, nets in pins}
        if re.match(r"^sg13g2_sdf\w+$", master):
            record("scan data", master, "CLK", "Q", name)
            trace(connected["CLK"][0], "clock")
            trace(connected["SCD"][0], "scan data")
        elif re.match(r"^sg13g2_dl\w+$", master) and name.startswith("u_scan_lockup"):
            trace(connected["GATE_N"][0], "clock")
    for master, name, pins in instances:
        if master.startswith("sg13g2_IOPadOut") and any(
                pin == "pad" and nets[0] in scan_chains for pin, nets in pins):
            connected = {pin: nets for pin, nets in pins}
            trace(connected["c2p"][0], "scan data")

    table = []
    for (role, master, source, sink), count in sorted(used.items()):
        status = arc_status(models, master, source, sink)
        table.append({"role": role, "cell": master, "arc": f"{source}->{sink}", "count": count,
                      "icarus": status})
    report["flush_arcs"] = table
    report["flush_wires"] = wires_used


def check_flush_arcs(report, held_pins):
    """Fail unless every arc of the flush keeps a modpath and a delay from the SDF."""
    problems = []
    for row in report["flush_arcs"]:
        if row["icarus"] == "whole":
            continue
        conditions = row["icarus"].split(": ", 1)[1].split(" | ") if row["icarus"].startswith("conditional") else []
        if set(conditions) & set(held_pins.get((row["cell"], row["arc"]), [])):
            row["icarus"] += " (held true in the flush)"
            continue
        problems.append(f"{row['role']} arc {row['cell']} {row['arc']}: {row['icarus']}")
    for name in report["flops_without_scan_enable"][:20]:
        problems.append(f"the SCE pin of {name} is not driven by scan_en, so SCE == 1'b1 is not known to hold")
    sdf_arcs = report["sdf_arcs"]
    missing = sorted(f"{name} {source}->{sink}" for name, source, sink in report["flush_arc_instances"]
                     if (name, source, sink) not in sdf_arcs)
    wires_missing = sorted(f"{a}/{b} -> {c}/{d}" for a, b, c, d in report["flush_wires"]
                           if (a, b, c, d) not in report["sdf_wires"])
    report["counts"]["flush_arcs"] = len(report["flush_arc_instances"])
    report["counts"]["flush_arcs_without_sdf"] = len(missing)
    report["counts"]["flush_wires"] = len(report["flush_wires"])
    report["counts"]["flush_wires_without_sdf"] = len(wires_missing)
    for text in missing[:20]:
        problems.append(f"no IOPATH in the SDF for flush arc {text}")
    for text in wires_missing[:20]:
        problems.append(f"no INTERCONNECT in the SDF for flush wire {text}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = {"counts": collections.Counter(), "sdf_arcs": set(), "sdf_wires": set(),
              "flush_arc_instances": set()}
    try:
        models = read_models(arguments.models)
        module, ports, declarations, instances = read_netlist(arguments.netlist)
        for master in {instance[0] for instance in instances}:
            if master not in models and not PHYSICAL_ONLY.match(master) and not BOND_PAD.match(master):
                raise Failure(f"no model for cell {master}")
        groups, placed, physical, chip_ports, wrapped = group_instances(instances, declarations, models, GROUP_SIZE)
        write_netlist(arguments.out_netlist, module, ports, declarations, groups, chip_ports, wrapped, models)
        counts = report["counts"]
        counts.update({"instances": len(instances), "physical_only_left_out": physical, "groups": len(groups),
                       "shared_nets": len(set().union(*(group["ports"] for group in groups))),
                       "wrapped_macros": sum(1 for cell in placed.values() if cell["wrapped"])})
        rewrite_sdf(arguments.sdf, arguments.out_sdf, placed, module, report)

        # Pads that the tester holds in the flush, and the scan enable that every flop's SCE must see
        held_ports = {"test_mode", "scan_en", "rst_n", "spi_cs_n", "pix_clk", "spi_sclk", "pix_valid",
                      "pix_line_start", "pix_frame_start", "spi_mosi", "res_ready"}
        held_ports |= {f"pix_data[{bit}]" for bit in range(8, 16)}
        scan_chains = {f"res_data[{bit}]" for bit in range(8)}
        flush_arcs([instance for instance in instances if instance[0] in models], models, report, held_ports,
                   scan_chains)
        problems = check_flush_arcs(report, {("sg13g2_sdfrbpq_1", "CLK->Q"): ["SCE == 1'b1"],
                                             ("sg13g2_sdfrbpq_2", "CLK->Q"): ["SCE == 1'b1"]})
        report["dropped_modpaths"] = sorted(
            f"{name} {path['edge']} {path['source']}->{path['sink']} ({path['file'].split('/')[-1]}:{path['line']})"
            for name, model in models.items() for path in model["paths"] if dropped_by_icarus(path)
            if name in {instance[0] for instance in instances})
        used = {instance[0] for instance in instances}
        report["multi_bit_modpaths"] = sorted(
            f"{name} {path['source']}->{path['sink']}" for name, model in models.items() if name in used
            for path in model["paths"] if model["ports"].get(path["sink"], (None, None))[1] is not None)
        report["dropped_lines"] = sorted(
            f"{path['file']}:{path['line']}" for model in models.values() for path in model["paths"]
            if dropped_by_icarus(path))
    except Failure as error:
        print(f"sdf_for_icarus: FAIL: {error}")
        return 1
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"sdf_for_icarus: FAIL: {type(error).__name__}: {error}")
        return 1

    for key in ("sdf_arcs", "sdf_wires", "flush_arc_instances", "flush_wires"):
        del report[key]
    report["counts"] = dict(report["counts"])
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    for key, value in sorted(report["counts"].items()):
        print(f"{key} {value}")
    for row in report["flush_arcs"]:
        print(f"flush arc {row['role']:9} {row['cell']:22} {row['arc']:14} {row['count']:6}  {row['icarus']}")
    if problems:
        for problem in problems:
            print(f"sdf_for_icarus: FAIL: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
