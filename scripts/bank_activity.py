"""Share of clock cycles in which each register bank loads a new value, on RTL, in a run of the top-level testbench."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

CHIP_TOP = "chenille_chip"
BENCH_TOP = "chenille_tb"
MONITOR = "bank_activity_monitor"

# Kit cells and wrappers that clocks pass through, by the module that the RTL instantiates
CLOCK_GATES = {"clock_gate": ("clk", "gated_clk")}
CLOCK_THROUGH = {"clock_mux": "clk_functional", "clock_and": "clk_in", "sg13g2_IOPadIn": "pad"}

# Loop tests, as the loop variable against a bound
COMPARISONS = {"LT": lambda value, bound: value < bound, "LTS": lambda value, bound: value < bound,
               "LTE": lambda value, bound: value <= bound, "LTES": lambda value, bound: value <= bound,
               "GT": lambda value, bound: value > bound, "GTS": lambda value, bound: value > bound,
               "GTE": lambda value, bound: value >= bound, "GTES": lambda value, bound: value >= bound}
MIRRORED = {"LT": "GT", "LTS": "GTS", "LTE": "GTE", "LTES": "GTES", "GT": "LT", "GTS": "LTS", "GTE": "LTE",
            "GTES": "LTES"}

PACKED_KEYWORDS = {"logic": 1, "bit": 1, "reg": 1, "byte": 8, "shortint": 16, "int": 32, "integer": 32,
                   "longint": 64}


def fail(text):
    print(f"FAIL  {text}")
    print("bank_activity: FAIL")
    sys.exit(1)


def walk(node):
    if isinstance(node, dict):
        yield node
        for value in node.values():
            if isinstance(value, list):
                for child in value:
                    yield from walk(child)


def base_varref(node):
    while node["type"] != "VARREF":
        if node["type"] in ("SEL", "ARRAYSEL", "STRUCTSEL", "MEMBERSEL"):
            node = node["fromp"][0]
        else:
            return None
    return node


def constant(node):
    """Value of a Verilator constant such as 2'h3 or 32'sh4, or None for anything else."""
    if node["type"] != "CONST":
        return None
    match = re.fullmatch(r"(\d+)'s?([hdbo])([0-9a-fA-F_]+)", node["name"])
    if not match:
        return None
    return int(match.group(3).replace("_", ""), {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(2)])


def loop_values(loop, starts):
    """Values that a for loop gives its variable, when it starts from a constant, is tested against a constant
    and steps by one; an empty mapping for any other loop."""
    test = [node for node in loop["stmtsp"] if node["type"] == "LOOPTEST"]
    if len(test) != 1:
        return {}
    condition = test[0]["condp"][0]
    if condition["type"] not in COMPARISONS:
        return {}
    left, right = condition["lhsp"][0], condition["rhsp"][0]
    kind = condition["type"]
    if left["type"] == "CONST":
        left, right = right, left
        kind = MIRRORED[kind]
    bound = constant(right)
    if left["type"] != "VARREF" or bound is None or left["varp"] not in starts:
        return {}
    variable = left["varp"]

    # Step
    step = None
    for node in loop["stmtsp"]:
        if node["type"] != "ASSIGN" or node["lhsp"][0].get("varp") != variable:
            continue
        change = node["rhsp"][0]
        if change["type"] not in ("ADD", "SUB"):
            continue
        operands = [change["lhsp"][0], change["rhsp"][0]]
        if change["type"] == "ADD" and operands[0]["type"] == "CONST":
            operands.reverse()
        if operands[0].get("varp") == variable and constant(operands[1]) == 1:
            step = 1 if change["type"] == "ADD" else -1
    if step is None:
        return {}

    values = []
    value = starts[variable]
    while COMPARISONS[kind](value, bound):
        values.append(value)
        value += step
        if len(values) > 65536:
            return {}
    return {variable: values}


def assignments(node, loops=None):
    """Every non-blocking assignment below node, with the values of the for loop variables around it."""
    loops = loops or {}
    if node["type"] == "ASSIGNDLY":
        yield node, loops
        return
    for value in node.values():
        if not isinstance(value, list):
            continue
        starts = {}
        for child in value:
            if not isinstance(child, dict):
                continue
            inner = loops
            if child["type"] == "ASSIGN" and child["lhsp"][0]["type"] == "VARREF" and \
                    constant(child["rhsp"][0]) is not None:
                starts[child["lhsp"][0]["varp"]] = constant(child["rhsp"][0])
            elif child["type"] == "LOOP":
                inner = {**loops, **loop_values(child, starts)}
            yield from assignments(child, inner)


def written_words(target, loops):
    """Indices of the outermost unpacked dimension that an assignment target writes, or None for all of them."""
    select = None
    node = target
    while node["type"] != "VARREF":
        select = node
        node = node["fromp"][0]
    if select is None or select["type"] != "ARRAYSEL":
        return None
    index = select["bitp"][0]
    if index["type"] == "CONST":
        return {constant(index)} if constant(index) is not None else None
    if index["type"] == "SEL" and constant(index["lsbp"][0]) == 0:
        mask = (1 << index["widthConst"]) - 1
        index = index["fromp"][0]
    else:
        mask = None
    if index["type"] != "VARREF" or index["varp"] not in loops:
        return None
    return {value & mask if mask is not None else value for value in loops[index["varp"]]}


def parse_range(text):
    left, right = (int(value) for value in text.strip("[]").split(":"))
    return left, right


class Design:
    """Elaborated bench from Verilator's JSON tree, with the instance tree, every register and its clock."""

    def __init__(self, tree_path, meta_path, rtl_folders):
        tree = json.loads(Path(tree_path).read_text())
        meta = json.loads(Path(meta_path).read_text())
        self.nodes = {node["addr"]: node for node in walk(tree) if "addr" in node}
        self.modules = {module["addr"]: module for module in tree["modulesp"]}
        self.rtl_files = {key for key, entry in meta["files"].items()
                          if Path(entry["filename"]).resolve().parent in rtl_folders}
        self.instances = []
        self.registers = {}
        top = [module for module in tree["modulesp"] if module["origName"] == BENCH_TOP]
        if len(top) != 1:
            fail(f"the elaborated bench has no single module {BENCH_TOP}")
        self.add_instance(top[0], (BENCH_TOP,), None, None)
        chips = [instance for instance in self.instances if instance["module"]["origName"] == CHIP_TOP]
        if len(chips) != 1:
            fail(f"the bench holds {len(chips)} instances of {CHIP_TOP}, not one")
        self.chip_path = chips[0]["path"]
        for instance in self.instances:
            self.collect_registers(instance)
        if not self.registers:
            fail("no register found in the RTL")
        for path, register in self.registers.items():
            self.assign_clocks(path, register)

        # A clock comes from a bench net or from a register (a divider); anything else in the chip is unresolved
        for path, register in self.registers.items():
            for clock in register["clocks"]:
                root = clock["root"]
                if root[:len(self.chip_path)] == self.chip_path and root not in self.registers:
                    fail(f"the clock of {'.'.join(path)} ends at {'.'.join(root)}, neither a bench net nor a "
                         f"register")

    # Instance tree, with generate blocks folded into the path as the netlist names them
    def module_items(self, module):
        def items(nodes, prefix, block_name):
            for node in nodes:
                if node["type"] == "GENBLOCK":
                    name = node["name"]
                    if block_name and name.startswith(block_name + "["):
                        inner = prefix
                    elif name:
                        inner = prefix + (name,)
                    else:
                        inner = prefix
                    yield from items(node.get("itemsp", []), inner, name)
                else:
                    yield prefix, node
        return list(items(module["stmtsp"], (), ""))

    def add_instance(self, module, path, parent, cell):
        instance = {"module": module, "path": path, "parent": parent, "cell": cell, "children": {},
                    "items": self.module_items(module)}
        self.instances.append(instance)
        for prefix, node in instance["items"]:
            if node["type"] == "CELL":
                child_path = path + prefix + (node["name"],)
                child = self.add_instance(self.modules[node["modp"]], child_path, instance, node)
                instance["children"][node["addr"]] = child
        return instance

    def file_of(self, node):
        return node["loc"].split(",")[0]

    # Registers: every variable written by a non-blocking assignment in a block on a rising edge, with the clock
    # and the words of each write
    def collect_registers(self, instance):
        module = instance["module"]
        if self.file_of(module) not in self.rtl_files:
            return
        for prefix, node in instance["items"]:
            if node["type"] != "ALWAYS" or not node.get("sentreep"):
                continue
            edges = [item for tree in node["sentreep"] for item in tree["sensesp"] if item["edgeType"] == "POS"]
            if len(edges) != 1:
                fail(f"{'.'.join(instance['path'])} at {node['loc']}: {len(edges)} rising edges in one block")
            clock = self.resolve_clock(instance, base_varref(edges[0]["sensp"][0])["varp"])
            for assignment, loops in assignments(node):
                target = base_varref(assignment["lhsp"][0])
                if target is None:
                    fail(f"{'.'.join(instance['path'])} at {assignment['loc']}: unparsed assignment target")
                variable = self.nodes[target["varp"]]
                path = instance["path"] + self.variable_scope(instance, target["varp"]) + (variable["name"],)
                register = self.registers.setdefault(path, {"instance": instance, "variable": variable,
                                                            "writes": []})
                register["writes"].append((clock, written_words(assignment["lhsp"][0], loops)))

    # Clock of each word. A register written on several clocks must be an unpacked array whose words each have
    # one clock, as a FIFO with a clock gate per word.
    def assign_clocks(self, path, register):
        clocks = []
        for clock, _ in register["writes"]:
            if clock not in clocks:
                clocks.append(clock)
        register["clocks"] = clocks
        register["word_clocks"] = None
        if len(clocks) == 1:
            return
        name = ".".join(path)
        ranges, _, _ = self.shape(register["variable"]["dtypep"])
        if not ranges:
            fail(f"{name} is written on {len(clocks)} clocks and is not an unpacked array")
        low, high = sorted(ranges[0])
        word_clocks = {}
        for word in range(low, high + 1):
            writers = [clock for clock in clocks
                       if any(words is None or word in words for written, words in register["writes"]
                              if written == clock)]
            if len(writers) != 1:
                fail(f"word {word} of {name} has {len(writers)} write clocks, not one")
            word_clocks[word] = writers[0]
        for _, words in register["writes"]:
            if words is not None and not words <= set(word_clocks):
                fail(f"{name} is written outside its range [{low}:{high}]")
        register["word_clocks"] = word_clocks

    def variable_scope(self, instance, variable_addr):
        for prefix, node in instance["items"]:
            if node["addr"] == variable_addr:
                return prefix
        return ()

    # Clock source: follow ports, plain assignments and clock cells back to a net without a driver in the chip
    def resolve_clock(self, instance, variable_addr, depth=0):
        if depth > 64:
            fail(f"clock of {'.'.join(instance['path'])} does not resolve")
        variable = self.nodes[variable_addr]
        if variable.get("direction") == "INPUT":
            expression = self.pin_expression(instance["cell"], variable_addr)
            return self.resolve_clock(instance["parent"], expression["varp"], depth + 1)
        for prefix, node in instance["items"]:
            if node["type"] == "ALWAYS" and node.get("keyword") == "cont_assign":
                for statement in node["stmtsp"]:
                    if statement["type"] == "ASSIGNW" and statement["lhsp"][0].get("varp") == variable_addr:
                        source = base_varref(statement["rhsp"][0])
                        if source is None or statement["rhsp"][0]["type"] != "VARREF":
                            fail(f"clock {variable['name']} in {'.'.join(instance['path'])} is not a plain net")
                        return self.resolve_clock(instance, source["varp"], depth + 1)
            if node["type"] != "CELL":
                continue
            for pin in node["pinsp"]:
                if not pin["exprp"] or pin["exprp"][0].get("varp") != variable_addr:
                    continue
                if self.nodes[pin["modVarp"]].get("direction") != "OUTPUT":
                    continue
                child = instance["children"][node["addr"]]
                kind = child["module"]["origName"]
                if kind in CLOCK_GATES:
                    clock_pin, _ = CLOCK_GATES[kind]
                    root = self.resolve_clock(instance, self.pin_by_name(node, clock_pin)["varp"], depth + 1)
                    return {"root": root["root"], "gate": child["path"]}
                if kind in CLOCK_THROUGH:
                    return self.resolve_clock(instance, self.pin_by_name(node, CLOCK_THROUGH[kind])["varp"],
                                              depth + 1)
                return self.resolve_clock(child, pin["modVarp"], depth + 1)
        return {"root": instance["path"] + (variable["name"],), "gate": None}

    def pin_expression(self, cell, port_addr):
        for pin in cell["pinsp"]:
            if pin["modVarp"] == port_addr:
                expression = pin["exprp"][0] if pin["exprp"] else None
                if expression is None or expression["type"] != "VARREF":
                    fail(f"clock pin {pin['name']} of {cell['name']} is not a plain net")
                return expression
        fail(f"cell {cell['name']} has no pin for port {self.nodes[port_addr]['name']}")

    def pin_by_name(self, cell, name):
        for pin in cell["pinsp"]:
            if pin["name"] == name:
                return self.pin_expression(cell, pin["modVarp"])
        fail(f"cell {cell['name']} has no pin {name}")

    # Shape of a variable: unpacked ranges, outermost first, the packed range of its words if it is a packed array
    # of words, and the bits of one word
    def shape(self, dtype_addr):
        dtype = self.nodes[dtype_addr]
        while dtype["type"] == "REFDTYPE":
            dtype = self.nodes[dtype["refDTypep"]]
        if dtype["type"] == "UNPACKARRAYDTYPE":
            ranges, packed, width = self.shape(dtype["refDTypep"])
            return [parse_range(dtype["declRange"])] + ranges, packed, width
        if dtype["type"] == "PACKARRAYDTYPE":
            word_bits = self.width(self.nodes[dtype["refDTypep"]])
            if word_bits > 1:
                return [], parse_range(dtype["declRange"]), word_bits
        return [], None, self.width(dtype)

    def width(self, dtype):
        kind = dtype["type"]
        if kind == "REFDTYPE" or kind == "ENUMDTYPE":
            return self.width(self.nodes[dtype["refDTypep"]])
        if kind == "BASICDTYPE":
            if "range" in dtype:
                left, right = (int(value) for value in dtype["range"].split(":"))
                return abs(left - right) + 1
            if dtype["keyword"] in PACKED_KEYWORDS:
                return PACKED_KEYWORDS[dtype["keyword"]]
        if kind == "PACKARRAYDTYPE":
            left, right = parse_range(dtype["declRange"])
            return (abs(left - right) + 1) * self.width(self.nodes[dtype["refDTypep"]])
        if kind == "STRUCTDTYPE" and dtype.get("packed"):
            return sum(self.width(self.nodes[member["dtypep"]]) for member in dtype["membersp"])
        fail(f"no width for data type {kind} {dtype.get('name', '')}")

    def clock_net(self, clock):
        """Path of the net that clocks a register: the clock gate's output, or the root."""
        if clock["gate"]:
            gate_instance = [instance for instance in self.instances if instance["path"] == clock["gate"]][0]
            return clock["gate"] + (CLOCK_GATES[gate_instance["module"]["origName"]][1],)
        return clock["root"]

    def clock_name(self, clock):
        return self.relative(self.clock_net(clock)) if clock["gate"] else clock["root"][-1]

    def relative(self, path):
        return ".".join(path[len(self.chip_path):])


