# Chenille-BVM

Chenille-BVM is a BGA ball and void measurement processor for X-ray board inspection, built as one flat chip in
IHP SG13G2. Pixels of a reconstructed slice arrive one per cycle on a forwarded 100 MHz clock. Each pixel is classed
as background, solder or void against the mean of the ball pixels in its 9x9 neighbourhood, two single-pass labelers
group the classes into balls and the voids nested inside them, and the ball moments are summed in eleven SRAM
macros. When a ball closes, a fitter derives its centroid, ellipse axes and void ratios and sends a 128-bit record
on a 16-bit result port. The core runs at 120 MHz inside a 64-pad ring.

![Chenille-BVM: pad ring, SRAM macros (dark), register regions by unit and the clock trunk with its branches (red)](runs/chip.png)

The picture is `make flow-picture` of run 36, whose layout run 37 rebuilt: the pad ring with its fillers, the eleven SRAM macros, and the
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

Main holds the mends of eight faults against the interface specification (below), laid out again from the
changed RTL. Run 37 is `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit cc4e3a4 with an empty
build, from synthesis to the sealed, filled GDS, its hand-off views and every check: **SIGNOFF PASS** at the
level `chenille` with 30 checks passed. The scan flush, the BIST sequence on the final netlist, the four-state
check, the hand-off views' checks and every own check passed too. Its GDS equals run 36's apart from time stamps
(`make gds-same`), so the antenna probes and the scan flush with delays, run on run 36's layout, stand for it.
One target of the specification is still missed: the label latency, which no check of the sign-off command
measures, is 23.27 core cycles after the 4 lines against 20 (`make unit-latency`) and stands in
[signoff/pending](signoff/pending). So the sign-off command passes, but main is not signed off at every target.
The record is [runs/interface-mends.rst](runs/interface-mends.rst), and the figures below are run 37's.

Sign-off counts one chip-level case beside the top-level bench as an extra bench (`reset_clk_stopped`, `make
unit-chip_input`), which catches the mutant `pix_in.sv:39`. At a release only the top-level bench counts, and it
catches 25 of the 30 drawn mutants against 26, so `--release` would fail on the mutant bar.

Release 1.3 (commit cdfb81d, run 35, [runs/release-1.3.rst](runs/release-1.3.rst)) is the last signed-off
release, with **SIGNOFF PASS** from `make signoff SIGNOFF_ARGS=--release` in a clean checkout. Releases 1.2
(commit f4e1150, run 30, [runs/release-1.2.rst](runs/release-1.2.rst)), 1.1 (commit d0c4c72, run 21,
[runs/release-1.1.rst](runs/release-1.1.rst)) and 1.0 (commit 46f93be, run 17, [runs/release.rst](runs/release.rst))
stay buildable from their own commits. The run table is [runs/README.rst](runs/README.rst).

Since release 1.3 the chip:

* keeps a dropped merge's label open while a later run of the row still carries it, so the parts stay separate
  invalid records and the next frame is exact;
* keeps up with a 100 MHz source at every width from 16 pixels, since the border columns at a row's end ride on
  the next line's first positions (W core cycles a row, W + 1 for odd W);
* goes on with a BIST run through a soft reset, because the SRAM wrappers' read data no longer has a reset;
* ends a frame cut by clearing ENABLE with `GEOMETRY_ERROR`, and discards every word after ENABLE was 0 until
  the next kept frame start;
* drops and counts a frame start that races an accepted BIST start, keeps a frame start at the fourth `pix_clk`
  edge after a soft reset, and finishes a frame without any `pix_clk` edge after its last pixel, since each word
  is written at the edge that captures it.

Each mend has a test in `make units` that fails on release 1.3's RTL (`make unit-chip_core`, `make
unit-chip_input`). The shift hold stage now holds the nets between each scan input pad and its split, so that
the chain heads' delay stays off the pixel FIFO's storage paths (`flow/shift_hold.tcl`).

| target | specification | measured (run 37) |
|---|---|---|
| cell area (release 1.3) | at most 1.29 mm² | 1.286 mm², 83,774 cells (release 1.3: 1.273 mm², 81,924 cells) |
| power on the workload, typical corner | at most 82.6 mW (release 1.3), 110 mW (specification) | 79.63 mW (clock 21.49 mW) |
| lockup latches (release 1.3) | at most 150 | 45, 8 chains of 1,159 to 1,160 flops (balance 0.09%, limit 5%) |
| antenna ratio, strict reading | Ant.b at most 200; release 1.3: highest at most 180 | strict probe passes; highest 168.7 (`make antenna-margin`), both on run 36's GDS, which equals run 37's |
| core clock, slow corner with OCV | 8.333 ns, setup slack >= 0 in func, bist | +0.150 ns (`record_add_terms[0]_reg` to `forward_data[58]_reg` in the accumulator) |
| core clock, typical and fast corners | setup slack >= 0 | +1.849 ns (typical), +2.335 ns (fast) |
| pixel inputs, slow corner | 4.5 ns of the 10 ns `pix_clk` period at the pins | +0.341 ns (`pix_data[1]` to the FIFO storage flop `entries[125]_reg`) |
| hold, every mode and corner | slack >= 0 | +0.030 ns (fast corner, every mode, an SRAM data input); +0.180 ns at the slow corner |
| scan shift and capture timing | 25 MHz, tester budgets 40% in, 50% out | setup +10.28 ns, hold as above |
| slice throughput, densest 1,024 x 1,024 slice | at most 1,100,000 core cycles | 1,052,049 (bench `+test=workload`) |
| BIST run on all 11 macros | at most 6,000 cycles | 5,134 from the SPI start to the interrupt as the bench polls it |
| label latency | 4 lines plus 20 core cycles | **missed**: 23.27 core cycles (193.9 ns) after the 4 lines at the worst pixel, 214 of 343,837 pixels over 20 (`make unit-latency`; listed in `signoff/pending`) |
| insertion delay from the clock pad | at most 3.5 ns | 2.574 ns (slow), 1.693 ns (typical), 1.204 ns (fast) in every mode; `pix_clk` 1.519 ns and `spi_sclk` 1.020 ns at the slow corner |
| register skew | at most 0.7 ns (0.63 ns aim) | 0.447 ns (slow), 0.309 ns (typical), 0.251 ns (fast) in every mode |
| static IR drop per rail | at most 3% | 0.50% (6.03 mV) |
| supply current density | within the technology LEF's DC limits | every solver segment matched and within its limit, worst 42.8% (a Metal1 rail) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no violation |
| DRC, LVS, antennas, routing | clean | 0 markers (the kit's main rules and density), LVS clean, no antenna or router violation |
| kit's extra DRC rules | clean | no marker in 292 rules (`make drc-extra` on run 37's GDS, 3 h 48 min) |
| electrical, crossings | Liberty limits; every crossing listed with its scheme | pass in every mode and corner |
| scan shift | every chain flushes at 25 MHz | 8 of 8 chains as `handoff/scan_sequence.txt` gives them, without delays (run 37) and with the signed-off delays at the slow and fast corners (run 36) |
| four-state reset | no control output unknown after reset | 5,128 samples, none unknown |
| hand-off views | each checked against what it stands for | pass |
| die and core | die at most 8,433,216 um², square core at 53% starting utilization | die 2,904 um square, core 2,116.80 um square, 52.70% at the start |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 26 of 30 (the top-level bench alone 25) and 17 of 20; 97.99% of lines, 96.80% of branches |

RTL freeze is declared from commit 2e1d191, with the outline in [signoff/outline.txt](signoff/outline.txt)
(die 0, 0 to 2,904, 2,904 um, core 393.12, 393.12 to 2,509.92, 2,509.92 um), which the floorplan reads. Two
RTL changes followed, each with its reason: the labeler no longer waits for a label that only later pixels
could free (design review case 18, reviewed before it was merged), and the count of runs without a label is
registered before its adder (a 0.985 ns miss at the first placement).

Open:

* The label latency misses its target of 4 lines plus 20 core cycles (`make unit-latency`, 23.27 core cycles
  at the worst pixel). The release commands after a row of merges go out before the next row's first pixels
  and hold them back, and a close check with a pending table read holds the command stream for two cycles.
* Four mutants of sign-off's draw survive (`accum_control.sv:127`, `labeler_run.sv:210`, `thresh_control.sv:350`,
  `labeler_alloc.sv:90`). No test at the pins was found that reaches them, and sign-off's proofs left them
  undecided, also at `patience = 10` ([runs/interface-mends.rst](runs/interface-mends.rst)). At a release only
  the top-level bench counts, and it catches 25 of 30. The control draw still lists `labeler_merges.sv:128`,
  which `make labeler-merges-cases` kills.
* The worst setup path carries a hold delay cell (`hold35468`, 0.625 ns at the slow corner), as release 1.3's
  did. Which repair put it there, and why, was not read.
* The reference model keeps a ball whose merge was dropped as one ball, where the chip gives its parts as
  separate invalid records. The chip-level case computes the parts from the specification.
* The stage after the ECO (`flow/antenna.tcl`) would route new diodes from the ECO's database, which keeps
  guides only on the nets that the ECO routed, so that routing cannot work as written. It placed no diode in
  release 1.3's build or in run 36. Whether the routing stage's later diode rounds reach their gates on the
  gate's own metal was not read.
* The tie cells take one tie a pin, and sharing them was not tried; no cell was downsized.
* On the workload the accumulator's terms FIFO tail gate opens on 9% of cycles while its three gated words never
  load.
* The design review's open rows are listed in [doc/integration.rst](doc/integration.rst) under known limits.

## Hand-off files

`make handoff` builds every view from the final database, and `make handoff-check` checks each one against what it
stands for. The LEF abstract, the SDC of each mode and the Liberty models of each mode and corner are committed
in [handoff/](handoff/), from run 36, and the sign-offs of runs 36 and 37 rebuilt them and matched them. The
GDS, the netlists and the parasitics are built, not committed; these are run 37's, in `build/flow/handoff/`. The
GDS differs from other builds of the same RTL and flow only in the dates that its writer stamps (`make gds-same`
compares two builds without them) and the parasitics in their date line. Run 37's netlists are byte for byte
those of run 36.

| file | bytes | SHA-256 |
|---|---|---|
| chenille_chip.gds (sealed and filled) | 156,729,330 | 58223d000bf6d006c6f53faeb1901c05a0317fc5ab4f7551f8c444d2795e7df2 |
| chenille_chip.v | 11,125,965 | 27d8d1dec1383ee4a263131ffd98510dd75d610753234182ba95baa3614425f6 |
| chenille_chip_pg.v (with supply pins) | 13,644,430 | cc428d2f6bc87b9c082137a4247f0687a89298ae66f96aff32edd289dada70a2 |
| chenille_chip_slow_1p08V_125C.spef | 84,319,229 | 676158b702f52b07436bc8dbbcb5bf8112cea6fbfbb368a7d1cb75c440a7d007 |
| chenille_chip_typ_1p20V_25C.spef | 84,339,691 | ce243b6e605dc781c0be99df19c759d70a753b680d95927228f85fe56637bd81 |
| chenille_chip_fast_1p32V_m40C.spef | 84,368,556 | 0f11cd5bcbecc6156f1de69afc9d6a02d3d2e7e67871cbdf97ffb0a02b8bcfaf |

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

`make signoff` takes about 1 hour 40 minutes on 15 cores beside other runs (run 35: 1 hour 38 minutes; run 37,
from an empty build: 1 hour 57 minutes, the flow 52 of them, beside a CI dry run and the kit's extra DRC rules; earlier runs in [runs/release-1.3.rst](runs/release-1.3.rst) and
[runs/release-1.2.rst](runs/release-1.2.rst)).
