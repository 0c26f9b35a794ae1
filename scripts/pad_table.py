"""Writes the pad list with board timing (handoff/pads.rst): pads from the final database, budgets from the
constraints as the sign-off run read them, the chip's own figures from the port slacks of that layout
(scripts/port_slack.tcl), held to the sign-off run's timing reports, and the output pads' Liberty at the
board load. Runs under openroad -python."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

import odb

MODES = ("func", "bist", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
IO_CORNERS = ("slow_1p08V_3p0V_125C", "typ_1p2V_3p3V_25C", "fast_1p32V_3p6V_m40C")
OUTPUT_PADS = ("sg13g2_IOPadOut4mA", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA")
SIDES = ("south", "east", "north", "west")
# A port slack may differ from the sign-off report's by rounding only
AGREEMENT_NS = 0.002


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def um(dbu, block):
    return dbu / block.getDbUnitsPerMicron()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def bond_centre(box, side):
    """Centre of the bond pad's square at the cell's outer end, beyond the bridge to the I/O cell."""
    half = min(box.getDX(), box.getDY()) / 2
    x, y = centre(box)
    if side == "south":
        y = box.yMin() + half
    elif side == "north":
        y = box.yMax() - half
    elif side == "west":
        x = box.xMin() + half
    else:
        x = box.xMax() - half
    return x, y


def pads(block):
    """The ring's I/O cells with side, position from the west or south end, bond pad centre and port."""
    die = block.getDieArea()
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() in ("PAD_INPUT", "PAD_OUTPUT", "PAD_POWER", "PAD_INOUT")]
    bonds = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("bondpad")]
    found = []
    for cell in cells:
        x, y = centre(cell.getBBox())
        gaps = {"south": y - die.yMin(), "north": die.yMax() - y, "west": x - die.xMin(), "east": die.xMax() - x}
        side = min(gaps, key=gaps.get)
        bond = min(bonds, key=lambda inst: abs(centre(inst.getBBox())[0] - x) + abs(centre(inst.getBBox())[1] - y))
        nets = [term.getNet() for term in bond.getITerms() if term.getNet() is not None]
        ports = [bterm.getName() for net in nets for bterm in net.getBTerms()]
        if len(ports) != 1:
            fail(f"{cell.getName()}: its bond pad {bond.getName()} reaches {len(ports)} ports")
        along = x if side in ("south", "north") else y
        found.append({"cell": cell, "side": side, "along": along, "bond": bond_centre(bond.getBBox(), side), "port": ports[0],
                      "master": cell.getMaster().getName(), "net": nets[0]})
    for side in SIDES:
        row = sorted((pad for pad in found if pad["side"] == side), key=lambda pad: pad["along"])
        if len(row) != 16:
            fail(f"{len(row)} pads on the {side} side, not 16")
        for position, pad in enumerate(row, 1):
            pad["position"] = position
    return sorted(found, key=lambda pad: (SIDES.index(pad["side"]),
                                          pad["position"] if pad["side"] in ("south", "east") else -pad["position"]))


def liberty_cells(text):
    """Cell bodies of a Liberty file by name."""
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        cells[match.group(1)] = text[match.end():position]
    return cells


def numbers(text):
    return [float(value) for value in re.findall(r"[-0-9.eE+]+", text)]


def table_at(body, name, slew, load):
    """A pin's two-variable delay table (input transition, load) read at one point, linearly."""
    match = re.search(name + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*\"([^\"]*)\"\s*\);\s*index_2\s*\(\s*\"([^\"]*)\"\s*\);"
                      r"\s*values\s*\((.*?)\);", body, re.S)
    if match is None:
        fail(f"no {name} table")
    slews, loads, values = numbers(match.group(1)), numbers(match.group(2)), numbers(match.group(3).replace("\\", " "))

    def between(axis, value):
        low = max([0] + [index for index in range(len(axis) - 1) if axis[index] <= value])
        return low, (value - axis[low]) / (axis[low + 1] - axis[low])

    row, row_share = between(slews, slew)
    column, column_share = between(loads, load)
    corner = [[values[(row + i) * len(loads) + column + j] for j in (0, 1)] for i in (0, 1)]
    near = [corner[i][0] + column_share * (corner[i][1] - corner[i][0]) for i in (0, 1)]
    return near[0] + row_share * (near[1] - near[0]), loads[-1]


