# Chenille-BVM

Chenille-BVM is a BGA ball and void measurement processor for X-ray board inspection, built as one flat chip in
IHP SG13G2. Pixels of a reconstructed slice arrive one per cycle on a forwarded 100 MHz clock. Each pixel is classed
as background, solder or void against the mean of the ball pixels in its 9x9 neighbourhood, two single-pass labelers
group the classes into balls and the voids nested inside them, and the ball moments are summed in eleven SRAM
macros. When a ball closes, a fitter derives its centroid, ellipse axes and void ratios and sends a 128-bit record
on a 16-bit result port. The core runs at 120 MHz inside a 64-pad ring.

![Chenille-BVM: pad ring, SRAM macros (dark), register regions by unit and the clock trunk with its branches (red)](runs/chip.png)

The picture is `make flow-picture` of run 15: the pad ring with its fillers, the eleven SRAM macros, and the
placed cells, coloured by the unit of the registers among them (pixel input orange, threshold blue, labeler
green, accumulator vermilion, fitter pink, result port yellow, host and test grey), with the clock trunk, its
gate branch and the two test-clock branches drawn in red from their routed wires.

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is [doc/design_review.rst](doc/design_review.rst),
and the floorplan, clock tree, routing and scan plans are [doc/floorplan.rst](doc/floorplan.rst) and
[doc/scan.rst](doc/scan.rst). Each unit's micro-architecture is in doc/units/. Integration notes are in
[doc/integration.rst](doc/integration.rst). The hand-off documents are the pad list with board timing
([handoff/pads.rst](handoff/pads.rst)), the BIST sequence ([handoff/bist_sequence.rst](handoff/bist_sequence.rst))
and the scan sequence ([handoff/scan_sequence.txt](handoff/scan_sequence.txt)).

## Status