def bank_table(design):
    """One row per register variable, or per register of a generate loop's instances (the netlist's
    g_name[].u_cell.register), with what the monitor needs to sample it. A register on several clocks is sampled
    as one part per word of its outermost dimension, each on its own clock."""
    groups = {}
    for path in sorted(design.registers):
        register = design.registers[path]
        name = design.relative(path)
        groups.setdefault(re.sub(r"\[\d+\]", "[]", name), []).append((path, register))
    banks = []
    counters = 0
    for name, members in sorted(groups.items()):
        parts = []
        for path, register in members:
            ranges, packed, word_bits = design.shape(register["variable"]["dtypep"])
            if register["word_clocks"] is None:
                pieces = [("", ranges, register["clocks"][0])]
            else:
                pieces = [(f"[{word}]", ranges[1:], clock) for word, clock in register["word_clocks"].items()]
            for suffix, part_ranges, clock in pieces:
                words = 1
                for left, right in part_ranges + ([packed] if packed else []):
                    words *= abs(left - right) + 1
                parts.append({"reference": ".".join(path) + suffix, "name": design.relative(path) + suffix,
                              "ranges": part_ranges, "packed": packed, "words": words, "word_bits": word_bits,
                              "clock_net": ".".join(design.clock_net(clock)), "clock_root": clock["root"][-1],
                              "clock": design.clock_name(clock),
                              "gate": design.relative(clock["gate"]) if clock["gate"] else ""})
        roots = {part["clock_root"] for part in parts}
        if len(roots) != 1:
            fail(f"the registers of {name} are on {len(roots)} root clocks")
        clocks = sorted({part["clock"] for part in parts})
        single = len(clocks) == 1

        # Words of a bank on several clocks are counted one by one
        for part in parts:
            part["counter"] = None
            if not single:
                part["counter"] = counters
                counters += 1
        parts_name = name.split(".")
        banks.append({
            "index": len(banks),
            "bank": name,
            "unit": parts_name[1] if len(parts_name) > 2 and parts_name[0] == "u_core" else parts_name[0],
            "parts": parts,
            "words": sum(part["words"] for part in parts),
            "bits": sum(part["words"] * part["word_bits"] for part in parts),
            "clock_root": parts[0]["clock_root"],
            "clock": clocks[0] if single else f"{len(clocks)} clocks",
            "gate": parts[0]["gate"] if single else "",
            "several_clocks": not single,
        })
    return banks


