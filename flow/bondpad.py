"""Bond pad of the pad ring, drawn by the kit's bond pad generator, with its bridge to the I/O cell."""

# Run inside the kit's KLayout setup, which registers the generator's library SG13_dev:
#   PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
#     klayout -n sg13g2 -zz -r flow/bondpad.py -rd out_dir=DIR -rd tech_lef=LEF

import re
import sys
from pathlib import Path

import pya

NAME = "bondpad_70x70_tm2"
LIBRARY = "SG13_dev"
GENERATOR = "bondpad"
# A square 70 um pad on TopMetal2 alone. With stack = nil the generator draws no lower metal and no via, so no
# TopVia2 lies under the passivation opening (Pad.kR).
PARAMETERS = {
    "shape": "square",
    "stack": "nil",
    "fill": "nil",
    "FlipChip": "no",
    "diameter": "70u",
    "hwquota": "1",
    "topMetal": "TM2",
    "addFillerEx": "nil",
    "padType": "bondpad",
}
PAD_UM = 70.0

# The bridge spans the gap between the pad and the I/O cell's outer edge. At 7 um it is the exit metal that
# Pad.fR asks for by itself, and it keeps the opening 15.1 um from the I/O cell's Activ (Pad.d1R, 11.2 um).
BRIDGE_UM = 7.0
BRIDGE_WIDTH_UM = PAD_UM

# Worst DC current through one pad's bridge, in mA. Every output sourcing its rated current at once
# (22 outputs of 16 mA, one of 30 mA, one of 4 mA) through a single I/O supply pad, and the core's
# 104 mA (125 mW at 1.2 V) through a single core supply pad.
OUTPUT_MA = 22 * 16.0 + 30.0 + 4.0
CORE_MA = 125.0 / 1.2
WORST_MA = max(OUTPUT_MA, CORE_MA)

LAYERS = {"TopMetal2": (134, 0), "dfpad": (41, 0), "Passiv": (9, 0)}

# Sign-off's corners, for the timing view
CORNERS = {"slow_1p08V_125C": (1.08, 125), "typ_1p20V_25C": (1.2, 25), "fast_1p32V_m40C": (1.32, -40)}
LIBERTY = """library ({library}) {{
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  time_unit : "1ns";
  voltage_unit : "1V";
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : {temperature};
  nom_voltage : {voltage};
  operating_conditions ({corner}) {{
    process : 1;
    temperature : {temperature};
    voltage : {voltage};
  }}
  default_operating_conditions : {corner};
  cell ({name}) {{
    area : {area};
    dont_touch : true;
    dont_use : true;
    pin (pad) {{
      direction : input;
      capacitance : 0;
    }}
  }}
}}
"""


def fail(message):
    print(f"bondpad: FAIL {message}")
    sys.exit(1)


def topmetal2_limit(tech_lef):
    """DCCURRENTDENSITY AVERAGE of TopMetal2 in mA per um of width."""
    text = Path(tech_lef).read_text()
    layer = re.search(r"^LAYER TopMetal2\b(.*?)^END TopMetal2", text, re.M | re.S)
    if not layer:
        fail(f"{tech_lef} has no layer TopMetal2")
    limit = re.search(r"DCCURRENTDENSITY AVERAGE ([0-9.]+) ;", layer[1])
    if not limit:
        fail(f"{tech_lef} gives TopMetal2 no DCCURRENTDENSITY AVERAGE")
    return float(limit[1])


