# Supply current density against the technology LEF's DC limits, from the sign-off IR run's current files.
# Run as: openroad -python scripts/check_current_density.py --ir IR_FOLDER --db LAYOUT.odb --lef TECH.lef

import argparse
import csv
import math
import os
import pathlib
import re
import sys

import odb

BUCKET_UM = 5.0
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def leave(status):
    # openroad -python prints a traceback for sys.exit
    sys.stdout.flush()
    os._exit(status)


def fail(text):
    print(f"FAIL  {text}")
    print("check_current_density: FAIL")
    leave(1)


def read_limits(lef_path):
    """DCCURRENTDENSITY AVERAGE by layer: mA per um of width on routing layers, and mA per cut on cut layers, which
    is how the kit's figures read (0.4 mA for a 0.19 um Via1 cut) and how the sign-off documentation takes them."""
    limits = {}
    layer = None
    try:
        text = pathlib.Path(lef_path).read_text()
    except OSError as error:
        fail(f"cannot read {lef_path}: {error}")
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[:1] == ["DCCURRENTDENSITY"]:
            # Width and cut-area tables are not used by this kit and not read here
            match = re.fullmatch(r"DCCURRENTDENSITY AVERAGE ([0-9.eE+-]+) ;", " ".join(words))
            if layer is None or not match:
                fail(f"{lef_path}: DCCURRENTDENSITY not understood: {line.strip()}")
            limits[layer] = float(match.group(1))
    if not limits:
        fail(f"{lef_path} has no DCCURRENTDENSITY")
    return limits


