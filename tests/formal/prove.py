"""Proves modules in rtl/ equivalent to their release 1.1 copies in tests/formal/reference/ with SBY."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

FORMAL = "tests/formal"
PROOFS = f"{FORMAL}/proofs.toml"
REFERENCE = f"{FORMAL}/reference"
RELEASE_HASHES = f"{REFERENCE}/release_1_1.sha256"
CLOCK_GATE_MODEL = f"{FORMAL}/clock_gate_model.sv"
CLOCK_GATE = "rtl/lib/clock_gate.sv"
KIT_CELLS = "tb/models/kit_cells.sv"
KIT_GATE = "sg13g2_slgcp_1"
DESIGN = "design.json"
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

DEFAULTS = {
    "parameters": {},
    "gate_parameters": {},
    "tie": {},
    "gated_clocks": {},
    "gate_inputs": {},
    "gate_outputs": {},
    "instance_parameters": {},
    "ignore_registers": [],
    "reset": "rst_n",
    "cut": False,
    "engine": "smtbmc z3",
    "depth": 4,
    "timeout": 1800,
}


class ProofError(Exception):
    """A proof that cannot be set up, which counts as a failure."""


def load_proofs(path):
    with open(path, "rb") as file:
        table = tomllib.load(file)
    cases = table.pop("case", {})
    proofs = {}
    for name, entry in table.items():
        unknown = set(entry) - set(DEFAULTS) - {"module"}
        if unknown:
            raise ProofError(f"{path}: [{name}] has unknown keys {sorted(unknown)}")
        proofs[name] = {**DEFAULTS, **entry, "name": name}
        # Yices can pass a false property on wide sums
        if not re.fullmatch(r"smtbmc( .*)? z3|abc pdr", proofs[name]["engine"]):
            raise ProofError(f"{path}: [{name}] engine must be smtbmc with z3 or abc pdr")
    return proofs, cases


def module_names(path):
    with open(path) as file:
        return re.findall(r"^\s*module\s+(\w+)", file.read(), flags=re.MULTILINE)


def module_genvars(paths):
    """Genvar names of each module, which read_slang lists among a blackboxed instance's parameters."""
    found = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.MULTILINE | re.DOTALL):
            names = re.findall(r"\bgenvar\s+(\w+(?:\s*,\s*\w+)*)", match.group(2))
            found[match.group(1)] = {name.strip() for group in names for name in group.split(",")}
    return found


def require(path):
    if not os.path.isfile(path):
        raise ProofError(f"missing file {path}")
    return path


def source_files(replacements):
    """The design's files with the clock gate model, and with the given files in place of those they name."""
    with open(require(DESIGN)) as file:
        files = [replacements.get(name, name) for name in json.load(file)["files"] if name != CLOCK_GATE]
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    libraries = [require(os.path.join(sram, name)) for name in SRAM_MODELS]
    return [require(CLOCK_GATE_MODEL), require(KIT_CELLS)] + [require(name) for name in files], libraries


def slang_value(value):
    if isinstance(value, bool):
        return str(int(value))
    return str(value)


def read_command(top, files, libraries, parameters, tops=(), blackboxes=()):
    words = ["read_slang", "--no-implicit-memories", "--top", top]
    for other in tops:
        words += ["--top", other]
    for name, value in parameters.items():
        words += ["-G", f"{name}={slang_value(value)}"]
    for name in blackboxes:
        words += ["--blackboxed-module", name]
    for name in libraries:
        words += ["-v", name]
    return " ".join(words + files)


def run_yosys(script_path, log_path):
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path], capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError(f"yosys failed, see {log_path}")