def monitor_source(banks, roots, gates):
    """SystemVerilog monitor bound into the bench. At each falling edge of a word's own clock it compares the word
    with its value at the previous falling edge. A register loads only at a rising edge of its clock (or at a
    reset), so a difference counts the load of the rising edge just before, with no race against the register's
    own update. The words of a bank on several clocks are sampled at the same instant, when their common root
    clock falls, so a cycle in which several of them load counts once for the bank."""
    tracked = [part for bank in banks for part in bank["parts"] if part["counter"] is not None]
    lines = [f"// Written by scripts/bank_activity.py: activity counters of {len(banks)} register banks",
             f"module {MONITOR};", "",
             f"  longint unsigned changed [{len(banks)}];",
             f"  longint unsigned word_changes [{len(banks)}];",
             f"  realtime load_time [{len(banks)}];",
             f"  longint unsigned part_changes [{max(len(tracked), 1)}];",
             f"  longint unsigned root_cycles [{len(roots)}];",
             f"  longint unsigned gate_cycles [{max(len(gates), 1)}];", "",
             "  initial begin",
             "    foreach (load_time[bank]) begin",
             "      load_time[bank] = -1.0;",
             "    end",
             "  end", ""]
    for number, root in enumerate(roots):
        lines += [f"  always @(posedge {root}) begin", f"    root_cycles[{number}] += 1;", "  end", ""]
    for number, gate in enumerate(gates):
        lines += [f"  always @(posedge {gate}) begin", f"    gate_cycles[{number}] += 1;", "  end", ""]

    for bank in banks:
        index = bank["index"]
        lines.append(f"  // {bank['bank']}")
        clock_nets = []
        for number, part in enumerate(bank["parts"]):
            unpacked = "".join(f" [{left}:{right}]" for left, right in part["ranges"])
            packed = "[{}:{}]".format(*part["packed"]) if part["packed"] else ""
            lines.append(f"  logic {packed}[{part['word_bits'] - 1}:0] previous_{index}_{number}{unpacked};")
            if part["clock_net"] not in clock_nets:
                clock_nets.append(part["clock_net"])

        # One block per clock of the bank
        for clock_net in clock_nets:
            lines += [f"  always @(negedge {clock_net}) begin",
                      "    bit any_changed;",
                      "    any_changed = 1'b0;"]
            for number, part in enumerate(bank["parts"]):
                if part["clock_net"] != clock_net:
                    continue
                indent = "    "
                selects = ""
                loops = part["ranges"] + ([part["packed"]] if part["packed"] else [])
                for level, (left, right) in enumerate(loops):
                    low, high = min(left, right), max(left, right)
                    lines.append(f"{indent}for (int i{level} = {low}; i{level} <= {high}; i{level}++) begin")
                    indent += "  "
                    selects += f"[i{level}]"
                current = f"{part['reference']}{selects}"
                previous = f"previous_{index}_{number}{selects}"
                lines += [f"{indent}if ({current} != {previous}) begin",
                          f"{indent}  any_changed = 1'b1;",
                          f"{indent}  word_changes[{index}] += 1;"]
                if part["counter"] is not None:
                    lines.append(f"{indent}  part_changes[{part['counter']}] += 1;")
                lines += [f"{indent}end",
                          f"{indent}{previous} = {current};"]
                for _ in loops:
                    indent = indent[:-2]
                    lines.append(f"{indent}end")
            lines += [f"    if (any_changed && $realtime != load_time[{index}]) begin",
                      f"      changed[{index}] += 1;",
                      f"      load_time[{index}] = $realtime;",
                      "    end",
                      "  end", ""]

    # Counts at the end of the run
    lines += ["  final begin",
              "    string path;",
              "    int file;",
              "    if (!$value$plusargs(\"bank_activity=%s\", path)) begin",
              "      path = \"bank_activity_counts.txt\";",
              "    end",
              "    file = $fopen(path, \"w\");",
              "    $fwrite(file, \"time_ns %0.3f\\n\", $realtime);"]
    for number, root in enumerate(roots):
        lines.append(f"    $fwrite(file, \"root {number} %0d\\n\", root_cycles[{number}]);")
    for number, gate in enumerate(gates):
        lines.append(f"    $fwrite(file, \"gate {number} %0d\\n\", gate_cycles[{number}]);")
    for bank in banks:
        index = bank["index"]
        bits = " + ".join(f"$bits({part['reference']})" for part in bank["parts"])
        lines.append(f"    $fwrite(file, \"bank {index} %0d %0d %0d\\n\", {bits}, changed[{index}], "
                     f"word_changes[{index}]);")
    for part in tracked:
        lines.append(f"    $fwrite(file, \"part {part['counter']} %0d\\n\", part_changes[{part['counter']}]);")
    lines += ["    $fwrite(file, \"end\\n\");", "    $fclose(file);", "  end", "", "endmodule", "",
              f"bind {BENCH_TOP} {MONITOR} u_bank_activity ();", ""]
    return "\n".join(lines)