The chip is signed off. Run 15, `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit 1fc92a6,
ended **SIGNOFF PASS** at the level `chenille` with no sign-off row on its pending list (only the project's
own clock-tree row, since removed), and every own check of the project passed (clock tree, TopMetal2 spacing,
current density, outline, scan balance, scan flush, BIST sequence on the final netlist, four-state reset
check and the hand-off views' checks). Release 1.0 is commit 62def8e, which
adds run 15's hand-off views; `signoff run signoff/chenille.toml --release` on run 15's build at that commit
ended **SIGNOFF PASS** with 31 checks passed, the committed views and the recorded figures included
([runs/release.rst](runs/release.rst)). Run table and records are in [runs/README.rst](runs/README.rst) and
[runs/closure.rst](runs/closure.rst); the recorded figures are in [runs/signoff.csv](runs/signoff.csv), the
worst paths by mode and corner in [runs/worst-paths.rst](runs/worst-paths.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 8.333 ns, setup slack >= 0 in func, bist | +0.191 ns (`u_thresh.u_window.b_kept[60]_reg`) | run 15 |
| core clock, typical and fast corners | setup slack >= 0 | +1.606 ns (typical), +2.185 ns (fast) | run 15 |
| hold, every mode and corner | slack >= 0 | worst +0.063 ns (fast corner, func, bist and shift) | run 15 |
| scan shift and capture timing | 25 MHz, tester budgets 40% in, 50% out | setup +10.29 ns, hold as above | run 15 |
| slice throughput, densest 1,024 x 1,024 slice | at most 1,100,000 core cycles | 1,054,888 | bench `+test=workload`, run 15 |
| BIST run on all 11 macros | at most 6,000 cycles | 5,134 from the SPI start to the interrupt as the bench polls it (5,133 at the pin) | bench `+test=bist` and `bist-sequence-netlist`, run 15 |
| label latency | 4 lines plus 20 core cycles | probe-ball record 96 cycles after the 4 lines (bound 200) | bench `+test=geometry`, run 15 |
| insertion delay from the clock pad | at most 3.5 ns | 2.606 ns (slow), 1.738 ns (typical), 1.245 ns (fast), every mode | `make check-clock-tree`, run 15 |
| clock skew | at most 0.7 ns | 0.562 ns (slow), 0.429 ns (typical), 0.346 ns (fast), every mode | `make check-clock-tree`, run 15 |
| static IR drop per rail | at most 3% | 0.77% (9.3 mV) | run 15 |
| supply current density | within the technology LEF's DC limits | every solver segment matched and within its limit, worst 83.9% (a Metal1 rail) | `make check-current-density`, run 15 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no violation among 178 supply lines | `make check-tm2`, run 15 |
| DRC, LVS, antennas, routing | clean | 0 markers (the kit's main rules and density; bond pad markers set aside by sign-off), LVS clean, no antenna or router violation | run 15 |
| kit's extra DRC rules | clean | no result: the deck ran over 2 hours in one process on run 15's GDS and did not finish ([runs/drc_extra.rst](runs/drc_extra.rst)); its two small tables ended clean | `make drc-extra`, run 15's GDS |
| electrical | Liberty limits | pass in every mode and corner | run 15 |
| crossings | every crossing listed with its scheme | pass | run 15 |
| scan chain balance | within 5% | 8 chains of 1,159 and 1,160 flops | `make check-scan-balance`, run 15 |
| scan shift | every chain flushes at 25 MHz | 8 of 8 chains on the final netlist, run as `handoff/scan_sequence.txt` gives it, without delays and with the signed-off delays at the slow and fast corners | `make scan-flush` and `make scan-flush-sdf`, run 15 |
| four-state reset | no control output unknown after reset | 5,128 samples, none unknown | `make xcheck`, run 15 |
| hand-off views | each checked against what it stands for | LEF against GDS, Liberty against flat timing, netlists against the database: pass | `make handoff-check`, run 15 |
| square core at 53% starting utilization, die at most 8,433,216 um² | 53% | 2,116.80 um square core, 52.81% at the start, 58.4% routed with macros; die 2,904 um square | `make check-outline`, run 15 |
| cells | about 31,000 planned | 62,207 logic cells at synthesis, 80,873 placed (1.316 mm²) | run 15 |
| power | not specified | 125.0 mW at the typical corner on the workload (clock 51.4 mW) | run 15 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | run 15 |
| RTL coverage by all bench runs | 90% of lines and of branches | 98.15% of lines, 97.40% of branches | run 15 |

RTL freeze is declared from commit 2e1d191, with the outline in [signoff/outline.txt](signoff/outline.txt)
(die 0, 0 to 2,904, 2,904 um, core 393.12, 393.12 to 2,509.92, 2,509.92 um), which the floorplan reads. Two
RTL changes followed, each with its reason: the labeler no longer waits for a label that only later pixels
could free (design review case 18, reviewed before it was merged), and the count of runs without a label is
registered before its adder (a 0.985 ns miss at the first placement).

Closed: specification and interface with the label shortage behaviour, reference model and cases, the full
RTL with unit benches, the top-level bench (15 runs, all passing), constraints for func, shift and bist with
capture cycles timed, the flow from synthesis to the sealed, filled GDS with measured wire RC and margins
([runs/correlation.rst](runs/correlation.rst)), the test clock branches, the tree's far-leaf rule, the
post-route ECO stage with its delay-cell trim ([runs/eco.rst](runs/eco.rst)), scan stitching with the flush
simulation and the scan sequence, the BIST sequence run on RTL and on the final netlist with planted macro
faults, the hand-off views committed from run 15 and held to every build by `[[rebuilt]]`, the pad list from
run 15, and the project's own checks.

Open: the kit's extra DRC rules, which the sign-off leaves out at this size, did not finish on run 15's GDS
(one process for over 2 hours and 29 GB; [runs/drc_extra.rst](runs/drc_extra.rst)); no clean checkout of the
release commit itself was built (its flow inputs are run 15's, [runs/release.rst](runs/release.rst)); the design
review's open rows are listed in [doc/integration.rst](doc/integration.rst) under known limits.

## Hand-off files

`make handoff` builds every view from the final database, and `make handoff-check` checks each one against what it
stands for. The LEF abstract, the SDC of each mode and the Liberty models of each mode and corner are committed
in [handoff/](handoff/) from run 15. The GDS, the netlists and the parasitics are built, not committed; these are
run 15's, in `build/flow/handoff/`:

| file | bytes | SHA-256 |
|---|---|---|
| chenille_chip.gds (sealed and filled) | 156,170,582 | 99af108046abfe9a31b926657c8e82a65f74c2f3ef619abfb743b07118dfb795 |
| chenille_chip.v | 10,877,141 | 35ae51dc3aeefb8f6645fd8d86f27595d5938aa4734e92d7597f4cd20902c2bd |
| chenille_chip_pg.v (with supply pins) | 13,308,576 | 7c40d768d93cb2dff59047bf0e614b91cbd7cf7f907b45901512f473ad4f5892 |
| chenille_chip_slow_1p08V_125C.spef | 84,053,500 | 9d57a763ed2adc2fecd51a68f270cb79113a677044b383d8aeec2e5c70bad51b |
| chenille_chip_typ_1p20V_25C.spef | 84,074,943 | 4ef4d7c7708d23f9b740c46bd5d0592de9b33fb955e786c8bfb2354e8f2b2543 |
| chenille_chip_fast_1p32V_m40C.spef | 84,105,248 | a9653fa94fdefa8d53cf651a4ea4d8e48c30cd1902f54bfca4365ef5dd862cf1 |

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
    make flow-picture     # the small picture above, from the final database
    make own-checks       # the project's own checks on the final layout and sign-off's parasitics and IR files

`make signoff` took 1 hour 34 minutes on 15 cores in run 15: the flow 45 minutes, the flush, the BIST sequence,
the four-state check and the hand-off views with their checks 15, the sign-off run 30 and the own checks 4.
