# Chenille-BVM

Chenille-BVM is a BGA ball and void measurement processor for X-ray board inspection, built as one flat chip in
IHP SG13G2. Pixels of a reconstructed slice arrive one per cycle on a forwarded 100 MHz clock. Each pixel is classed
as background, solder or void against the mean of the ball pixels in its 9x9 neighbourhood, two single-pass labelers
group the classes into balls and the voids nested inside them, and the ball moments are summed in eleven SRAM
macros. When a ball closes, a fitter derives its centroid, ellipse axes and void ratios and sends a 128-bit record
on a 16-bit result port. The core runs at 120 MHz inside a 64-pad ring.

![Chenille-BVM: pad ring, SRAM macros (dark), register regions by unit and the clock trunk with its branches (red)](runs/chip.png)

The picture is `make flow-picture` of run 36: the pad ring with its fillers, the eleven SRAM macros, and the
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
changed RTL in run 36. Run 36 is `make flow-gds` and `make signoff SIGNOFF_ARGS=--record` on the build of commit
3235d46, whose hand-off views it rebuilt and matched. It ends **SIGNOFF OPEN** at the level `chenille`: 29 checks
passed and the mutant check is open, listed in [signoff/pending](signoff/pending) (25 of 30 caught against 26).
Every own check of the project passed, and the label latency, which no check of the sign-off command measures,
misses its target and is listed there too. Its record is [runs/interface-mends.rst](runs/interface-mends.rst),
and the figures below are run 36's.

Since run 36 sign-off also runs the chip-level case `reset_clk_stopped` (`make unit-chip_input`) as an extra
bench. It catches the mutant `pix_in.sv:39` (the enable register not cleared by `rst_n` while `clk` is stopped),
so `make signoff-function` gives 26 of 30 and passes, and the mutant row has left `signoff/pending`. The full
sign-off of that commit is not recorded yet, so main is not signed off.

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

| target | specification | measured (run 36) |
|---|---|---|
| cell area (release 1.3) | at most 1.29 mm² | 1.286 mm², 83,774 cells (release 1.3: 1.273 mm², 81,924 cells) |
| power on the workload, typical corner | at most 82.6 mW (release 1.3), 110 mW (specification) | 79.63 mW (clock 21.49 mW) |
| lockup latches (release 1.3) | at most 150 | 45, 8 chains of 1,159 to 1,160 flops (balance 0.09%, limit 5%) |
| antenna ratio, strict reading | Ant.b at most 200; release 1.3: highest at most 180 | strict probe passes; highest 168.7 (`make antenna-margin`), both on run 36's GDS |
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
| kit's extra DRC rules | clean | not run on run 36 (about 2.5 hours); release 1.3's layout had no marker in 292 rules |
| electrical, crossings | Liberty limits; every crossing listed with its scheme | pass in every mode and corner |
| scan shift | every chain flushes at 25 MHz | 8 of 8 chains on run 36's final netlist as `handoff/scan_sequence.txt` gives them, without delays and with the signed-off delays at the slow and fast corners |
| four-state reset | no control output unknown after reset | 5,128 samples, none unknown |
| hand-off views | each checked against what it stands for | pass |
| die and core | die at most 8,433,216 um², square core at 53% starting utilization | die 2,904 um square, core 2,116.80 um square, 52.70% at the start |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | **missed**: 25 of 30 (listed in `signoff/pending`) and 17 of 20; 97.99% of lines, 96.80% of branches |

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
in [handoff/](handoff/), from run 36, whose sign-off rebuilt them and matched them. The GDS, the netlists and the
parasitics are built, not committed; these are run 36's, in `build/flow/handoff/`. The GDS differs from other
builds of the same commit only in the dates that its writer stamps (`make gds-same` compares two builds without
them), the netlists in their first line and the parasitics in their date line.

| file | bytes | SHA-256 |
|---|---|---|
| chenille_chip.gds (sealed and filled) | 156,729,330 | 371175b13e75d5df64126c48c695fd02e248acfb1915c99c196f3413940477da |
| chenille_chip.v | 11,125,965 | 27d8d1dec1383ee4a263131ffd98510dd75d610753234182ba95baa3614425f6 |
| chenille_chip_pg.v (with supply pins) | 13,644,430 | cc428d2f6bc87b9c082137a4247f0687a89298ae66f96aff32edd289dada70a2 |
| chenille_chip_slow_1p08V_125C.spef | 84,319,228 | 8b154a16d7e72d2889729f82d33de363ddda142472659e90e416070de243e383 |
| chenille_chip_typ_1p20V_25C.spef | 84,339,690 | 14e196a0389fe5b295ecf8c9203270651b87276e295f6fa7e999e48912a46725 |
| chenille_chip_fast_1p32V_m40C.spef | 84,368,555 | 1362ee835147fb2f03a1dc9ba14bc2c3f0d41b0330d6d512d745a9001f351ba2 |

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

`make signoff` takes about 1 hour 40 minutes on 15 cores beside other runs (run 35: 1 hour 38 minutes; run 36:
the flow 55 minutes and the rest 61; earlier runs in [runs/release-1.3.rst](runs/release-1.3.rst) and
[runs/release-1.2.rst](runs/release-1.2.rst)).
