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
    parser.add_argument("--probe", type=float, help="Ant.b value that the deck was run with")
    parser.add_argument("--margin", type=float, help="highest cumulative ratio allowed; markers below it pass")
    arguments = parser.parse_args()
    if arguments.margin is not None and (arguments.probe is None or arguments.probe > arguments.margin):
        parser.error("--margin needs --probe at or under it")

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

    # The rule text carries the limit that the deck read, so a lowered Ant.b that did not take is seen
    if arguments.probe is not None:
        for category in root.find("categories").findall("category"):
            if not (category.findtext("name") or "").startswith("Ant.b_"):
                continue
            match = re.search(r"= *([0-9]+(?:\.[0-9]+)?)\.?$", (category.findtext("description") or "").strip())
            if not match or abs(float(match.group(1)) - arguments.probe) > 1e-6:
                fail(f"{category.findtext('name')} ran with Ant.b {match.group(1) if match else 'unknown'}, "
                     f"not the probe's {arguments.probe:g}")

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
        if arguments.margin is not None and not rule.startswith("Ant.b_"):
            fail(f"a marker of {rule} in {arguments.database}, a rule that the probe does not lower")
        if arguments.margin is not None and not ratios:
            fail(f"a marker of {rule} in {arguments.database} carries no cumulative ratio")
        gate = gates.setdefault(shape, {"rules": set(), "ratio": 0.0})
        gate["rules"].add(rule)
        gate["ratio"] = max([gate["ratio"], *ratios])

    for shape, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        print(f"{gate['ratio']:8.1f}  {shape}  {' '.join(sorted(gate['rules']))}")
    markers = len(root.find("items").findall("item"))
    if arguments.margin is not None:
        highest = max((gate["ratio"] for gate in gates.values()), default=0.0)
        over = sum(1 for gate in gates.values() if gate["ratio"] > arguments.margin)
        text = f"highest ratio {highest:.1f} against {arguments.margin:g}, {len(gates)} gate shapes over {arguments.probe:g}"
        if over:
            print(f"check_antenna_margin: FAIL ({text}, {over} over {arguments.margin:g})")
            sys.exit(1)
        print(f"check_antenna_margin: PASS ({text})")
        return
    if markers:
        print(f"check_antenna_strict: FAIL ({markers} markers on {len(gates)} gate shapes)")
        sys.exit(1)
    print(f"check_antenna_strict: PASS (no marker in {len(rules)} rules)")


if __name__ == "__main__":
    main()
