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

The chip is signed off. Release 1.0 is commit 46f93be. Run 17, `make signoff` in a clean checkout of that
commit, ended **SIGNOFF PASS** at the level `chenille` with nothing on a pending list, the committed hand-off
views rebuilt byte for byte and every recorded figure matched, and every own check of the project passed
(clock tree, TopMetal2 spacing, current density, outline, scan balance, scan flush, BIST sequence on the final
netlist, four-state reset check and the hand-off views' checks). `signoff run signoff/chenille.toml --release`
on run 17's build at the same commit ended **SIGNOFF PASS** with 31 checks passed, the locked limits included
([runs/release.rst](runs/release.rst)). The figures below are
run 17's, which equal those that run 15 (commit 1fc92a6) recorded in [runs/signoff.csv](runs/signoff.csv);
run 16 rebuilt the same layout once more. The kit's extra DRC rules, which sign-off leaves out at this size,
ran once on the release layout and found 712 markers in two recommended bond pad rules, which are not fixed
([runs/drc_extra.rst](runs/drc_extra.rst)). Run table and records are in [runs/README.rst](runs/README.rst),
[runs/closure.rst](runs/closure.rst) and [runs/release.rst](runs/release.rst); the worst paths by mode and
corner are in [runs/worst-paths.rst](runs/worst-paths.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 8.333 ns, setup slack >= 0 in func, bist | +0.191 ns (`u_thresh.u_window.b_kept[60]_reg`) | run 17 |
| core clock, typical and fast corners | setup slack >= 0 | +1.606 ns (typical), +2.185 ns (fast) | run 17 |
| hold, every mode and corner | slack >= 0 | worst +0.063 ns (fast corner, func, bist and shift) | run 17 |
| scan shift and capture timing | 25 MHz, tester budgets 40% in, 50% out | setup +10.29 ns, hold as above | run 17 |
| slice throughput, densest 1,024 x 1,024 slice | at most 1,100,000 core cycles | 1,054,888 | bench `+test=workload`, run 17 |
| BIST run on all 11 macros | at most 6,000 cycles | 5,134 from the SPI start to the interrupt as the bench polls it (5,133 at the pin) | bench `+test=bist` and `bist-sequence-netlist`, run 17 |
| label latency | 4 lines plus 20 core cycles | probe-ball record 96 cycles after the 4 lines (bound 200) | bench `+test=geometry`, run 17 |
| insertion delay from the clock pad | at most 3.5 ns | 2.606 ns (slow), 1.738 ns (typical), 1.245 ns (fast), every mode | `make check-clock-tree`, run 17 |
| clock skew | at most 0.7 ns | 0.562 ns (slow), 0.429 ns (typical), 0.346 ns (fast), every mode | `make check-clock-tree`, run 17 |
| static IR drop per rail | at most 3% | 0.77% (9.3 mV) | run 17 |
| supply current density | within the technology LEF's DC limits | every solver segment matched and within its limit, worst 83.9% (a Metal1 rail) | `make check-current-density`, run 17 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no violation among 178 supply lines | `make check-tm2`, run 17 |
| DRC, LVS, antennas, routing | clean | 0 markers (the kit's main rules and density; bond pad markers set aside by sign-off), LVS clean, no antenna or router violation | run 17 |
| kit's extra DRC rules | clean | 712 markers in two recommended rules at the bond pads (576 `Pad.kR`, TopVia2 under the opening in the bond pad's own layout; 136 `Pad.d1R`, opening 8.14 and 10.97 um from the I/O cells' Activ against 11.2), none elsewhere among 292 rules; not fixed | `make drc-extra` on run 15's GDS, equal to run 17's apart from dates |
| antenna ratio at SRAM inputs (probe outside sign-off) | Ant.b cumulative ratio at most 200 | 10 gates over it under the kit's antenna deck made strict: 9 SRAM inputs from 201.6 to 250.7 and one standard cell at 200.3; not fixed | `make antenna-strict`, run 17 |
| electrical | Liberty limits | pass in every mode and corner | run 17 |
| crossings | every crossing listed with its scheme | pass | run 17 |
| scan chain balance | within 5% | 8 chains of 1,159 and 1,160 flops | `make check-scan-balance`, run 17 |
| scan shift | every chain flushes at 25 MHz | 8 of 8 chains on the final netlist, run as `handoff/scan_sequence.txt` gives it, without delays and with the signed-off delays at the slow and fast corners | `make scan-flush` and `make scan-flush-sdf`, run 17 |
| four-state reset | no control output unknown after reset | 5,128 samples, none unknown | `make xcheck`, run 17 |
| hand-off views | each checked against what it stands for | LEF against GDS, Liberty against flat timing, netlists against the database: pass | `make handoff-check`, run 17 |
| square core at 53% starting utilization, die at most 8,433,216 um² | 53% | 2,116.80 um square core, 52.81% at the start, 58.4% routed with macros; die 2,904 um square | `make check-outline`, run 17 |
| cells | about 31,000 planned | 62,207 logic cells at synthesis, 80,873 placed (1.316 mm²) | run 17 |
| power | not specified | 125.0 mW at the typical corner on the workload (clock 51.4 mW) | run 17 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | run 17 |
| RTL coverage by all bench runs | 90% of lines and of branches | 98.15% of lines, 97.40% of branches | run 17 |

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
simulation and the scan sequence, the flush with the signed-off delays at slow and fast
([runs/scan-flush-sdf.rst](runs/scan-flush-sdf.rst)), the BIST sequence run on RTL and on the final netlist with
planted macro faults, the hand-off views committed from run 17 and held to every build by `[[rebuilt]]`, the pad
list from run 17, the release build and release run, and the project's own checks.

Open: the kit's extra DRC rules find 576 `Pad.kR` and 136 `Pad.d1R` markers at the bond pads, so `make
drc-extra` fails. Both are recommended rules, outside sign-off, and both come from the platform's bond pad as
the floorplan places it on the I/O cells' outer edge. Clearing them needs a bond pad without TopVia2 under its
opening and the pads moved 3.06 um out with a TopMetal bridge to the I/O cell, which is a new layout and a new
sign-off run ([runs/drc_extra.rst](runs/drc_extra.rst)). A probe with the kit's antenna deck made strict, which
gives no gate credit for a driver that only a higher metal joins, finds nine SRAM input pins and one standard
cell input with a cumulative antenna ratio of 200.3 to 250.7 against 200, where sign-off's antenna check
passes; antenna diodes at those macro inputs and a new sign-off run would clear them
([runs/antenna.rst](runs/antenna.rst)). The design review's open rows are listed in
[doc/integration.rst](doc/integration.rst) under known limits.

## Hand-off files

`make handoff` builds every view from the final database, and `make handoff-check` checks each one against what it
stands for. The LEF abstract, the SDC of each mode and the Liberty models of each mode and corner are committed
in [handoff/](handoff/) from run 17. The GDS, the netlists and the parasitics are built, not committed; these are
run 17's, in `build/flow/handoff/`. The GDS differs from other builds of the same commit only in the dates that
its writer stamps (`make gds-same` compares two builds without them), the netlists in their first line and the
parasitics in their date line.

| file | bytes | SHA-256 |
|---|---|---|
| chenille_chip.gds (sealed and filled) | 156,170,582 | cac6931550b2ce204bf653d448c0a1b329cf1657c656a915bdfc1b711fbfd71f |
| chenille_chip.v | 10,877,141 | a980ae988d005ff276a1a8696c3ca6b2c48f39cf82ff176f9b8df1b822d584ad |
| chenille_chip_pg.v (with supply pins) | 13,308,576 | 37e2df3f8ad607232c5d960c4cdfd8ef6952a94ba8984bad26c7e0ae3912d2e3 |
| chenille_chip_slow_1p08V_125C.spef | 84,053,502 | 5ee16c796bb75ac19ed1b37e3e643ce600e01ef49d8b3260a3a5dd916b7d0ce2 |
| chenille_chip_typ_1p20V_25C.spef | 84,074,945 | beadb143935ff13a785da38fc9991e614a011eefcb7d93b755415940c529330b |
| chenille_chip_fast_1p32V_m40C.spef | 84,105,250 | fdfff5ee161954c5a0c3d7e8f75f8c0a0d5001812ccda5ca0ae672ab039b246f |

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
    make gds-same         # two GDS files compared without their dates, GDS_SAME_A= and GDS_SAME_B=
    make flow-picture     # the small picture above, from the final database
    make own-checks       # the project's own checks on the final layout and sign-off's parasitics and IR files

`make signoff` took 1 hour 34 minutes on 15 cores in run 15 (runs 16 and 17, which shared the machine, 1 hour 50 and
1 hour 55 minutes): the flow 45 minutes, the flush, the BIST sequence,
the four-state check and the hand-off views with their checks 15, the sign-off run 30 and the own checks 4.