def side_script(side, proof, top, files, libraries, parameters, out):
    """Yosys commands that build one side as module `side`, with its ports and registers recorded."""
    lines = []
    lines_after = []
    if proof["cut"]:
        # Every submodule is cut out: its inputs become outputs of the unit, compared like the others, and
        # its outputs become inputs shared by both sides. Each instance is first given a stub with the
        # widths of its own connections, because the cut takes its port widths from the module.
        everything = set()
        for name in files + libraries:
            everything.update(module_names(name))
        blackboxes = sorted(everything - {top})
        probe = f"{out}/{side}_probe"
        with open(f"{probe}.ys", "w") as file:
            file.write(read_command(top, files, libraries, parameters, blackboxes=blackboxes) + "\n")
            file.write(f"write_json {probe}.json\n")
        run_yosys(f"{probe}.ys", f"{probe}.log")
        with open(f"{probe}.json") as file:
            cells = {name: cell for name, cell in json.load(file)["modules"][top]["cells"].items()
                     if not cell["type"].startswith("$")}
        genvars = module_genvars(files)
        with open(f"{out}/{side}_cells.json", "w") as file:
            json.dump({name: {"type": cell["type"],
                              "parameters": {key: value for key, value in cell["parameters"].items()
                                             if key not in genvars.get(cell["type"], set())}}
                       for name, cell in cells.items()}, file, indent=1)
        children = sorted({cell["type"] for cell in cells.values()})
        if children:
            with open(f"{probe}_ports.ys", "w") as file:
                file.write(read_command(children[0], files, libraries, {}, tops=children[1:],
                                        blackboxes=blackboxes) + "\n")
                file.write(f"write_json {probe}_ports.json\n")
            run_yosys(f"{probe}_ports.ys", f"{probe}_ports.log")
            with open(f"{probe}_ports.json") as file:
                modules = json.load(file)["modules"]
            stubs = []
            for number, (name, cell) in enumerate(sorted(cells.items())):
                declared = modules[cell["type"]]["ports"]
                ports_text = ", ".join(f"{declared[port]['direction']} [{len(bits) - 1}:0] {escaped(port)}"
                                       for port, bits in cell["connections"].items())
                stubs.append(f"(* blackbox *)\nmodule cut_{number} ({ports_text});\nendmodule\n")
                pattern = name.replace("[", "[[]").replace("]", "[]]")
                lines_after.append(f"chtype -set cut_{number} {top}/{pattern}")
            with open(f"{out}/{side}_stubs.v", "w") as file:
                file.write("".join(stubs))
        lines.append(read_command(top, files, libraries, parameters, blackboxes=blackboxes))
        if children:
            lines.append(f"read_verilog -lib {out}/{side}_stubs.v")
            lines += lines_after
            lines.append(f"expose -evert {top}/c:* {top}/t:$* %d")
    else:
        # The kit's gate cell must come in through clock_gate, and so through the model
        lines.append(read_command(top, files, libraries, parameters, blackboxes=[KIT_GATE]))
        lines.append(f"select -assert-none t:{KIT_GATE}")
        lines.append(f"hierarchy -top {top}")
        lines.append("flatten")
    lines.append("proc")
    lines.append("memory_collect")
    lines.append("memory_map")
    lines.append("opt_clean")
    lines.append(f"select {top}/x:*")
    lines.append(f"write_json -selected {out}/{side}_ports.json")
    lines.append("select -clear")
    lines.append(f"select -set registers {top}/t:$*dff* {top}/t:$*latch* {top}/t:$ff %u %u")
    lines.append(f"tee -q -o {out}/{side}_registered_outputs.txt select -list @registers %co:+[Q] {top}/o:* %i")
    lines.append("select -clear")
    # The new side's logic reads its registers through inputs, which the miter drives from the release 1.1
    # side where a register is shared
    lines.append(f"expose -dff {'-cut ' if side == 'gate' else ''}{top}")
    lines.append(f"select {top}/x:*")
    lines.append(f"write_json -selected {out}/{side}_exposed.json")
    lines.append("select -clear")
    lines.append(f"rename {top} {side}")
    lines.append(f"design -stash {side}")
    return lines


def ports(path, module):
    with open(path) as file:
        found = json.load(file)["modules"][module]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in found.items()}


