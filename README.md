# Chenille-BVM

Chenille-BVM is a BGA ball and void measurement processor for X-ray board inspection, built as one flat chip in
IHP SG13G2. Pixels of a reconstructed slice arrive one per cycle on a forwarded 100 MHz clock. Each pixel is classed
as background, solder or void against the mean of the ball pixels in its 9x9 neighbourhood, two single-pass labelers
group the classes into balls and the voids nested inside them, and the ball moments are summed in eleven SRAM
macros. When a ball closes, a fitter derives its centroid, ellipse axes and void ratios and sends a 128-bit record
on a 16-bit result port. The core runs at 120 MHz inside a 64-pad ring.

![Chenille-BVM: pad ring, SRAM macros (dark), register regions by unit and the clock trunk with its branches (red)](runs/chip.png)

The picture is `make flow-picture` of run 35: the pad ring with its fillers, the eleven SRAM macros, and the
placed cells, coloured by the unit of the registers among them (pixel input orange, threshold blue, labeler
green, accumulator vermilion, fitter pink, result port yellow, host and test grey), with the clock trunk, its
two gate branches and the two test-clock branches drawn in red from their routed wires.

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is [doc/design_review.rst](doc/design_review.rst),
and the floorplan, clock tree, routing and scan plans are [doc/floorplan.rst](doc/floorplan.rst) and
[doc/scan.rst](doc/scan.rst). Each unit's micro-architecture is in doc/units/. Integration notes are in
[doc/integration.rst](doc/integration.rst). The hand-off documents are the pad list with board timing
([handoff/pads.rst](handoff/pads.rst)), the BIST sequence ([handoff/bist_sequence.rst](handoff/bist_sequence.rst))
and the scan sequence ([handoff/scan_sequence.txt](handoff/scan_sequence.txt)).

## Status

