#!/usr/bin/env python3
"""Vector files of the BIST sequence, read from the tables of the hand-off document."""

import argparse
import pathlib
import re
import sys

TRANSFERS = "Transfers of one run"
REGISTERS = "Registers used by a run"
FAIL_MAP = "BIST_FAIL_MAP"
FAULTS = "Results of example faults"


def fail(message):
    print(f"bist_vectors: FAIL: {message}")
    sys.exit(1)


def number(text):
    return int(text.replace(",", ""))


def list_tables(text):
    """Every list-table of the document by its title, as rows of cell strings."""
    tables = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^\.\. list-table:: (.+)$", lines[index])
        index += 1
        if not match:
            continue
        rows = []
        while index < len(lines):
            line = lines[index]
            if line.strip() and not line.startswith("   "):
                break
            index += 1
            if not line.strip() or line.startswith("   :"):
                continue
            row_cell = re.match(r"^   \* - ?(.*)$", line)
            cell = re.match(r"^     - ?(.*)$", line)
            if row_cell:
                rows.append([row_cell.group(1).strip()])
            elif cell and rows:
                rows[-1].append(cell.group(1).strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
            else:
                fail(f"unparsed line in table '{match.group(1)}': {line.strip()}")
        tables[match.group(1).strip()] = rows
    return tables


def table(tables, title, header):
    if title not in tables:
        fail(f"the document has no table '{title}'")
    rows = tables[title]
    if not rows or rows[0] != header:
        fail(f"table '{title}' has the header {rows[0] if rows else []}, expected {header}")
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"table '{title}': row {row} has {len(row)} cells, expected {len(header)}")
    return rows[1:]


