"""Stream the final database to GDS, with the kit's layouts of every cell that it places."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db

FLOW = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
BOND_PAD = Path(os.environ.get("FLOW_BUILD", "build/flow")).resolve() / "bondpad" / "bondpad_70x70_tm2.gds"

# The SRAM layouts carry empty placeholders of their bit kit
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")

WRITE_DEF = """
source [file join {flow} settings.tcl]
read_db {odb}
write_def {def_file}
set out [open {lef_list} w]
puts $out [join $lef_files \\n]
close $out
"""


def fail(message):
    print(f"stream: FAIL {message}")
    sys.exit(1)


def write_def(odb, def_file):
    """The DEF and the LEF list that settings.tcl gives the flow."""
    lef_list = def_file.with_suffix(".lefs")
    script = def_file.with_suffix(".def.tcl")
    script.write_text(WRITE_DEF.format(flow=FLOW, odb=odb, def_file=def_file, lef_list=lef_list))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    print(run.stdout + run.stderr)
    if run.returncode or not def_file.exists():
        fail(f"openroad could not write {def_file}")
    return [Path(line) for line in lef_list.read_text().split()]


def layout_files(masters):
    """The layout of each master: SRAMs from the kit's memory folder, the bond pad from the build, the rest from the
    platform."""
    files = [PLATFORM / "gds" / "sg13g2_stdcell.gds", PLATFORM / "gds" / "sg13g2_io.gds", BOND_PAD]
    files += sorted({KIT / "sg13g2_sram" / "gds" / f"{name}.gds" for name in masters if name.startswith("RM_IHPSG13_")})
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        fail(f"no layout file {', '.join(missing)}")
    return files


def read_def(def_file, lef_files, top):
    """The DEF with every via drawn and each macro a ghost cell. The reader only warns of a via or macro
    that it cannot find, on either output, so both are caught and any warning fails the stream."""
    missing = [str(lef) for lef in lef_files if not lef.exists()]
    if missing:
        fail(f"no LEF {', '.join(missing)}")
    technology = db.Technology()
    technology.load(str(PLATFORM / "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = str(PLATFORM / "sg13g2.map")
    config.lef_files = [str(lef) for lef in lef_files]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2

    layout = db.Layout()
    sys.stdout.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile(mode="w+") as messages:
        os.dup2(messages.fileno(), 1)
        os.dup2(messages.fileno(), 2)
        try:
            layout.read(str(def_file), options)
        finally:
            for number, copy in enumerate(saved, 1):
                os.dup2(copy, number)
                os.close(copy)
        messages.seek(0)
        text = messages.read()
    print(text, end="")
    # The reader merges a wire's end segment that is shorter than the wire's half width into its neighbour,
    # which the router leaves at some SRAM pins off the routing grid; the drawn shape is the same, and DRC
    # judges it in the GDS
    warnings = [line for line in text.splitlines() if re.search(r"warn|error", line, re.I)
                and "Joining path (or parts of it) because of short-edged" not in line]
    if warnings:
        fail(f"{len(warnings)} warnings while reading the DEF, the first: {warnings[0]}")
    if not layout.has_cell(top):
        fail(f"the DEF holds no cell {top}")
    return layout


def check_ports(layout, top, def_file):
    """Each port of the DEF needs its name as a text in the top cell, which LVS takes as the port."""
    text = def_file.read_text()
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    ports = set(re.findall(r"^\s*- (\S+) \+ NET", pins[1], re.M)) if pins else set()
    cell = layout.cell(top)
    labels = set()
    for layer in layout.layer_indexes():
        labels |= {shape.text_string for shape in cell.shapes(layer).each(db.Shapes.STexts)}
    unlabelled = sorted(port.replace("\\", "") for port in ports if port.replace("\\", "") not in labels)
    if unlabelled:
        fail(f"{len(unlabelled)} ports have no label, the first: {unlabelled[:5]}")
    print(f"stream: {len(ports)} ports labelled")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--def-file", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", default="chenille_chip")
    args = parser.parse_args()
    start = time.time()

    lef_files = write_def(args.odb.resolve(), args.def_file.resolve())
    layout = read_def(args.def_file, lef_files, args.top)
    top = layout.cell(args.top)
    masters = {layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()}
    print(f"stream: DEF read in {time.time() - start:.0f} s, {len(masters)} masters")

    # Kit layouts fill the ghost cells; a like-named cell inside another file is renamed, not merged
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    for path in layout_files(masters):
        print(f"stream: reading {path}")
        layout.read(str(path), options)

    # Only the top cell's tree goes into the GDS
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)
    top = streamed.cell(args.top)
    ghosts = sorted(cell.name for cell in streamed.each_cell() if cell.is_ghost_cell())
    if ghosts:
        fail(f"{len(ghosts)} cells have no layout: {', '.join(ghosts[:10])}")
    empty = sorted(cell.name for cell in streamed.each_cell()
                   if cell.is_empty() and cell.cell_index() != top.cell_index() and not ALLOWED_EMPTY.match(cell.name))
    if empty:
        fail(f"{len(empty)} cells are empty: {', '.join(empty[:10])}")
    check_ports(streamed, args.top, args.def_file)

    args.gds.parent.mkdir(parents=True, exist_ok=True)
    streamed.write(str(args.gds))
    print(f"stream: wrote {args.gds} ({args.gds.stat().st_size / 2**20:.0f} MiB, {streamed.cells()} cells) in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