class Shapes:
    """The net's wire, via and pin shapes, bucketed by layer and position for lookup by point."""

    def __init__(self, block, net):
        self.units = block.getDbUnitsPerMicron()
        self.size = round(BUCKET_UM * self.units)
        self.wires = {}
        self.vias = {}
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    self.add(self.wires, box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None)
                    continue
                # A via's own metal counts as wire, since the solver puts nodes on it
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                cuts = 0
                for shape in via.getBoxes():
                    if shape.getTechLayer().getType() == "CUT":
                        cuts += 1
                    else:
                        self.add(self.wires, shape.getTechLayer().getName(),
                                 (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax()), None)
                pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                self.add(self.vias, pair, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), cuts)
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    self.add(self.wires, box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None)

        # Supply pins of cells, macros and pads
        for iterm in net.getITerms():
            transform = iterm.getInst().getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is None or shape.getTechLayer().getType() != "ROUTING":
                        continue
                    corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.x() for corner in corners)
                    ys = sorted(corner.y() for corner in corners)
                    self.add(self.wires, shape.getTechLayer().getName(), (xs[0], ys[0], xs[1], ys[1]), None)

    def add(self, table, key, box, value):
        for bx in range(box[0] // self.size, box[2] // self.size + 1):
            for by in range(box[1] // self.size, box[3] // self.size + 1):
                table.setdefault((key, bx, by), []).append((box, value))

    def near(self, table, key, x, y):
        return table.get((key, x // self.size, y // self.size), [])

    def wire_width(self, layer, first, second):
        """The narrowest point of the piece, where each point takes the widest shape over it, measured across the
        piece. Shapes of the net that abut or overlap make up one conductor, as in the solver."""
        if first[0] != second[0] and first[1] != second[1]:
            # A slanted piece joins two shapes of one pin: the narrower end counts
            ends = []
            for point in (first, second):
                sizes = [min(box[2] - box[0], box[3] - box[1]) for box, _ in self.near(self.wires, layer, *point)
                         if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]
                ends.append(max(sizes, default=0))
            return min(ends) / self.units if min(ends) else None
        along = 0 if first[1] == second[1] else 1
        across = 1 - along
        start, end = sorted((first[along], second[along]))
        line = first[across]
        spans = set()
        for step in range(start // self.size, end // self.size + 1):
            point = [0, 0]
            point[along] = step * self.size
            point[across] = line
            for box, _ in self.near(self.wires, layer, *point):
                if box[across] <= line <= box[across + 2] and box[along] < end and box[along + 2] > start:
                    spans.add((max(start, box[along]), min(end, box[along + 2]), box[across + 2] - box[across]))
        cuts = sorted({start, end} | {edge for span in spans for edge in span[:2]})
        narrowest = None
        for low, high in zip(cuts, cuts[1:]):
            widths = [width for left, right, width in spans if left <= low and right >= high]
            if not widths:
                return None
            narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
        return narrowest / self.units if narrowest else None

    def via_cuts(self, lower, upper, first, second):
        """Cuts of the via between the two layers nearest the middle of the two nodes. The solver joins a via's node
        on one layer to the nearest node on the other, so the two need not coincide or lie on the via."""
        left, right = sorted((first[0], second[0]))
        bottom, top = sorted((first[1], second[1]))
        middle = ((left + right) / 2, (bottom + top) / 2)
        found = {}
        for point in (first, second):
            for box, cuts in self.near(self.vias, (lower, upper), *point):
                if box[0] <= right and box[2] >= left and box[1] <= top and box[3] >= bottom:
                    found[box] = cuts
        if not found:
            return None
        nearest = min(found, key=lambda box: math.dist(middle, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))
        return found[nearest]


def check_net(name, rows, shapes, limits, above):
    """Each row's current against its limit: the worst share per layer, and the rows over their limit. A row is a
    resistor of the solver in amperes, a wire piece when both nodes are on one layer and a via otherwise."""
    worst = {}
    over = []
    unmatched = []
    for number, row in rows:
        try:
            lower, upper = row[0], row[3]
            first = tuple(round(float(value) * shapes.units) for value in row[1:3])
            second = tuple(round(float(value) * shapes.units) for value in row[4:6])
            amperes = abs(float(row[6]))
        except (ValueError, IndexError):
            fail(f"{name} line {number}: not understood: {','.join(row)}")
        if lower == upper:
            layer = lower
            if first == second:
                continue
            width = shapes.wire_width(layer, first, second)
            if width is None:
                unmatched.append(number)
                continue
            limit = limits[layer] * width * 1e-3
            where = f"{width:g} um wide"
        else:
            if above.get(upper, (None, None))[1] == lower:
                lower, upper = upper, lower
            cut, top = above.get(lower, (None, None))
            if top != upper:
                fail(f"{name} line {number}: {lower} to {upper} is neither a wire nor one via level")
            cuts = shapes.via_cuts(lower, upper, first, second)
            if cuts is None:
                unmatched.append(number)
                continue
            layer = cut
            limit = limits[layer] * cuts * 1e-3
            where = f"{cuts} cut" + ("s" if cuts != 1 else "")
        share = amperes / limit
        place = f"({first[0] / shapes.units:.2f}, {first[1] / shapes.units:.2f})"
        if layer not in worst or share > worst[layer][0]:
            worst[layer] = (share, amperes, where, place)
        if share > 1:
            over.append((share, layer, amperes, where, place))
    return worst, over, unmatched


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the technology LEF's DC limits")
    parser.add_argument("--ir", required=True, help="folder of the IR run's NET.current.csv files")
    parser.add_argument("--db", required=True, help="the database that the IR run analysed")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    arguments = parser.parse_args()

    limits = read_limits(arguments.lef)
    files = sorted(pathlib.Path(arguments.ir).glob("*.current.csv"))
    if not files:
        fail(f"no *.current.csv in {arguments.ir}: run the sign-off IR check first")
    if not pathlib.Path(arguments.db).is_file():
        fail(f"no database {arguments.db}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()

    # Routing layers in order, each with the cut layer and the routing layer above it
    above = {}
    lower = cut = None
    for layer in database.getTech().getLayers():
        if layer.getType() == "CUT" and lower is not None:
            cut = layer.getName()
        elif layer.getType() == "ROUTING":
            if lower is not None and cut is not None:
                above[lower] = (cut, layer.getName())
                if cut not in limits:
                    fail(f"{arguments.lef} gives no DC limit for {cut}")
            lower, cut = layer.getName(), None

    order = [layer for lower in above for layer in (lower, above[lower][0])] + [top for _, top in above.values()]
    failures = 0
    for path in files:
        name = path.name[: -len(".current.csv")]
        net = block.findNet(name)
        if net is None:
            fail(f"{path}: {arguments.db} has no net {name}")
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header != COLUMNS:
                fail(f"{path}: header {header}, expected {COLUMNS}")
            rows = [(number, row) for number, row in enumerate(reader, start=2)]
        if not rows:
            fail(f"{path} holds no segments")
        missing = {row[0] for _, row in rows} | {row[3] for _, row in rows}
        if unknown := sorted(layer for layer in missing if layer not in limits):
            fail(f"{path}: no DC limit for {', '.join(unknown)}")

        worst, over, unmatched = check_net(name, rows, Shapes(block, net), limits, above)
        print(f"{name}: {len(rows)} segments from {path}")
        for layer in sorted(worst, key=order.index):
            share, amperes, where, place = worst[layer]
            print(f"      {layer:10s} worst {100 * share:6.1f}% of the limit, {amperes * 1e3:.3g} mA over {where} at {place}")
        if unmatched:
            print(f"FAIL  {name}: {len(unmatched)} segments lie on no wire, via or pin of the net (first at line {unmatched[0]})")
            failures += 1
        for share, layer, amperes, where, place in sorted(over, reverse=True)[:10]:
            print(f"FAIL  {name} {layer}: {amperes * 1e3:.3g} mA over {where} at {place}, {100 * share:.0f}% of the limit")
        if over:
            print(f"FAIL  {name}: {len(over)} segments over the DC limit")
            failures += 1
    if failures:
        print(f"check_current_density: FAIL ({failures})")
        leave(1)
    print("check_current_density: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped: {type(error).__name__}: {error}")
    leave(0)