def signoff_facts(path):
    """Clocks, port budgets and slack rows of a sign-off timing session (sta.tsv)."""
    clocks, budgets, bounds, held, slacks, load, transition = {}, {}, {}, {}, [], None, None
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
        elif fields[0] != "sdc":
            continue
        elif fields[1] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"clocks:(\S+)", line).group(1)
            side = "max" if "-max" in fields else "min"
            for port in re.findall(r"ports:([^\s{}]+)", line):
                entry = budgets.setdefault(port, {"clock": clock, "fall": "-clock_fall" in fields})
                entry[side] = float(fields[2])
        elif fields[1] == "set_max_delay" and "-ignore_clock_latency" in fields:
            for port in re.findall(r"ports:([^\s{}]+)", line):
                bounds[port] = float(fields[-1])
        elif fields[1] == "set_case_analysis":
            held[fields[-1].split(":", 1)[1]] = fields[2]
        elif fields[1] == "set_load":
            load = float(fields[3]) / 1000
        elif fields[1] == "set_input_transition":
            transition = float(fields[2])
    if not clocks or not slacks:
        fail(f"no clocks or no slacks in {path}")
    return {"clocks": clocks, "budgets": budgets, "bounds": bounds, "held": held, "slacks": slacks,
            "load": load, "transition": transition}


def port_slacks(path):
    found = {}
    for line in read_text(path).splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"cannot parse '{line}' in {path}")
        found[(fields[0], fields[1])] = float(fields[2])
    return found


def agree(mode, corner, facts, ours, directions):
    """Holds the port slacks to the sign-off report: equal at outputs, and at inputs never above a path of its own."""
    matched = 0
    for side, check, slack, end, start in facts["slacks"]:
        if end in directions and directions[end] == "output":
            key = (end, "setup" if side == "max" else "hold")
            if check == "setup":
                key = (end, "bounded_setup")
            if key not in ours or abs(ours[key] - slack) > AGREEMENT_NS:
                fail(f"{mode} {corner}: {end} {key[1]} slack {ours.get(key, 'missing')} here, {slack:.4f} ns in sign-off's report")
            matched += 1
        elif start in directions and directions[start] == "input":
            mine = [value for (port, check_name), value in ours.items()
                    if port == start and (check_name.endswith("setup") if side == "max" else check_name.endswith("hold"))]
            if not mine or min(mine) > slack + AGREEMENT_NS:
                fail(f"{mode} {corner}: {start} {side} slack {min(mine) if mine else 'missing'} here, "
                     f"{slack:.4f} ns to {end} in sign-off's report")
            matched += abs(min(mine) - slack) <= AGREEMENT_NS
    return matched


def figures(port, direction, facts, ours):
    """Against what, the budget and the chip's figure, or None for a pin that the mode does not time."""
    clocks, budget = facts["clocks"], facts["budgets"].get(port)
    if port in facts["held"]:
        return f"held at {facts['held'][port]}", "", None
    if port in clocks and direction == "input":
        return f"clock, {clocks[port]:g} ns", "", None
    setup, hold = ours.get((port, "setup")), ours.get((port, "hold"))
    if budget and "max" in budget and (setup is not None or hold is not None):
        period = clocks[budget["clock"]]
        edge = "fall" if budget["fall"] else "rise"
        if direction == "input":
            # Sampled at the rising edge after the reference edge, and held past the rising edge before it
            before, after = (period / 2, -period / 2) if budget["fall"] else (period, 0.0)
            allowed = (before - budget["max"], budget["min"] - after)
            chip = (allowed[0] - setup if setup is not None else None, allowed[1] - hold if hold is not None else None)
        else:
            allowed = (-budget["min"], period - budget["max"])
            chip = (allowed[0] + hold if hold is not None else None, allowed[1] - setup if setup is not None else None)
        return f"{budget['clock']} {edge}", allowed, chip
    if port in facts["bounds"] and (port, "bounded_setup") in ours:
        bound = facts["bounds"][port]
        return "bounded", bound, bound - ours[(port, "bounded_setup")]
    if (port, "forwarded_max") in ours:
        return "clk, forwarded", "", (ours[(port, "forwarded_min")], ours[(port, "forwarded_max")])
    return None


def number(value):
    return f"{value:.2f}" if round(value, 2) != 0 else "0.00"