Release 1.3 (commit cdfb81d, run 35) is the signed-off release. Run 35 is `make signoff SIGNOFF_ARGS=--release`
in a clean checkout of cdfb81d beside the locked limits: **SIGNOFF PASS** at the level `chenille` with 31 checks
passed, and every own check of the project passed. On its GDS the strict antenna probe (`make antenna-strict`)
passed, and its highest ratio is 168.8 (`make antenna-margin`, limit 180). The kit's extra DRC rules (`make
drc-extra`) found no marker in 292 rules on run 34's GDS, which equals run 35's apart from dates. The
figures below are run 35's, and its record is [runs/release-1.3.rst](runs/release-1.3.rst), with the area, power
and timing against release 1.2 in [runs/area.rst](runs/area.rst). Releases 1.2 (commit f4e1150, run 30, [runs/release-1.2.rst](runs/release-1.2.rst)),
1.1 (commit d0c4c72, run 21, [runs/release-1.1.rst](runs/release-1.1.rst)) and 1.0 (commit 46f93be, run 17,
[runs/release.rst](runs/release.rst)) stay buildable from their own commits. The run table is
[runs/README.rst](runs/README.rst), and the worst paths by mode and corner are in
[runs/worst-paths.rst](runs/worst-paths.rst).

Release 1.3 takes back area that the flow added without a function, at the RTL, outline, macros, pads, clock,
modes and constraints of release 1.2:

* Antenna diodes come from the routed layout: before routing only where the coarse estimate passes 300, and
  after the first detailed route beside every gate whose strict cumulative ratio, read from the routed wires,
  passes 170 (3,090 diodes against 7,762; [runs/antenna.rst](runs/antenna.rst)).
* Each scan chain is ordered by clock branch, which leaves 51 lockup latches against 603
  ([doc/scan.rst](doc/scan.rst)).
* The ECO sizes up every driver within 15% of its capacitance limit, since a net routed beside a kept net can
  add its coupling.

| target | specification | measured (run 35) |
|---|---|---|
| cell area (release 1.3) | at most 1.29 mm² | 1.273 mm², 81,924 cells (release 1.2: 1.327 mm², 88,127 cells) |
| power on the workload, typical corner | at most 82.6 mW (release 1.3), 110 mW (specification) | 79.64 mW (clock 21.93 mW) |
| lockup latches (release 1.3) | at most 150 | 51, 8 chains of 1,160 flops (balance 0.00%, limit 5%) |
| antenna ratio, strict reading | Ant.b at most 200; release 1.3: highest at most 180 | strict probe passes; highest 168.8 (`make antenna-margin`) |
| core clock, slow corner with OCV | 8.333 ns, setup slack >= 0 in func, bist | +0.122 ns (`record_forward_body[2]_reg` to `forward_data[171]_reg` in the accumulator) |
| core clock, typical and fast corners | setup slack >= 0 | +2.015 ns (typical), +2.452 ns (fast) |
| hold, every mode and corner | slack >= 0 | +0.044 ns (fast corner, every mode, an SRAM data input); +0.257 ns at the slow corner |
| scan shift and capture timing | 25 MHz, tester budgets 40% in, 50% out | setup +10.72 ns, hold as above |
| slice throughput, densest 1,024 x 1,024 slice | at most 1,100,000 core cycles | 1,054,888 (bench `+test=workload`) |
| BIST run on all 11 macros | at most 6,000 cycles | 5,134 from the SPI start to the interrupt as the bench polls it |
| label latency | 4 lines plus 20 core cycles | **missed**: 23.27 core cycles (193.9 ns) after the 4 lines at the worst pixel, 214 of 343,837 pixels over 20, on the current RTL (`make unit-latency`, which fails) |
| insertion delay from the clock pad | at most 3.5 ns | 2.598 ns (slow), 1.679 ns (typical), 1.155 ns (fast) in func and bist; 2.598, 1.697, 1.194 ns in shift; `pix_clk` 1.814 ns and `spi_sclk` 1.072 ns at the slow corner |
| register skew | at most 0.7 ns (0.63 ns aim) | 0.502 ns (slow), 0.326 ns (typical), 0.216 ns (fast) in func and bist; 0.502, 0.345, 0.255 ns in shift |
| static IR drop per rail | at most 3% | 0.53% (6.31 mV) |
| supply current density | within the technology LEF's DC limits | every solver segment matched and within its limit, worst 50.7% (a Metal1 rail) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no violation |
| DRC, LVS, antennas, routing | clean | 0 markers (the kit's main rules and density), LVS clean, no antenna or router violation |
| kit's extra DRC rules | clean | no marker in 292 rules (`make drc-extra`, run 34's GDS, equal to run 35's) |
| electrical, crossings | Liberty limits; every crossing listed with its scheme | pass in every mode and corner |
| scan shift | every chain flushes at 25 MHz | 8 of 8 chains on the final netlist as `handoff/scan_sequence.txt` gives them, without delays and with the signed-off delays at the slow and fast corners |
| four-state reset | no control output unknown after reset | 5,128 samples, none unknown |
| hand-off views | each checked against what it stands for | pass |
| die and core | die at most 8,433,216 um², square core at 53% starting utilization | die 2,904 um square, core 2,116.80 um square, 52.70% at the start |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 27 of 30 and 18 of 20; 98.18% of lines, 97.25% of branches |

Figures that moved by more than 2% against release 1.2 (setup, hold, skew, `pix_clk` insertion, endpoints),
with their causes read from the reports, are listed in [runs/area.rst](runs/area.rst).

RTL freeze is declared from commit 2e1d191, with the outline in [signoff/outline.txt](signoff/outline.txt)
(die 0, 0 to 2,904, 2,904 um, core 393.12, 393.12 to 2,509.92, 2,509.92 um), which the floorplan reads. Two
RTL changes followed, each with its reason: the labeler no longer waits for a label that only later pixels
could free (design review case 18, reviewed before it was merged), and the count of runs without a label is
registered before its adder (a 0.985 ns miss at the first placement).

Open:

* The worst setup path carries a delay cell that the shift-mode hold repair put on a functional path
  (`hold35750`, 0.639 ns at the slow corner), for the hold of an SRAM data input (`u_acc2` `A_DIN[1]`, +0.431
  ns at the fast corner on sign-off's extraction, 0.247 ns of it from the cell). Why that stage read the input
  as short was not read.
* The stage after the ECO (`flow/antenna.tcl`) would route new diodes from the ECO's database, which keeps
  guides only on the nets that the ECO routed, so that routing cannot work as written. It placed no diode in
  release 1.3's build. Whether the routing stage's later diode rounds reach their gates on the gate's own
  metal was not read.
* The 3,499 tie cells (25,394 um²) take one tie a pin, and sharing them was not tried; no cell was downsized.
* The timed and excepted endpoints fell by 1,751 and 350 against release 1.2, and which endpoints went was not
  read.
* Sign-off's mutant run uses the locked top-level bench alone, so its figure lists the survivor at
  `labeler_merges.sv:128` (`insert_slot[5]` in the void merge table's `into_label` load), which
  `make labeler-merges-cases` kills.
* On the workload the accumulator's terms FIFO tail gate opens on 9% of cycles while its three gated words never
  load.
* The label latency misses its target of 4 lines plus 20 core cycles (`make unit-latency`). The release
  commands after a row of merges go out before the next row's first pixels and hold them back.
* The design review's open rows are listed in [doc/integration.rst](doc/integration.rst) under known limits.

## Hand-off files

`make handoff` builds every view from the final database, and `make handoff-check` checks each one against what it
stands for. The LEF abstract, the SDC of each mode and the Liberty models of each mode and corner are committed
in [handoff/](handoff/): those of run 34, the trial build of release 1.3, under the name of run 35, its release
run, which rebuilt them from its own database and matched them. The GDS, the netlists and the parasitics are
built, not committed; these are run 35's, in `build/flow/handoff/`. The GDS differs from other builds of the same
commit only in the dates that its writer stamps (`make gds-same` compares two builds without them; run 34's and
run 35's are equal), the netlists in their first line and the parasitics in their date line.

| file | bytes | SHA-256 |
|---|---|---|
| chenille_chip.gds (sealed and filled) | 155,686,944 | c2952d803d21bb19d3a0372c9b5679cc9e8136557738f91b34893f537bc3c2ab |
| chenille_chip.v | 10,976,836 | 8c43db7177d35ef38c5c8f14f11878100dc0f3b3e064084fae8c157666dd24aa |
| chenille_chip_pg.v (with supply pins) | 13,439,801 | 3ef8cdfe0d13cf5b0123e42555786faca5770a4165c92abfb564bb97b5b70ad0 |
| chenille_chip_slow_1p08V_125C.spef | 83,445,600 | 04224aa6edf1bc65652477fda5a73d5e473aff98c6b1d0c34db2811fb760fed1 |
| chenille_chip_typ_1p20V_25C.spef | 83,465,812 | aec037d26f34500ef250df3a8682b1cf4d4fd0b5c56cff83f1680f75039220b5 |
| chenille_chip_fast_1p32V_m40C.spef | 83,494,719 | a00f7ed35826302705a02605534fda30b41176e05e851cb19bfa96af61579df7 |

## Tools

The build uses only installed tools: Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator, Icarus
Verilog, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT` (its seal ring generator and DRC decks are run in
place), and the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/chenille.toml` counts as signed off.

## Commands

    make test             # what CI runs: cases, unit benches, four-state check, BIST sequence on RTL, function
                          # sign-off with mutants and coverage, flow through placement, floorplan and scan checks,
                          # early sign-off
    make model            # regenerate tests/cases from the reference model
    make bench            # the top-level bench runs, as signoff runs them
    make flow-gds         # synthesis to the sealed, filled GDS in build/flow/final
    make signoff          # the GDS, the scan flush and BIST sequence on the final netlist, the hand-off views and
                          # their checks, the whole sign-off and the own checks
    make handoff          # GDS, abstract, netlists, SDC, timing models and parasitics of the final layout
    make handoff-check    # each view against what it stands for
    make pad-table        # handoff/pads.rst from the final layout and the sign-off's timing reports
    make scan-sequence    # handoff/scan_sequence.txt from the stitching report
    make drc-extra        # the kit's extra DRC rules on the final GDS (hours, see runs/drc_extra.rst)
    make scan-flush-sdf   # the scan flush with the signed-off delays, SCAN_FLUSH_SDF_CORNER=slow or fast (6 minutes)
    make antenna-strict   # the kit's antenna deck made strict, on the final GDS (30 minutes, runs/antenna.rst)
    make antenna-margin   # the same deck with Ant.b lowered to 100: the highest ratio, at most 180 (30 minutes)
    make gds-same         # two GDS files compared without their dates, GDS_SAME_A= and GDS_SAME_B=
    make flow-picture     # the small picture above, from the final database
    make own-checks       # the project's own checks on the final layout and sign-off's parasitics and IR files
    make formal           # the clock-gated modules proved equivalent to release 1.1 (26 proofs, under a minute)
    make power-breakdown  # sign-off's power by cell class, clock network, unit, SRAM and register bank
    make area-inventory   # cells, area and power of a build by the flow step that added them (runs/area.rst)
    make bank-activity    # each register bank's load share on the RTL workload
    make sram-access      # each SRAM's reads, writes and unused reads on the workload
    make clock-stages     # every clock path stage by stage and the latency behind each clock gate
    make scan-wire        # routed wire of the scan chains on the final database

`make signoff` takes about 1 hour 40 minutes on 15 cores beside other runs (run 35: 1 hour 38 minutes; earlier
runs in [runs/release-1.3.rst](runs/release-1.3.rst) and [runs/release-1.2.rst](runs/release-1.2.rst)).
