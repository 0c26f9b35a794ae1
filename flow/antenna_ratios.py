"""Cumulative antenna ratio of every gate on a routed database, read as the kit's deck reads it in strict form."""

import argparse
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

# A driver's or diode's diffusion protects a gate on a layer only where it is joined by then (Ant.g)
DIFFUSION_MIN_UM2 = 0.16


def partial_metal_areas(lef_files):
    """ANTENNAPARTIALMETALAREA of each macro pin, by layer, from the LEF text."""
    areas = defaultdict(lambda: defaultdict(float))
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"\s*PIN\s+(\S+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)", line)
                if match:
                    areas[(macro, pin)][match.group(2)] += float(match.group(1))
    return areas


def transform_box(transform, box):
    """Master box to block coordinates."""
    offset = transform.getOffset()
    orient = transform.getOrient()
    corners = [(box.xMin(), box.yMin()), (box.xMax(), box.yMax())]
    mapped = []
    for x, y in corners:
        x, y = {
            "R0": (x, y), "R90": (-y, x), "R180": (-x, -y), "R270": (y, -x),
            "MY": (-x, y), "MYR90": (-y, -x), "MX": (x, -y), "MXR90": (y, x),
        }[orient]
        mapped.append((x + offset[0], y + offset[1]))
    (x0, y0), (x1, y1) = mapped
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def union_area(rects):
    """Area covered by the rectangles, in dbu squared."""
    if len(rects) == 1:
        x0, y0, x1, y1 = rects[0]
        return (x1 - x0) * (y1 - y0)
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


class Components:
    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