def registered(path):
    with open(path) as file:
        return {line.strip().split("/", 1)[1] for line in file if "/" in line}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def expression(value, width, names):
    """A number, an input of the miter, or a Verilog expression written in the table."""
    if isinstance(value, bool):
        value = int(value)
    if isinstance(value, int):
        return f"{width}'d{value}"
    if isinstance(value, str):
        return escaped(value) if value in names else f"({value})"
    raise ProofError(f"value {value!r} is neither a number nor an expression")


def miter(proof, gold_top, gate_top, out):
    """Matches the two sides' ports and writes the miter. Returns the miter's assertions by line number and
    the numbers of outputs and registers compared."""
    gold_ports = ports(f"{out}/gold_ports.json", gold_top)
    gate_ports = ports(f"{out}/gate_ports.json", gate_top)
    gold_all = ports(f"{out}/gold_exposed.json", gold_top)
    gate_all = ports(f"{out}/gate_exposed.json", gate_top)
    gold_registers = {name: port for name, port in gold_all.items() if name not in gold_ports}
    gate_registers = {name: port for name, port in gate_all.items()
                      if name not in gate_ports and port[0] == "output"}
    gate_reads = {name: port for name, port in gate_all.items()
                  if name not in gate_ports and port[0] == "input"}

    problems = []
    for name, (direction, width) in gold_ports.items():
        if name not in gate_ports:
            problems.append(f"{direction} {name} of release 1.1 is missing in the new module")
        elif gate_ports[name] != (direction, width):
            problems.append(f"{name} is {direction} [{width}] in release 1.1 and {gate_ports[name][0]} "
                            f"[{gate_ports[name][1]}] in the new module")
    for name, (direction, width) in gate_ports.items():
        if name in gold_ports:
            continue
        if direction == "input" and name not in proof["gate_inputs"]:
            problems.append(f"input {name} is new; give its value under gate_inputs")
        if direction == "output" and name not in proof["gate_outputs"]:
            problems.append(f"output {name} is new; give the input it must follow under gate_outputs")
    for name in list(proof["tie"]) + list(proof["gated_clocks"]) + [proof["reset"]]:
        if name not in gold_ports or gold_ports[name][0] != "input":
            problems.append(f"{name} is not an input of release 1.1")
    for name, source in proof["gated_clocks"].items():
        if not isinstance(source, dict) or set(source) != {"clock", "enable"}:
            problems.append(f"gated_clocks.{name} must give exactly a clock and an enable")
        elif proof["gate_inputs"].get(source["clock"]) != "free":
            problems.append(f"gated_clocks.{name} takes its clock from {source['clock']}, which is not a free "
                            "new input")
        if name in proof["tie"]:
            problems.append(f"{name} is both tied and a gated clock")
    for name in proof["gate_inputs"]:
        if name in gold_ports:
            problems.append(f"gate_inputs names {name}, which release 1.1 has; give it under tie")
    for name in proof["gate_outputs"]:
        if name in gold_ports:
            problems.append(f"gate_outputs names {name}, which release 1.1 has")
    if problems:
        raise ProofError("; ".join(problems))

    inputs = {name: width for name, (direction, width) in gold_ports.items()
              if direction == "input" and name not in proof["tie"] and name not in proof["gated_clocks"]}
    inputs.update({name: gate_ports[name][1] for name, value in proof["gate_inputs"].items()
                   if name in gate_ports and value == "free"})
    shared_registers = sorted(name for name in gold_registers
                              if name in gate_registers and name not in proof["ignore_registers"])
    registered_outputs = sorted(registered(f"{out}/gold_registered_outputs.txt")
                                & registered(f"{out}/gate_registered_outputs.txt"))
    for name in shared_registers:
        if gold_registers[name] != gate_registers[name]:
            raise ProofError(f"register {name} has {gold_registers[name][1]} bits in release 1.1 and "
                             f"{gate_registers[name][1]} in the new module")

    def wire(side, name):
        return escaped(f"{side}.{name}")

    lines = ["// Generated by tests/formal/prove.py: both sides on the same inputs, every shared output and",
             "// register compared, the registers equal and the reset asserted in the first step",
             "module miter ("]
    lines.append(",\n".join(f"  input wire [{width - 1}:0] {escaped(name)}" for name, width in inputs.items()))
    lines.append(");")
    held = {**{name: (value, gold_ports[name][1]) for name, value in proof["tie"].items()},
            **{name: (value, gate_ports[name][1]) for name, value in proof["gate_inputs"].items()
               if name in gate_ports and value != "free"}}
    for name, (value, width) in held.items():
        lines.append(f"  wire [{width - 1}:0] {escaped(name)} = {expression(value, width, inputs)};")

    # A clock that both sides take from a unit's gate is built here from that gate's clock and enable, with
    # the same latch as the gate model, so the new side's own gates on the free clock see the same edges
    for name, source in proof["gated_clocks"].items():
        latch = escaped(f"{name}.enable_latched")
        clock = escaped(source["clock"])
        lines.append(f"  reg {latch};")
        lines.append(f"  always @* if (!{clock}) {latch} = {expression(source['enable'], 1, inputs)};")
        lines.append(f"  wire [0:0] {escaped(name)} = {clock} & {latch};")

    # Where a register is shared, the new side reads the release 1.1 side's value, so that logic common
    # to both sides merges and the solver is left with the changed part. Each shared register and output is
    # asserted equal in every step, so by induction on the steps the substitution changes nothing.
    compared = [name for name, (direction, width) in gold_ports.items() if direction == "output"]
    connections = {"gold": [], "gate": []}
    for name, (direction, width) in gate_reads.items():
        register = name.removesuffix(".i")
        if register in shared_registers or register in compared:
            connections["gate"].append(f"    .{escaped(name)}({wire('gold', register)})")
        elif register in gate_registers or register in gate_ports:
            connections["gate"].append(f"    .{escaped(name)}({wire('gate', register)})")
        else:
            raise ProofError(f"cut input {name} of the new module has no register")
    for side, side_ports, side_registers in (("gold", gold_ports, gold_registers),
                                             ("gate", gate_ports, gate_registers)):
        for name, (direction, width) in list(side_ports.items()) + list(side_registers.items()):
            if direction == "input":
                signal = escaped(name)
            else:
                lines.append(f"  wire [{width - 1}:0] {wire(side, name)};")
                signal = wire(side, name)
            connections[side].append(f"    .{escaped(name)}({signal})")
    lines.append("  gold gold_side (\n" + ",\n".join(connections["gold"]) + "\n  );")
    lines.append("  gate gate_side (\n" + ",\n".join(connections["gate"]) + "\n  );")

    checks = {}
    lines.append("  always @* begin")
    lines.append("    if ($initstate) begin")
    lines.append(f"      assume (!{escaped(proof['reset'])});")
    for name in registered_outputs + shared_registers:
        lines.append(f"      assume ({wire('gold', name)} == {wire('gate', name)});")
    lines.append("    end")
    for kind, names in (("output", compared), ("register", shared_registers)):
        for name in names:
            lines.append(f"    assert ({wire('gold', name)} == {wire('gate', name)});")
            checks[lines[-1].strip()] = f"{kind} {name}"
    for name, expected in proof["gate_outputs"].items():
        if name not in gate_ports:
            continue
        target = expression(expected, gate_ports[name][1], {**inputs, **held})
        lines.append(f"    assert ({wire('gate', name)} == {target});")
        checks[lines[-1].strip()] = f"new output {name}"
    lines.append("  end")
    lines.append("endmodule")
    text = "\n".join(lines) + "\n"
    with open(f"{out}/miter.sv", "w") as file:
        file.write(text)
    checks = {number: checks[line.strip()] for number, line in enumerate(text.splitlines(), 1)
              if line.strip() in checks}

    summary = [f"outputs compared: {len(compared)}",
               f"registers compared: {len(shared_registers)}",
               f"registers of release 1.1 only: {sorted(set(gold_registers) - set(gate_registers))}",
               f"registers of the new module only: {sorted(set(gate_registers) - set(gold_registers))}",
               f"registers not compared: {sorted(proof['ignore_registers'])}",
               f"new inputs held: {sorted(set(proof['gate_inputs']) & set(gate_ports))}",
               f"clocks from a unit gate: {sorted(proof['gated_clocks'])}",
               f"new outputs checked: {sorted(set(proof['gate_outputs']) & set(gate_ports))}",
               f"listed but not in the new module: "
               f"{sorted((set(proof['gate_inputs']) | set(proof['gate_outputs'])) - set(gate_ports))}"]
    with open(f"{out}/summary.txt", "w") as file:
        file.write("\n".join(summary) + "\n")
    return checks, len(compared), len(shared_registers)


