"""TopMetal2 lines wider than 5 um keep 5 um from any TopMetal2 shape that runs beside them for more than 50 um (TM2.bR)."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
# Neighbours up to this far are measured for the closest-gap figure
SURVEY_UM = 20.0


def fail(text):
    print(f"FAIL  {text}")
    print("check_tm2_spacing: FAIL")
    sys.exit(1)


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    return layout, top


def layer_region(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def on_wide_line(edge, other, wide):
    """Whether the edge bounds a wide part, tested a little inside the metal, on the side away from the other edge."""
    middle = edge.p1 + (edge.p2 - edge.p1) * 0.5
    far = other.p1 + (other.p2 - other.p1) * 0.5
    dx, dy = edge.dx(), edge.dy()
    length = max(abs(dx), abs(dy))
    normal = db.Vector(-dy * 2 // length, dx * 2 // length)
    if (far.x - middle.x) * normal.x + (far.y - middle.y) * normal.y > 0:
        normal = -normal
    probe = db.Box(middle + normal, middle + normal).enlarged(1)
    return not (db.Region(probe) & wide).is_empty()


def close_pairs(lines, wide, distance, run):
    """Edge pairs closer than the distance over a parallel run longer than run, where one side is a wide line."""
    pairs = lines.space_check(distance, False, db.Metrics.Euclidian, None, run + 1, None)
    return [pair for pair in pairs.each()
            if on_wide_line(pair.first, pair.second, wide) or on_wide_line(pair.second, pair.first, wide)]


def run_length(pair):
    """Length of the two edges' common projection, along the first edge."""
    first, second = pair.first, pair.second
    horizontal = abs(first.dx()) >= abs(first.dy())
    a = sorted((first.p1.x, first.p2.x) if horizontal else (first.p1.y, first.p2.y))
    b = sorted((second.p1.x, second.p2.x) if horizontal else (second.p1.y, second.p2.y))
    return min(a[1], b[1]) - max(a[0], b[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS or OASIS file (gzip allowed)")
    parser.add_argument("--top", help="top cell, if the file has several")
    arguments = parser.parse_args()

    layout, top = read_layout(arguments.layout, arguments.top)
    dbu = layout.dbu
    metal = layer_region(layout, top, *TOPMETAL2)
    if metal.is_empty():
        fail(f"no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {top.name}")
    lines = metal - layer_region(layout, top, *INDUCTOR)

    # Sizing in and out by half the width keeps only parts wider than 5 um
    half = round(WIDE_UM / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    wide.merge()
    print(f"{arguments.layout} ({top.name}): {lines.count()} TopMetal2 shapes, {wide.count()} with parts wider than {WIDE_UM:g} um")

    run = round(RUN_UM / dbu)
    survey = close_pairs(lines, wide, round(SURVEY_UM / dbu), run)
    if survey:
        closest = min(survey, key=lambda pair: pair.distance())
        box = closest.bbox()
        print(f"closest neighbour of a wide line over a run of more than {RUN_UM:g} um: {closest.distance() * dbu:.3f} um "
              f"at ({box.center().x * dbu:.1f}, {box.center().y * dbu:.1f})")
    else:
        print(f"no shape within {SURVEY_UM:g} um of a wide line over a run of more than {RUN_UM:g} um")

    violations = close_pairs(lines, wide, round(SPACE_UM / dbu), run)
    for pair in sorted(violations, key=lambda pair: pair.distance())[:10]:
        box = pair.bbox()
        print(f"FAIL  {pair.distance() * dbu:.3f} um apart over {run_length(pair) * dbu:.1f} um "
              f"at ({box.center().x * dbu:.1f}, {box.center().y * dbu:.1f})")
    if violations:
        print(f"check_tm2_spacing: FAIL ({len(violations)} places closer than {SPACE_UM:g} um)")
        sys.exit(1)
    print(f"check_tm2_spacing: PASS (no wide TopMetal2 line within {SPACE_UM:g} um of a neighbour over more than {RUN_UM:g} um)")


if __name__ == "__main__":
    main()