def show(value, direction):
    if value in ("", None):
        return ""
    if isinstance(value, float):
        return number(value)
    first, second = ("" if item is None else number(item) for item in value)
    return f"{first} / {second}" if direction == "input" else f"{first} to {second}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--slacks", required=True, help="folder of port_slack.tcl's MODE_CORNER.tsv")
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--io-lib", required=True, help="the kit's I/O Liberty folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if not Path(args.db).is_file():
        fail(f"cannot read {args.db}")
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    ring = pads(block)
    directions = {pad["port"]: pad["net"].getSigType().lower() if pad["net"].getSigType() in ("POWER", "GROUND")
                  else next(iter(pad["net"].getBTerms())).getIoType().lower() for pad in ring}

    # Supplies: each pad's domain from the kit's voltage map and the pad pin's supply pair
    typical = read_text(Path(args.io_lib) / f"sg13g2_io_{IO_CORNERS[1]}.lib")
    volts = {name: float(value) for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.]+)\s*\)", typical)}
    cells = liberty_cells(typical)
    pairs = {}
    for body in cells.values():
        for ground, power in re.findall(r"related_ground_pin\s*:\s*(\w+);\s*related_power_pin\s*:\s*(\w+);", body):
            pairs[ground] = power
            pairs[power] = power

    def domain(pad):
        if directions[pad["port"]] in ("power", "ground"):
            power = pairs.get(pad["port"])
        else:
            match = re.search(r"pin\s*\(\s*pad\s*\)\s*\{.*?related_power_pin\s*:\s*(\w+);", cells.get(pad["master"], ""), re.S)
            power = match.group(1) if match else None
        if power not in volts:
            fail(f"{pad['cell'].getName()}: no supply voltage for {pad['master']}")
        return f"{volts[power]:g} V ({power}, {[ground for ground, of in pairs.items() if of == power and ground != power][0]})"

    # Timing of each mode and corner, held to the sign-off report
    facts, ours = {}, {}
    for mode in MODES:
        for corner in CORNERS:
            facts[mode, corner] = signoff_facts(Path(args.timing) / mode / corner / "sta.tsv")
            ours[mode, corner] = port_slacks(Path(args.slacks) / f"{mode}_{corner}.tsv")
            matched = agree(mode, corner, facts[mode, corner], ours[mode, corner], directions)
            print(f"pad_table: {mode} {corner}: {matched} port paths of the sign-off report agree within {AGREEMENT_NS * 1000:.0f} ps")

    rows = []
    for pad in ring:
        port, direction = pad["port"], directions[pad["port"]]
        if direction not in ("input", "output"):
            continue
        found = {mode: [figures(port, direction, facts[mode, corner], ours[mode, corner]) for corner in CORNERS] for mode in MODES}
        modes = [mode for mode in MODES if found[mode][0] is not None]
        if "bist" in modes and found["bist"] == found["func"]:
            modes.remove("bist")
            found["func, bist"] = found.pop("func")
            modes[modes.index("func")] = "func, bist"
        for mode in modes:
            (against, allowed, slow), (_, _, fast) = found[mode]
            rows.append((port, mode, against, show(allowed, direction), show(slow, direction), show(fast, direction)))

    # Output pads weighed against the board load
    load, transition = facts["func", CORNERS[0]]["load"], facts["func", CORNERS[0]]["transition"]
    drives = []
    for corner in IO_CORNERS:
        corner_cells = liberty_cells(read_text(Path(args.io_lib) / f"sg13g2_io_{corner}.lib"))
        for master in OUTPUT_PADS:
            body = corner_cells[master]
            pin = re.search(r"pin\s*\(\s*pad\s*\)\s*\{(.*)", body, re.S).group(1)
            capacitance = float(re.search(r"max_capacitance\s*:\s*([0-9.]+)", pin).group(1))
            rise, end = table_at(pin, "cell_rise", 0.17, load)
            edge, _ = table_at(pin, "rise_transition", 0.17, load)
            current = re.search(r"drive_current\s*:\s*([0-9.]+)", pin).group(1)
            drives.append((corner, master, current, capacitance, end, rise, edge))

    write(args, ring, directions, domain, rows, drives, load, transition, facts["func", CORNERS[0]]["clocks"]["res_clk"])


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def paragraph(text):
    return textwrap.wrap(text, 110) + [""]