def check_instances(proof, out):
    """In a unit, every submodule keeps its module and parameters, except for the parameters named under
    instance_parameters."""
    def load(side):
        with open(f"{out}/{side}_cells.json") as file:
            cells = json.load(file)
        types = {name: cell["type"].removesuffix("_ref") for name, cell in cells.items()}
        return types, {name: {key: int(value, 2) if set(value) <= {"0", "1"} else value
                              for key, value in cell["parameters"].items()} for name, cell in cells.items()}

    gold_types, gold_cells = load("gold")
    gate_types, gate_cells = load("gate")
    problems = []
    for name in sorted(set(gold_cells) ^ set(gate_cells)):
        side = "release 1.1" if name in gold_cells else "the new module"
        problems.append(f"instance {name} is only in {side}")
    for name in sorted(set(gold_cells) & set(gate_cells)):
        if gold_types[name] != gate_types[name]:
            problems.append(f"instance {name} is a {gate_types[name]}, not a {gold_types[name]}")
    expected = proof["instance_parameters"]
    for name in sorted(set(gold_cells) & set(gate_cells)):
        for key in sorted(set(gold_cells[name]) | set(gate_cells[name])):
            full = f"{name}.{key}"
            gate_value = gate_cells[name].get(key)
            if full in expected:
                if gate_value != expected[full]:
                    problems.append(f"{full} is {gate_value}, expected {expected[full]}")
            elif gold_cells[name].get(key) != gate_value:
                problems.append(f"{full} changed from {gold_cells[name].get(key)} to {gate_value}")
    if problems:
        raise ProofError("; ".join(problems))