def generate(arguments):
    out = Path(arguments.out)
    json_folder = out / "json"
    json_folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--json-only", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps"]
    command += [f"+define+{name}" for name in arguments.define]
    command += [f"-I{folder}" for folder in arguments.include] + arguments.sources
    command += ["--top-module", BENCH_TOP, "-Mdir", str(json_folder)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr[-4000:])
        fail("Verilator could not elaborate the bench")
    rtl_folders = {Path(folder).resolve() for folder in arguments.rtl}
    design = Design(json_folder / f"V{BENCH_TOP}.tree.json", json_folder / f"V{BENCH_TOP}.tree.meta.json",
                    rtl_folders)
    banks = bank_table(design)
    clocks = [clock for register in design.registers.values() for clock in register["clocks"]]
    roots = sorted({".".join(clock["root"]) for clock in clocks})
    gate_paths = sorted({clock["gate"] for clock in clocks if clock["gate"]})
    gates = [".".join(design.clock_net({"gate": path, "root": None})) for path in gate_paths]
    # An unchanged monitor keeps its time stamp, so the bench is not built again
    monitor = out / "bank_monitor.sv"
    text = monitor_source(banks, roots, gates)
    if not monitor.exists() or monitor.read_text() != text:
        monitor.write_text(text)
    description = {"roots": roots, "gates": [design.relative(path) for path in gate_paths], "banks": banks}
    (out / "banks.json").write_text(json.dumps(description, indent=1))
    print(f"bank_activity: {len(banks)} register banks, {sum(bank['bits'] for bank in banks)} bits, "
          f"clocks {', '.join(root.split('.')[-1] for root in roots)}, {len(gates)} clock gates")