def write(args, ring, directions, domain, rows, drives, load, transition, result_period):
    slow = {master: (capacitance, end, rise, edge) for corner, master, current, capacitance, end, rise, edge in drives
            if corner == IO_CORNERS[0]}
    currents = {master: current for _, master, current, *_ in drives}
    used = sorted({pad["master"] for pad in ring if directions[pad["port"]] == "output"})
    together = sum(1 for row in rows
                   if row[1].startswith("func") and row[2] == "res_clk rise" and directions[row[0]] == "output")
    grounds = sum(1 for pad in ring if pad["port"] == "iovss")
    meeting = sorted({master for _, master, _, capacitance, *_ in drives if capacitance >= load})

    text = ["Chenille-BVM pad list", "=====================", "",
            f".. Generated by make pad-table (scripts/pad_table.py) from {args.run}. Do not edit.", ""]
    text += paragraph(
        "Chenille-BVM sits in a ring of 64 pads, sixteen on each side. Every port has its pin on a 70 um bond pad "
        "in TopMetal2, 7 um outside its I/O cell and joined to the cell's pad pin by a TopMetal2 bridge of the pad's "
        "width. The pad itself has no metal or via below TopMetal2, and only floating fill lies under it. "
        "Positions count from the west end of the south and north sides and "
        "from the south end of the west and east sides, and x and y give the bond pad centre in um from the die's "
        f"southwest corner. The figures come from the layout of {args.run} and its sign-off timing.")
    text += ["Pads", "----", ""]
    text += paragraph(
        "The list runs counterclockwise seen from above, from the southwest corner. The supply column gives the "
        "domain that the pad serves, or for a signal pad the supply of its pin.")
    listed = []
    for pad in ring:
        x, y = (um(value, pad["cell"].getBlock()) for value in pad["bond"])
        listed.append((pad["side"], pad["position"], f"{x:,.1f}", f"{y:,.1f}", pad["master"], pad["port"],
                       directions[pad["port"]], domain(pad)))
    text += table(("Side", "Pos.", "x (um)", "y (um)", "Pad cell", "Port", "Dir.", "Supply"), listed)

    text += ["", "Board timing", "------------", ""]
    text += paragraph(
        f"Every figure is in ns at the pins, with {load:g} pF on every output and {transition:g} ns edges on every "
        "input, against the named edge of the interface clock at its own pin. For an input the budget is the setup "
        "before the rising edge that samples it and the hold after that edge, as the board gives them, and the "
        "chip's own figure is the setup and hold that it needs, which is the budget less the sign-off slack. A "
        "negative hold means that the pin may change that long before the edge. For an output the figures are "
        "the earliest and latest change after the clock edge. The chip's figures include the clock uncertainty "
        "and the 5% on-chip variation that sign-off applies.")
    text += paragraph(
        "A bounded pin is asynchronous, and its path inside the chip is held within the given maximum delay. The "
        "chip's figure is that path's delay. ``res_clk`` is ``clk`` divided by four, and its figures are the "
        "delay of its rising edge from ``clk``, pin to pin. The BIST mode shares the functional mode's "
        "constraints, and a row for both means that their figures are equal.")
    text += table(("Port", "Mode", "Against", "Budget", "Slow corner", "Fast corner"), rows)

    text += ["", "Output drive", "------------", ""]
    text += paragraph(
        f"Every output uses ``{'``, ``'.join(used)}``. The kit's output pads were weighed at the {load:g} pF board "
        "load with their Liberty views: the largest load that each pad's Liberty allows, and its rising delay and "
        f"edge at {load:g} pF read from its tables at a 0.17 ns input edge, at the slow corner.")
    weighed = []
    for master in OUTPUT_PADS:
        limits = " / ".join(f"{capacitance:.2f}" for corner, name, _, capacitance, *_ in drives if name == master)
        capacitance, end, rise, edge = slow[master]
        weighed.append((master, currents[master], limits, f"{end:g}", f"{rise:.2f}", f"{edge:.2f}"))
    text += table(("Pad", "Drive (mA)", "Max. load slow / typ. / fast (pF)", "Tables reach (pF)",
                   f"Delay at {load:g} pF (ns)", f"Edge at {load:g} pF (ns)"), weighed)
    text += [""]
    weak, strong = OUTPUT_PADS[0], OUTPUT_PADS[2]
    chosen = used[0] if len(used) == 1 else OUTPUT_PADS[1]
    limit = (f"No pad meets {load:g} pF within its own limit" if not meeting else
             f"Only ``{'``, ``'.join(meeting)}`` meets {load:g} pF within its own limit, and only at some corners")
    text += paragraph(
        f"{limit}, so each output pin is listed in the sign-off configuration as driving the board's load, and "
        f"the pads are held to their tables' range instead. The 4 mA pad's tables end at {slow[weak][1]:g} pF, "
        f"where its edge takes {slow[weak][3]:.1f} ns, close to half of the {result_period:.1f} ns period of "
        f"``res_clk``, which leaves through such a pad too. The 30 mA pad is only "
        f"{slow[chosen][2] - slow[strong][2]:.2f} ns faster than the {currents[chosen]} mA pad at {load:g} pF but "
        f"draws {float(currents[strong]) / float(currents[chosen]):.1f} times its current, on {together} result "
        f"pins that switch at the same clock edge, while the ring has {grounds} I/O ground pads. We use the "
        f"{currents[chosen]} mA pad.")
    Path(args.out).write_text("\n".join(text))
    print(f"pad_table: {len(ring)} pads and {len(rows)} timing rows in {args.out}")


if __name__ == "__main__":
    main()