def run_sby(proof, out, engine, name):
    """Runs SBY on the miter in out/name and returns its status."""
    lines = ["[options]", "mode prove", f"depth {proof['depth']}", "multiclock on", f"timeout {proof['timeout']}"]
    if engine.startswith("abc"):
        lines.append("aigsmt z3")
    lines += ["", "[engines]", engine, "", "[script]", "read_rtlil design.il", "read_verilog -formal miter.sv",
              "prep -flatten -top miter", "", "[files]", f"{os.path.abspath(out)}/design.il",
              f"{os.path.abspath(out)}/miter.sv", ""]
    with open(f"{out}/{name}.sby", "w") as file:
        file.write("\n".join(lines))
    with open(f"{out}/{name}.log", "w") as log:
        subprocess.run(["sby", "-f", "-d", f"{out}/{name}", f"{out}/{name}.sby"], stdout=log,
                       stderr=subprocess.STDOUT)
    status_path = f"{out}/{name}/status"
    return open(status_path).read().split()[0] if os.path.isfile(status_path) else "ERROR"


def failed_checks(checks, log_path):
    found = []
    if os.path.isfile(log_path):
        with open(log_path) as file:
            for line in file:
                match = re.search(r"Assert failed in miter: miter\.sv:(\d+)", line)
                if match and int(match.group(1)) in checks:
                    found.append(checks[int(match.group(1))])
    return sorted(set(found))