def main():
    out_dir = Path(globals().get("out_dir", ""))
    tech_lef = globals().get("tech_lef", "")
    if not str(out_dir) or not tech_lef:
        fail("give -rd out_dir=DIR -rd tech_lef=LEF")
    out_dir.mkdir(parents=True, exist_ok=True)

    # Bridge width against the technology's DC limit
    limit = topmetal2_limit(tech_lef)
    needed = WORST_MA / limit
    print(f"bondpad: worst {WORST_MA:.0f} mA needs {needed:.1f} um of TopMetal2 at {limit:g} mA/um, "
          f"bridge {BRIDGE_WIDTH_UM:g} um")
    if BRIDGE_WIDTH_UM < needed:
        fail(f"bridge of {BRIDGE_WIDTH_UM} um is narrower than {needed:.1f} um")

    # The generator's pad, centred on the origin, made static and flattened into the cell
    library = pya.Library.library_by_name(LIBRARY)
    if library is None or library.layout().pcell_declaration(GENERATOR) is None:
        fail(f"no generator {GENERATOR} in library {LIBRARY}; run inside the kit's KLayout setup")
    layout = pya.Layout()
    layout.dbu = 0.001
    variant = layout.create_cell(GENERATOR, LIBRARY, PARAMETERS)
    if variant is None:
        fail("the generator made no cell")
    pad = layout.cell(layout.convert_cell_to_static(variant.cell_index()))
    cell = layout.create_cell(NAME)
    half = round(PAD_UM / 2 / layout.dbu)
    cell.insert(pya.CellInstArray(pad.cell_index(), pya.Trans(half, half)))
    cell.flatten(True)
    layout.cleanup()

    # Only the pad's own layers, with the opening inside the metal
    drawn = {}
    for index in layout.layer_indexes():
        region = pya.Region(cell.shapes(index))
        if not region.is_empty():
            info = layout.get_info(index)
            drawn[(info.layer, info.datatype)] = region
    if set(drawn) != set(LAYERS.values()):
        fail(f"the generator drew layers {sorted(drawn)}, expected {sorted(LAYERS.values())}")
    pad_box = pya.Box(0, 0, 2 * half, 2 * half)
    for name in ("TopMetal2", "dfpad"):
        if drawn[LAYERS[name]].bbox() != pad_box:
            fail(f"{name} is {drawn[LAYERS[name]].bbox()}, expected {pad_box}")
    opening = drawn[LAYERS["Passiv"]].bbox()
    print(f"bondpad: pad {pad_box}, opening {opening} (dbu {layout.dbu})")

    # Bridge on the side that meets the I/O cell
    bridge = pya.Box(0, 2 * half, round(BRIDGE_WIDTH_UM / layout.dbu), 2 * half + round(BRIDGE_UM / layout.dbu))
    cell.shapes(layout.layer(*LAYERS["TopMetal2"])).insert(bridge)

    gds = out_dir / f"{NAME}.gds"
    layout.write(str(gds))
    print(f"bondpad: wrote {gds}")

    # Abstract: the whole cell is the pad pin on TopMetal2, and the layers below are kept clear
    height = PAD_UM + BRIDGE_UM
    below = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    obstruction = "".join(f"    LAYER {layer} ;\n      RECT 0 0 {PAD_UM:g} {height:g} ;\n" for layer in below)
    lef = out_dir / f"{NAME}.lef"
    lef.write_text(
        "VERSION 5.8 ;\n\n"
        f"MACRO {NAME}\n"
        "  CLASS COVER ;\n"
        "  ORIGIN 0 0 ;\n"
        f"  FOREIGN {NAME} 0 0 ;\n"
        f"  SIZE {PAD_UM:g} BY {height:g} ;\n"
        "  SYMMETRY X Y R90 ;\n"
        "  PIN pad\n"
        "    DIRECTION INPUT ;\n"
        "    USE SIGNAL ;\n"
        "    PORT\n"
        "      LAYER TopMetal2 ;\n"
        f"        RECT 0 0 {PAD_UM:g} {height:g} ;\n"
        "    END\n"
        "  END pad\n"
        "  OBS\n"
        f"{obstruction}"
        "  END\n"
        f"END {NAME}\n")
    print(f"bondpad: wrote {lef}")

    # Timing view and model for sign-off. The pin is a plain load on the port's net. Its plate capacitance
    # (about 0.03 pF from the technology LEF's TopMetal2 figures) is left out, as the flow's timing leaves it
    # out, beside the 10 pF board load.
    for corner, (voltage, temperature) in CORNERS.items():
        liberty = out_dir / f"{NAME}_{corner}.lib"
        liberty.write_text(LIBERTY.format(library=f"{NAME}_{corner}", corner=corner, voltage=voltage,
                                          temperature=temperature, name=NAME, area=f"{PAD_UM * height:g}"))
        print(f"bondpad: wrote {liberty}")
    model = out_dir / f"{NAME}.v"
    model.write_text(f"// Bond pad: metal only\nmodule {NAME} (input pad);\nendmodule\n")
    print(f"bondpad: wrote {model}")


main()
