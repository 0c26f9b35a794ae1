"""Inputs for make area-inventory-cases: a good run's tables with a cut line or a stray cell, and its report
with one cell or 1 um2 more."""

import json
import os
import sys

tables, report_path, out = sys.argv[1:4]
lines = open(os.path.join(tables, "cells.tsv")).read().splitlines(keepends=True)
if len(lines) < 2:
    sys.exit(f"{tables}/cells.tsv has no second line")

renamed = next((index for index, line in enumerate(lines) if line.startswith("hold")), None)
if renamed is None:
    sys.exit(f"{tables}/cells.tsv has no hold cell")
variants = {
    "unparsed": lines[:1] + [lines[1].rsplit("\t", 1)[0] + "\n"] + lines[2:],
    "unattributed": lines[:renamed] + ["stray" + lines[renamed][len("hold"):]] + lines[renamed + 1:],
}
for variant, text in variants.items():
    folder = os.path.join(out, variant)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(tables):
        if name != "cells.tsv":
            os.symlink(os.path.abspath(os.path.join(tables, name)), os.path.join(folder, name))
    with open(os.path.join(folder, "cells.tsv"), "w") as stream:
        stream.writelines(text)

for variant, key, change in (("count", "placed_cells", 1), ("area", "cell_area_um2", 1.0)):
    report = json.load(open(report_path))
    report["figures"][key] += change
    with open(os.path.join(out, f"{variant}.json"), "w") as stream:
        json.dump(report, stream)