# Run and report
def read_counts(path, description):
    if not path.exists():
        fail(f"the run wrote no counts file {path}")
    roots, gates, banks, parts = {}, {}, {}, {}
    ended = False
    time_ns = None
    for line in path.read_text().splitlines():
        fields = line.split() or [""]
        if fields[0] == "time_ns" and len(fields) == 2:
            time_ns = float(fields[1])
        elif fields[0] == "root" and len(fields) == 3:
            roots[int(fields[1])] = int(fields[2])
        elif fields[0] == "gate" and len(fields) == 3:
            gates[int(fields[1])] = int(fields[2])
        elif fields[0] == "bank" and len(fields) == 5:
            banks[int(fields[1])] = tuple(int(value) for value in fields[2:])
        elif fields[0] == "part" and len(fields) == 3:
            parts[int(fields[1])] = int(fields[2])
        elif fields == ["end"]:
            ended = True
        else:
            fail(f"{path}: unparsed line '{line}'")
    counters = sum(1 for bank in description["banks"] for part in bank["parts"] if part["counter"] is not None)
    if not ended or time_ns is None or len(roots) != len(description["roots"]) or len(gates) != len(description["gates"]) \
            or len(banks) != len(description["banks"]) or len(parts) != counters:
        fail(f"{path} is incomplete")
    return time_ns, roots, gates, banks, parts