def prove(proof, build, replacements=None, label=None):
    """Runs one proof; returns (passed, message)."""
    label = label or proof["name"]
    out = os.path.join(build, label)
    module = proof["module"]
    start = time.time()
    try:
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        gold_top = f"{module}_ref"
        gate_top = module
        reference = require(f"{REFERENCE}/{gold_top}.sv")
        replacements = replacements or {}
        gold_files, libraries = source_files({})
        files, _ = source_files(replacements)
        gold_files += sorted(os.path.join(REFERENCE, name) for name in os.listdir(REFERENCE)
                             if name.endswith("_ref.sv"))
        if reference not in gold_files:
            raise ProofError(f"missing file {reference}")

        script = side_script("gold", proof, gold_top, gold_files, libraries, proof["parameters"], out)
        script += side_script("gate", proof, gate_top, files, libraries,
                              {**proof["parameters"], **proof["gate_parameters"]}, out)
        script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
                   f"write_rtlil {out}/design.il"]
        with open(f"{out}/prepare.ys", "w") as file:
            file.write("\n".join(script) + "\n")
        run_yosys(f"{out}/prepare.ys", f"{out}/prepare.log")

        if proof["cut"]:
            check_instances(proof, out)
        checks, outputs, registers = miter(proof, gold_top, gate_top, out)
        name = "sby"
        status = run_sby(proof, out, proof["engine"], name)
        engine = proof["engine"]
        if status == "UNKNOWN" and engine.startswith("smtbmc"):
            # k-induction did not close within its depth, which a real difference deeper than the base case
            # also gives; PDR has no depth and decides either way
            name = "pdr"
            engine = "abc pdr"
            status = run_sby(proof, out, engine, name)
        seconds = time.time() - start
        scope = f"{outputs} outputs, {registers} registers, {engine}"
        if status == "PASS":
            return True, f"formal {label}: PASS ({scope}, {seconds:.1f} s)"
        names = ", ".join(failed_checks(checks, f"{out}/{name}/logfile.txt")) or "an assertion"
        detail = ""
        if status == "FAIL":
            detail = f", differs at {names}, trace in {out}/{name}/engine_0"
        elif status in ("UNKNOWN", "TIMEOUT"):
            detail = ", undecided"
        return False, f"formal {label}: FAIL ({status}{detail}, {scope}, {seconds:.1f} s, see {out}/{name}.log)"
    except (ProofError, OSError, json.JSONDecodeError, KeyError) as error:
        return False, f"formal {label}: FAIL ({error})"


def elaborated_files(proofs, files):
    """Design files that some proof elaborates on both sides: below a proof that is not cut, the files of
    every module it instantiates, in its new version and in its release 1.1 copy. A cut proof reads the
    files of its submodules only for their ports."""
    owner = {}
    bodies = {}
    sources = list(files) + [os.path.join(REFERENCE, name) for name in sorted(os.listdir(REFERENCE))
                             if name.endswith("_ref.sv")]
    for path in sources:
        with open(require(path)) as file:
            text = file.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.MULTILINE | re.DOTALL):
            name = match.group(1).removesuffix("_ref")
            if path in files:
                owner[name] = path
            bodies.setdefault(name, []).append(match.group(2))
    found = set()
    pending = [proof["module"] for proof in proofs.values() if not proof["cut"]]
    while pending:
        module = pending.pop()
        if module in found:
            continue
        found.add(module)
        for body in bodies.get(module, []):
            for other in owner:
                if re.search(rf"^\s*{other}(_ref)?\s+(#|\w+\s*\()", body, flags=re.MULTILINE):
                    pending.append(other)
    return {owner[module] for module in found if module in owner}