def net_shapes(net, layers, path_iterator):
    """Metal rectangles of the net's wire by routing level, and the vias as pairs of (level, rectangle)."""
    rects = []
    vias = []
    wire = net.getWire()
    if wire is None:
        return rects, vias
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_iterator.begin(wire)
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = shape.getBox()
                via_box = via.getBBox()
                dx = box.xMin() - via_box.xMin()
                dy = box.yMin() - via_box.yMin()
                ends = []
                for cut in via.getBoxes():
                    layer = cut.getTechLayer()
                    if layer is None or layer.getName() not in layers:
                        continue
                    ends.append((layers[layer.getName()],
                                 (cut.xMin() + dx, cut.yMin() + dy, cut.xMax() + dx, cut.yMax() + dy)))
                vias.append(ends)
            else:
                layer = shape.getTechLayer()
                if layer.getName() in layers:
                    box = shape.getBox()
                    rects.append((layers[layer.getName()], (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return rects, vias


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def net_ratios(net, layers, level_names, partial, path_iterator, dbu):
    """Cumulative ratio and ratio by layer of every gate on the net."""
    nodes = []  # level, rectangle, and the pin that owns it
    components = Components()
    terms = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = iterm.getInst().getMaster()
        io_type = mterm.getIoType()
        diffusion = sum(area for area, _ in mterm.getDiffArea())
        gate = 0.0
        if mterm.hasDefaultAntennaModel():
            gate = max([area for area, _ in mterm.getDefaultAntennaModel().getGateArea()] or [0.0])
        source = io_type in ("OUTPUT", "INOUT") or diffusion > DIFFUSION_MIN_UM2
        if not source and gate <= 0.0:
            continue
        term = {"iterm": iterm, "gate": gate, "source": source,
                "partial": partial.get((master.getName(), mterm.getName()), {}), "nodes": []}
        transform = iterm.getInst().getTransform()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in layers:
                    continue
                level = layers[layer.getName()]
                node = components.add()
                nodes.append((level, transform_box(transform, box), term))
                term["nodes"].append(node)
        terms.append(term)
    if not any(term["gate"] > 0.0 and not term["source"] for term in terms):
        return []

    rects, vias = net_shapes(net, layers, path_iterator)
    for level, rect in rects:
        components.add()
        nodes.append((level, rect, None))
    via_pairs = []
    for ends in vias:
        ids = []
        for level, rect in ends:
            ids.append((level, components.add()))
            nodes.append((level, rect, None))
        if len(ids) == 2:
            via_pairs.append((max(ids[0][0], ids[1][0]), ids[0][1], ids[1][1]))

    by_level = defaultdict(list)
    for node, (level, rect, _) in enumerate(nodes):
        by_level[level].append(node)

    results = {id(term): [0.0] * len(level_names) for term in terms
               if term["gate"] > 0.0 and not term["source"]}
    for level in range(1, len(level_names) + 1):
        # Shapes of this layer joined where they touch, and the vias that reach up to it
        members = sorted(by_level[level], key=lambda node: nodes[node][1][0])
        for index, node in enumerate(members):
            rect = nodes[node][1]
            for other in members[index + 1:]:
                other_rect = nodes[other][1]
                if other_rect[0] > rect[2]:
                    break
                if touching(rect, other_rect):
                    components.join(node, other)
        for top, a, b in via_pairs:
            if top == level:
                components.join(a, b)

        # A pin's shapes on different layers are joined inside its cell
        for term in terms:
            reached = [node for node in term["nodes"] if nodes[node][0] <= level]
            for node in reached[1:]:
                components.join(reached[0], node)

        # Gates and diffusion by component, and the metal of this layer in each
        gates = defaultdict(float)
        protected = set()
        for term in terms:
            for node in term["nodes"]:
                if nodes[node][0] > level:
                    continue
                root = components.find(node)
                if term["source"]:
                    protected.add(root)
        term_roots = {}
        for term in terms:
            roots = {components.find(node) for node in term["nodes"] if nodes[node][0] <= level}
            if not roots:
                continue
            term_roots[id(term)] = roots
            if term["gate"] > 0.0 and not term["source"]:
                gates[min(roots)] += term["gate"]
        metal = defaultdict(list)
        partial_area = defaultdict(float)
        for node in by_level[level]:
            _, rect, owner = nodes[node]
            root = components.find(node)
            if owner is not None and owner["partial"].get(level_names[level - 1]):
                continue
            metal[root].append(rect)
        for term in terms:
            area = term["partial"].get(level_names[level - 1])
            if area and id(term) in term_roots:
                partial_area[min(term_roots[id(term)])] += area
        for term in terms:
            if id(term) not in results or id(term) not in term_roots:
                continue
            roots = term_roots[id(term)]
            if roots & protected:
                continue
            root = min(roots)
            gate_area = gates[root]
            area = sum(union_area(metal[r]) for r in roots) / (dbu * dbu) + partial_area[root]
            results[id(term)][level - 1] = area / gate_area
    out = []
    for term in terms:
        if id(term) in results:
            out.append((term["iterm"], results[id(term)]))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the macros' partial metal areas")
    parser.add_argument("--out", required=True, help="one line a gate: ratio, ratios by layer, pin, location")
    parser.add_argument("--above", type=float, default=0.0, help="list only gates above this ratio")
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    layers = {}
    for layer in block.getTech().getLayers():
        if layer.getType() == "ROUTING":
            layers[layer.getName()] = layer.getRoutingLevel()
    level_names = [name for name, _ in sorted(layers.items(), key=lambda item: item[1])]
    partial = partial_metal_areas(arguments.lef)
    path_iterator = odb.dbWirePathItr()

    gates = 0
    listed = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        for iterm, ratios in net_ratios(net, layers, level_names, partial, path_iterator, dbu):
            gates += 1
            total = sum(ratios)
            if total <= arguments.above:
                continue
            found, x, y = iterm.getAvgXY()
            if not found:
                x, y = iterm.getInst().getLocation()
            listed.append((total, ratios, iterm.getInst().getName(), iterm.getMTerm().getName(),
                           iterm.getInst().getMaster().getName(), net.getName(), x / dbu, y / dbu))
    listed.sort(key=lambda entry: -entry[0])
    with open(arguments.out, "w") as out:
        out.write("# ratio  " + " ".join(level_names) + "  instance pin master net x y\n")
        for total, ratios, inst, pin, master, net_name, x, y in listed:
            out.write(f"{total:8.1f}  {' '.join(f'{ratio:.1f}' for ratio in ratios)}  {inst} {pin} {master} "
                      f"{net_name} {x:.3f} {y:.3f}\n")
    print(f"antenna_ratios: {gates} gates, {len(listed)} above {arguments.above:g}, highest "
          f"{listed[0][0] if listed else 0.0:.1f}")


if __name__ == "__main__":
    sys.exit(main())