def fold(name):
    return re.sub(r"\[[^\]]*\]", "", name)


def match_netlist(banks, netlist_path):
    """Pairs every netlist bank with the RTL bank of the same name, brackets folded. A netlist name that is an RTL
    bank's name plus a field (a flattened struct) belongs to that bank. Returns the netlist's banks, those without
    an RTL bank, and the netlist banks and flops of each RTL bank."""
    netlist = []
    if not Path(netlist_path).is_file():
        fail(f"no netlist bank table {netlist_path}")
    with open(netlist_path) as file:
        lines = [line for line in file if not line.startswith("#")]
    header = lines[0].rstrip("\n").split("\t") if lines else []
    if header[:2] != ["bank", "flops"]:
        fail(f"{netlist_path}: header is not bank, flops")
    for line in lines[1:]:
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2 or not fields[1].isdigit():
            fail(f"{netlist_path}: unparsed line '{line.rstrip()}'")
        netlist.append((fields[0], int(fields[1])))
    if not netlist:
        fail(f"{netlist_path} lists no bank")
    by_name = {}
    for bank in banks:
        by_name.setdefault(fold(bank["bank"]), []).append(bank["index"])
    matched = {bank["index"]: {"flops": 0.0, "banks": []} for bank in banks}
    missing = []
    for name, flops in netlist:
        key = fold(name)
        if key not in by_name:
            key = key.rpartition(".")[0]
        if key not in by_name:
            missing.append((name, flops))
            continue
        for index in by_name[key]:
            matched[index]["flops"] += flops / len(by_name[key])
            matched[index]["banks"].append(name)
    return netlist, missing, matched