def check_files(proofs, replacements):
    """Every design file that differs from release 1.1 and that a proof elaborates must be the file of a
    proved module, because the proofs read the other files as they are on both sides."""
    try:
        with open(require(RELEASE_HASHES)) as file:
            release = dict(reversed(line.split()) for line in file if not line.startswith("#"))
        with open(require(DESIGN)) as file:
            files = json.load(file)["files"]
        proved = {f"rtl/{proof['module']}.sv" for proof in proofs.values()}
        elaborated = elaborated_files(proofs, files)
        changed = []
        outside = []
        problems = [f"{name} is gone" for name in sorted(set(release) - set(files))]
        for name in files:
            with open(require(replacements.get(name, name)), "rb") as file:
                digest = hashlib.sha256(file.read()).hexdigest()
            if release.get(name) == digest:
                continue
            if name in proved:
                changed.append(name)
            elif name in elaborated:
                problems.append(f"{name} {'differs from' if name in release else 'is not in'} release 1.1, "
                                "has no proof and is read by a proof")
            else:
                outside.append(name)
    except (ProofError, OSError, ValueError) as error:
        return False, f"formal files: FAIL ({error})"
    if problems:
        return False, f"formal files: FAIL ({'; '.join(problems)})"
    return True, (f"formal files: PASS ({len(files) - len(changed) - len(outside)} files as in release 1.1, "
                  f"{len(changed)} proved modules changed, {len(outside)} files changed that no proof "
                  f"elaborates{': ' + ', '.join(outside) if outside else ''})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*", help="proofs, or modules whose proofs run; 'all' for every proof")
    parser.add_argument("--build", default="build/formal")
    parser.add_argument("--jobs", type=int, default=1, help="proofs at a time; each smtbmc proof runs two solvers")
    parser.add_argument("--gate-source", help="file read in place of rtl/MODULE.sv, for one proof")
    parser.add_argument("--replace", action="append", default=[],
                        help="file read in place of the design file of the same name on the new side")
    parser.add_argument("--case", action="store_true", help="run the cases that must fail")
    parser.add_argument("--proofs", default=PROOFS, help="the table of proofs")
    args = parser.parse_args()

    try:
        proofs, cases = load_proofs(args.proofs)
    except (ProofError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"formal: FAIL ({error})")
        return 1
    if args.case:
        failures = 0
        for name, case in cases.items():
            if args.names not in ([], ["all"]) and name not in args.names:
                continue
            if "replace" in case:
                passed, message = check_files(proofs, case["replace"])
                found = "has no proof" in message
            else:
                proof = proofs[case["proof"]]
                module_file = f"rtl/{proof['module']}.sv"
                source = case.get("gate_source")
                if "edit" in case:
                    # One text of the module replaced, which must be there exactly once
                    source = os.path.join(args.build, "case_sources", f"{name}.sv")
                    with open(module_file) as file:
                        text = file.read()
                    before, after = case["edit"]
                    if text.count(before) != 1:
                        source = None
                    else:
                        os.makedirs(os.path.dirname(source), exist_ok=True)
                        with open(source, "w") as file:
                            file.write(text.replace(before, after))
                if source is None:
                    passed, message = False, f"formal case_{name}: FAIL (its edit is not found once in {module_file})"
                else:
                    passed, message = prove(proof, args.build, {module_file: source}, label=f"case_{name}")
                found = "differs at" in message
            print(message)
            if passed or not found:
                print(f"formal case {name}: the check did not find the fault")
                failures += 1
            else:
                print(f"formal case {name}: failed as it must")
        return 1 if failures else 0

    selected = []
    for name in args.names:
        matches = [proof for proof in proofs.values()
                   if name == "all" or name == proof["name"] or name == proof["module"]]
        if not matches:
            print(f"formal {name}: FAIL (no such proof or module in {args.proofs})")
            return 1
        selected += [proof for proof in matches if proof not in selected]
    if not selected:
        parser.error("name a proof, a module or all")
    if args.gate_source and len(selected) != 1:
        parser.error("--gate-source needs exactly one proof")

    replacements = {}
    with open(DESIGN) as file:
        for name in json.load(file)["files"]:
            for replacement in args.replace:
                if os.path.basename(replacement) == os.path.basename(name):
                    replacements[name] = replacement
    unused = set(args.replace) - set(replacements.values())
    if unused:
        parser.error(f"no design file is named like {sorted(unused)}")
    if args.gate_source:
        replacements[f"rtl/{selected[0]['module']}.sv"] = args.gate_source

    results = []
    if "all" in args.names:
        passed, message = check_files(proofs, replacements)
        print(message, flush=True)
        results.append(passed)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(prove, proof, args.build, replacements) for proof in selected]
        for future in futures:
            passed, message = future.result()
            print(message, flush=True)
            results.append(passed)
    failed = results.count(False)
    if len(results) > 1:
        print(f"formal: {'FAIL' if failed else 'PASS'} ({len(results) - failed} of {len(results)} checks passed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
