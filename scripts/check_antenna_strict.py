"""Antenna markers of the kit's antenna deck in its strict form, one line a gate with its worst cumulative ratio."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def fail(text):
    print(f"FAIL  {text}")
    print("check_antenna_strict: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="the deck's marker database")
    parser.add_argument("--status", type=int, default=0, help="KLayout's exit status")
    arguments = parser.parse_args()

    if arguments.status:
        fail(f"KLayout exited with {arguments.status}")
    try:
        root = ElementTree.parse(arguments.database).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"cannot read {arguments.database}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail(f"{arguments.database} is not a KLayout marker database")
    rules = [category.findtext("name") for category in root.find("categories").findall("category")]
    if not any(rule and rule.startswith("Ant.b_") for rule in rules):
        fail(f"{arguments.database} has no Ant.b rule, so the deck did not run to its cumulative rules")

    # Markers by gate polygon, with the rules that flag it and its largest cumulative ratio
    gates = {}
    for item in root.find("items").findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.find("values").findall("value")] if item.find("values") is not None else []
        shape = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), None)
        if not rule or shape is None:
            fail(f"cannot parse a marker of {rule or 'no rule'} in {arguments.database}")
        ratios = [float(match.group(1)) for value in values
                  for match in [re.match(r"\[#sum_\w+\] float: ([-0-9.e+]+)$", value)] if match]
        gate = gates.setdefault(shape, {"rules": set(), "ratio": 0.0})
        gate["rules"].add(rule)
        gate["ratio"] = max([gate["ratio"], *ratios])

    for shape, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        print(f"{gate['ratio']:8.1f}  {shape}  {' '.join(sorted(gate['rules']))}")
    markers = len(root.find("items").findall("item"))
    if markers:
        print(f"check_antenna_strict: FAIL ({markers} markers on {len(gates)} gate shapes)")
        sys.exit(1)
    print(f"check_antenna_strict: PASS (no marker in {len(rules)} rules)")


if __name__ == "__main__":
    main()
