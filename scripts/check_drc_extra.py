"""Markers of a run of the kit's DRC runner with its extra rules, one line a rule."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

EXTRA_TABLE = "sg13g2_maximal"
# Bond pad against its I/O cell
SET_APART = re.compile(r"Pad\.fR(_|$)")
SET_APART_REASON = "exit metal of the kit's bond pad on the kit's I/O cell, which sign-off notes and does not count"


def fail(text):
    print(f"FAIL  {text}")
    print("check_drc_extra: FAIL")
    sys.exit(1)


def split_path(text):
    """A category path of the marker database: dot-separated names, quoted where a name holds a dot."""
    names, name, quoted = [], "", False
    for character in text.strip():
        if character == "'":
            quoted = not quoted
        elif character == "." and not quoted:
            names.append(name)
            name = ""
        else:
            name += character
    if quoted:
        raise ValueError(f"unbalanced quote in category {text!r}")
    names.append(name)
    return ".".join(names)


def category_names(element, parent=""):
    names = []
    for category in element.findall("category"):
        name = category.findtext("name")
        if name is None:
            raise ValueError("a category without a name")
        path = f"{parent}.{name}" if parent else name
        children = category.find("categories")
        below = category_names(children, path) if children is not None else []
        names.extend(below if below else [path])
    return names


def read_database(path, counts):
    """Add the markers of one database to counts, rule by rule, with the rules that it declares at 0."""
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"cannot parse {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail(f"{path} is not a KLayout marker database (root {root.tag})")
    try:
        for name in category_names(root.find("categories")):
            counts.setdefault(name, 0)
        for item in root.find("items").findall("item"):
            category = item.findtext("category")
            if not category:
                raise ValueError("a marker without a category")
            multiplicity = item.findtext("multiplicity")
            name = split_path(category)
            counts[name] = counts.get(name, 0) + (int(multiplicity) if multiplicity else 1)
    except ValueError as error:
        fail(f"cannot parse {path}: {error}")


def read_logs(folder, layout, top):
    """The tables that the run started, each of which must have logged its end."""
    runner_logs = sorted(folder.glob("drc_run_*.log"))
    if not runner_logs:
        fail(f"no runner log (drc_run_*.log) in {folder}")
    if len(runner_logs) > 1:
        fail(f"{len(runner_logs)} runner logs in {folder}; clear the folder and run again")
    text = runner_logs[0].read_text(errors="replace")
    for line in re.findall(r"^.*(?:generated an exception|\bERROR +\| (?!Violated|=|❌)).*$", text, re.M):
        fail(f"{runner_logs[0]}: {line.strip()}")
    if not re.search(r"Total DRC Run time: [0-9.]+ seconds", text):
        fail(f"{runner_logs[0]} has no total run time, so the runner did not finish")

    # A parallel run names its tables only in their own logs, which the decks write as they start
    prefix = f"{Path(layout).stem}_{top}_"
    tables = {log.stem[len(prefix):] for log in folder.glob(f"{prefix}*.log")}
    tables.update("_".join(names.split()) for names in re.findall(r"Running IHP-SG13G2 (.+?) checks on design", text))
    if EXTRA_TABLE not in tables:
        fail(f"the extra rules ({EXTRA_TABLE}) were not run, no log {folder}/{prefix}{EXTRA_TABLE}.log")

    # Each deck ends its log with this line; one that has none (antenna) can't be judged
    for table in sorted(tables):
        log = folder / f"{prefix}{table}.log"
        if not log.is_file():
            fail(f"table {table} has no log {log}")
        if not re.search(r"KLayout DRC run for .+ completed in [0-9.]+ seconds", log.read_text(errors="replace")):
            fail(f"table {table} did not complete, see {log}")
    return sorted(tables)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the runner's --run_dir")
    parser.add_argument("--layout", required=True, help="the GDS that the runner read")
    parser.add_argument("--top", required=True, help="its top cell")
    parser.add_argument("--runner-status", type=int, help="the runner's exit status, which must be 0 on a clean layout")
    arguments = parser.parse_args()

    if not arguments.run.is_dir():
        fail(f"no run folder {arguments.run}")
    databases = sorted(arguments.run.glob("*.lyrdb"))
    if not databases:
        fail(f"no marker database (*.lyrdb) in {arguments.run}")
    tables = read_logs(arguments.run, arguments.layout, arguments.top)
    print(f"{arguments.layout} ({arguments.top}), {len(tables)} tables: {' '.join(tables)}")

    counts = {}
    for database in databases:
        read_database(database, counts)
    counted = {name: count for name, count in counts.items() if not SET_APART.match(name)}
    apart = {name: count for name, count in counts.items() if SET_APART.match(name)}

    for name in sorted(counted, key=lambda name: (-counted[name], name)):
        print(f"{counted[name]:>8}  {name}")
    for name in sorted(apart):
        print(f"{apart[name]:>8}  {name} (not counted: {SET_APART_REASON})")
    total = sum(counted.values())
    print(f"{total:>8}  total over {len(counted)} rules in {len(databases)} databases, "
          f"{sum(apart.values())} set apart")

    if arguments.runner_status and total + sum(apart.values()) == 0:
        fail(f"the runner exited with {arguments.runner_status} and wrote no marker")
    broken = [name for name in counted if counted[name]]
    if broken:
        print(f"check_drc_extra: FAIL ({total} markers in {len(broken)} rules: {', '.join(sorted(broken)[:8])})")
        sys.exit(1)
    print(f"check_drc_extra: PASS (no marker in {len(counted)} rules)")


if __name__ == "__main__":
    main()