def parse_steps(rows):
    steps = []
    for row in rows:
        step, transfer, word, mask, value, irq = row
        if not re.fullmatch(r"\d+", step) or int(step) != len(steps) + 1:
            fail(f"step '{step}' out of order")
        number_of_step = int(step)
        if word == "":
            if not transfer.startswith("Wait for ``irq``"):
                fail(f"step {step} has no word and is not a wait for irq: {transfer}")
            kind = "wait"
            word_value = 0
        elif re.fullmatch(r"0x[0-9A-F]{8}", word):
            word_value = int(word, 16)
            kind = "write" if word_value >> 31 else "read"
        else:
            fail(f"step {step}: unparsed word '{word}'")
        if kind == "read":
            if not (re.fullmatch(r"0x[0-9A-F]{4}", mask) and re.fullmatch(r"0x[0-9A-F]{4}", value)):
                fail(f"step {step}: a read needs a mask and a value, found '{mask}' and '{value}'")
            mask_value = int(mask, 16)
            read_value = int(value, 16)
        elif mask or value:
            fail(f"step {step}: only a read can have a mask and a value")
        else:
            mask_value = read_value = 0
        rule, irq_step, earliest, latest = "none", 0, 0, 0
        if irq == "Stays low":
            rule = "low"
        elif match := re.fullmatch(r"Rises ([\d,]+)(?: or ([\d,]+))? core cycles after edge 32 of step (\d+)", irq):
            rule, irq_step = "rise", int(match.group(3))
            earliest = number(match.group(1))
            latest = number(match.group(2)) if match.group(2) else earliest
            if irq_step >= number_of_step or latest < earliest:
                fail(f"step {step}: unusable irq rule '{irq}'")
        elif match := re.fullmatch(r"Falls within ([\d,]+) core cycles of edge 32", irq):
            rule, irq_step, earliest, latest = "fall", number_of_step, 1, number(match.group(1))
            if kind != "write":
                fail(f"step {step}: irq is timed from the edge 32 of a step that is not a write")
        elif irq:
            fail(f"step {step}: unparsed irq rule '{irq}'")
        steps.append({"number": number_of_step, "kind": kind, "word": word_value, "mask": mask_value,
                      "value": read_value, "rule": rule, "irq_step": irq_step, "earliest": earliest, "latest": latest})
    return steps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("document", help="the hand-off document (reStructuredText)")
    parser.add_argument("out", help="folder for the vector files")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.document)
    if not path.is_file():
        fail(f"cannot read {path}")
    tables = list_tables(path.read_text())

    registers = {}
    for address, name, _access, _bits in table(tables, REGISTERS, ["Address", "Name", "Access", "Bits used here"]):
        if not re.fullmatch(r"0x[0-9A-F]{2}", address) or not re.fullmatch(r"``\w+``", name):
            fail(f"unparsed register row {address} {name}")
        registers[name.strip("`")] = int(address, 16)

    macros = {}
    for _bit, value, macro, size, _use in table(tables, FAIL_MAP, ["Bit", "Value", "Macro", "Size", "Use"]):
        match = re.fullmatch(r"512 x (\d+)", size)
        if not re.fullmatch(r"0x[0-9A-F]{4}", value) or not re.fullmatch(r"``u_\w+``", macro) or not match:
            fail(f"unparsed fail map row {value} {macro} {size}")
        macros[macro.strip("`")] = (int(value, 16), int(match.group(1)))

    steps = parse_steps(table(tables, TRANSFERS, ["Step", "Transfer", "Word", "Mask", "Read", "``irq``"]))

    # The fault table names the steps whose reads a fault changes, and the register each reads
    rows = tables.get(FAULTS)
    if not rows:
        fail(f"the document has no table '{FAULTS}'")
    header = rows[0]
    changed = []
    for cell in header[1:]:
        match = re.fullmatch(r"``(\w+)`` at step (\d+)", cell)
        if not match or match.group(1) not in registers:
            fail(f"unparsed column '{cell}' of table '{FAULTS}'")
        step = int(match.group(2))
        if step > len(steps) or steps[step - 1]["kind"] != "read":
            fail(f"column '{cell}': step {step} is not a read")
        if (steps[step - 1]["word"] >> 24) & 0x7F != registers[match.group(1)]:
            fail(f"column '{cell}': step {step} does not read {match.group(1)}")
        changed.append(step)
    if header[0] != "Fault" or not changed:
        fail(f"table '{FAULTS}' has the header {header}")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.vec"):
        old.unlink()
    cases = []
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"table '{FAULTS}': row {row} has {len(row)} cells")
        values = []
        for cell in row[1:]:
            if not re.fullmatch(r"0x[0-9A-F]{4}", cell):
                fail(f"table '{FAULTS}': unparsed value '{cell}'")
            values.append(int(cell, 16))
        if row[0] == "None":
            name, fault = "clean", "fault none"
            for step, value in zip(changed, values):
                if value & steps[step - 1]["mask"] != steps[step - 1]["value"] & steps[step - 1]["mask"]:
                    fail(f"step {step} expects 0x{steps[step - 1]['value']:04X} in '{TRANSFERS}' and "
                         f"0x{value:04X} for no fault in '{FAULTS}'")
        else:
            match = re.fullmatch(r"(Read data|Address) bit (\d+) of ``(u_\w+)`` stuck at ([01])", row[0])
            if not match:
                fail(f"unparsed fault '{row[0]}'")
            pin = "data" if match.group(1) == "Read data" else "address"
            bit, macro, value = int(match.group(2)), match.group(3), int(match.group(4))
            if macro not in macros:
                fail(f"fault '{row[0]}': {macro} is not in table '{FAIL_MAP}'")
            if bit >= (macros[macro][1] if pin == "data" else 9):
                fail(f"fault '{row[0]}': {macro} has no {pin} bit {bit}")
            name, fault = f"{macro}_{pin}{bit}", f"fault {macro} {pin} {bit} {value}"
        lines = [f"# {TRANSFERS}, {path}", fault]
        for step in steps:
            value = step["value"]
            if step["number"] in changed:
                value = values[changed.index(step["number"])]
            lines.append(f"step {step['number']} {step['kind']} {step['word']:08x} {step['mask']:04x} {value:04x} "
                         f"{step['rule']} {step['irq_step']} {step['earliest']} {step['latest']}")
        (out / f"{name}.vec").write_text("\n".join(lines) + "\n")
        cases.append(name)
    if "clean" not in cases:
        fail(f"table '{FAULTS}' has no row for the fault-free run")
    print(f"bist_vectors: {len(steps)} steps, cases {' '.join(cases)} in {out}")


if __name__ == "__main__":
    main()