def report(arguments):
    out = Path(arguments.out)
    description = json.loads((out / "banks.json").read_text())
    counts_path = out / "counts.txt"
    log_path = out / "run.log"
    counts_path.unlink(missing_ok=True)

    # Netlist banks, checked before the run
    netlist, missing, matched = match_netlist(description["banks"], arguments.netlist_banks)
    for name, flops in missing:
        print(f"  netlist bank without RTL bank: {name} ({flops} flops)")
    large_missing = [(name, flops) for name, flops in missing if flops >= arguments.min_flops]
    if large_missing:
        fail(f"{len(large_missing)} netlist banks of {arguments.min_flops} or more flops have no RTL bank: " +
             ", ".join(name for name, _ in large_missing))

    # Workload run
    command = [arguments.binary] + arguments.plusargs.split() + [f"+bank_activity={counts_path}"]
    print("bank_activity: " + " ".join(command))
    start = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    seconds = time.monotonic() - start
    lines = log_path.read_text().splitlines()
    verdict = [line for line in lines if not line.startswith("- ")]
    print(f"bank_activity: run took {seconds:.1f} s, exit status {status}, log {log_path}")
    for line in lines:
        if line.startswith(("FIGURE", "FAIL")):
            print("  " + line)
    if not verdict or verdict[-1] != "BENCH PASS" or status != 0 or \
            any(re.search(r"BENCH FAIL|%Error|Assertion failed", line) for line in lines):
        fail(f"the run did not end with BENCH PASS, see {log_path}")
    time_ns, roots, gates, counts, part_counts = read_counts(counts_path, description)

    root_names = [root.split(".")[-1] for root in description["roots"]]
    root_cycles = dict(zip(root_names, (roots[number] for number in range(len(roots)))))
    gate_cycles = dict(zip(description["gates"], (gates[number] for number in range(len(gates)))))
    for name, cycles in root_cycles.items():
        if cycles == 0:
            fail(f"no cycle of {name} in the run")
    print(f"bank_activity: {time_ns / 1e6:.3f} ms simulated, cycles " +
          ", ".join(f"{name} {cycles}" for name, cycles in root_cycles.items()) +
          ", gates enabled " + ", ".join(f"{name} {cycles}" for name, cycles in gate_cycles.items()))

    # One row a bank
    rows = []
    for bank in description["banks"]:
        bits, changed, word_changes = counts[bank["index"]]
        if bits != bank["bits"]:
            fail(f"{bank['bank']}: the simulator counts {bits} bits, the elaborated tree {bank['bits']}")
        cycles = root_cycles[bank["clock_root"]]
        rows.append({**bank, "cycles": cycles, "changed": changed, "share": changed / cycles,
                     "word_share": word_changes / (bank["words"] * cycles),
                     "gate_enabled": gate_cycles[bank["gate"]] if bank["gate"] else None,
                     "netlist_flops": matched[bank["index"]]["flops"],
                     "netlist_banks": matched[bank["index"]]["banks"]})
    unmatched = [row for row in rows if not row["netlist_banks"]]
    for row in unmatched:
        if row["bits"] >= arguments.min_flops:
            print(f"  RTL bank without netlist bank: {row['bank']} ({row['bits']} bits)")
    print(f"  {len(unmatched)} RTL banks ({sum(row['bits'] for row in unmatched)} bits) have no netlist bank; "
          f"their netlist_flops is 0 in the table")

    # One row a word of the banks on several clocks, each word's loads over the cycles of the root clock
    words = []
    for row in rows:
        for part in row["parts"]:
            if part["counter"] is None:
                continue
            words.append({"bank": row["bank"], "word": part["name"], "clock": part["clock"],
                          "bits": part["words"] * part["word_bits"], "cycles": row["cycles"],
                          "gate_enabled": gate_cycles[part["gate"]] if part["gate"] else row["cycles"],
                          "changed": part_counts[part["counter"]],
                          "share": part_counts[part["counter"]] / (part["words"] * row["cycles"])})

    # Table
    table_path = out / "banks.tsv"
    header = ["unit", "bank", "clock", "bits", "words", "cycles", "changed", "share", "word_share",
              "gate_enabled", "netlist_flops"]
    with open(table_path, "w") as table:
        table.write("\t".join(header) + "\n")
        for row in sorted(rows, key=lambda row: (-row["bits"], row["bank"])):
            fields = [row["unit"], row["bank"], row["clock"], str(row["bits"]), str(row["words"]),
                      str(row["cycles"]), str(row["changed"]), f"{row['share']:.6f}",
                      f"{row['word_share']:.6f}" if row["words"] > 1 else "",
                      str(row["gate_enabled"]) if row["gate_enabled"] is not None else "",
                      f"{row['netlist_flops']:g}"]
            table.write("\t".join(fields) + "\n")
    words_path = out / "words.tsv"
    with open(words_path, "w") as table:
        table.write("\t".join(["bank", "word", "clock", "bits", "cycles", "gate_enabled", "changed", "share"]) + "\n")
        for word in words:
            table.write("\t".join([word["bank"], word["word"], word["clock"], str(word["bits"]), str(word["cycles"]),
                                   str(word["gate_enabled"]), str(word["changed"]), f"{word['share']:.6f}"]) + "\n")

    # Summary
    print(f"\nTop {arguments.top} banks by bits. share: cycles in which the bank loads a new value, over the cycles "
          f"of its root clock; word: the same for one word of an array, averaged over its words; gate on: share of "
          f"cycles with the unit's clock gate enabled")
    print(f"{'bank':56} {'clock':42} {'bits':>5} {'flops':>5} {'words':>5} {'share':>7} {'word':>7} {'gate on':>7}")
    for row in sorted(rows, key=lambda row: (-row["bits"], row["bank"]))[:arguments.top]:
        word = f"{row['word_share']:7.4f}" if row["words"] > 1 else f"{'':7}"
        gate = f"{row['gate_enabled'] / row['cycles']:7.4f}" if row["gate_enabled"] is not None else ""
        print(f"{row['bank']:56} {row['clock']:42} {row['bits']:5} {row['netlist_flops']:5g} {row['words']:5} "
              f"{row['share']:7.4f} {word} {gate}")

    print("\nTotals: banks, bits, netlist flops, and the mean over bits of the bank's share and of the word's share "
          "(the bank's for a single register)")
    print(f"  {'unit':14} {'clock':42} {'banks':>5} {'bits':>6} {'flops':>6} {'bank':>7} {'word':>7}")
    groups = sorted({(row["unit"], row["clock"]) for row in rows})
    for unit, clock in groups + sorted({(row["unit"], "all") for row in rows}) + [("all", "all")]:
        members = [row for row in rows if unit in ("all", row["unit"]) and clock in ("all", row["clock"])]
        bits = sum(row["bits"] for row in members)
        bank_share = sum(row["bits"] * row["share"] for row in members) / bits
        word_share = sum(row["bits"] * (row["word_share"] if row["words"] > 1 else row["share"])
                         for row in members) / bits
        flops = sum(row["netlist_flops"] for row in members)
        print(f"  {unit:14} {clock:42} {len(members):5} {bits:6} {flops:6g} {bank_share:7.4f} {word_share:7.4f}")
    print("\nBanks on several clocks, each word on its own clock. gate on: cycles with the word's clock running; "
          "share: cycles in which the word loads a new value; both over the cycles of the root clock")
    print(f"  {'word':56} {'clock':52} {'bits':>5} {'gate on':>7} {'share':>7}")
    for row in rows:
        if not row["several_clocks"]:
            continue
        for word in [word for word in words if word["bank"] == row["bank"]]:
            clock = word["clock"].removeprefix(row["bank"].rpartition(".")[0] + ".")
            print(f"  {word['word']:56} {clock:52} {word['bits']:5} {word['gate_enabled'] / word['cycles']:7.4f} "
                  f"{word['share']:7.4f}")
        print(f"  {row['bank'] + ' total':56} {row['clock']:52} {row['bits']:5} {'':7} {row['share']:7.4f}")
    print("\nClock gates: cycles of clk with the gate enabled")
    for name, cycles in gate_cycles.items():
        print(f"  {name:42} {cycles:8} of {root_cycles['clk']:8} {cycles / root_cycles['clk']:7.4f}")

    matched_flops = sum(flops for _, flops in netlist) - sum(flops for _, flops in missing)
    print(f"\nbank_activity: {len(rows)} RTL banks, {sum(row['bits'] for row in rows)} bits; netlist "
          f"{len(netlist)} banks, {sum(flops for _, flops in netlist)} flops, {matched_flops} of them in banks "
          f"with an RTL counterpart; {len(missing)} netlist banks ({sum(flops for _, flops in missing)} flops) "
          f"without one, none of {arguments.min_flops} or more flops")
    print(f"bank_activity: run {seconds:.1f} s, wrote {table_path} and {words_path}")
    print("bank_activity: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    monitor = commands.add_parser("monitor", help="elaborate the bench and write the activity monitor")
    monitor.add_argument("--out", required=True)
    monitor.add_argument("--rtl", action="append", required=True, help="folder of the chip's own RTL")
    monitor.add_argument("--define", action="append", default=[])
    monitor.add_argument("--include", action="append", default=[])
    monitor.add_argument("sources", nargs="+")
    run = commands.add_parser("report", help="run the bench with the monitor and write the table")
    run.add_argument("--out", required=True)
    run.add_argument("--binary", required=True)
    run.add_argument("--plusargs", required=True)
    run.add_argument("--netlist-banks", required=True, help="netlist register banks: bank, flops, ...")
    run.add_argument("--min-flops", type=int, default=8)
    run.add_argument("--top", type=int, default=40)
    arguments = parser.parse_args()
    if arguments.command == "monitor":
        generate(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
