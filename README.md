# Chenille-BVM

Chenille-BVM is a BGA ball and void measurement processor for X-ray board inspection, built as one flat chip in
IHP SG13G2. Pixels of a reconstructed slice arrive one per cycle on a forwarded 100 MHz clock. Each pixel is classed
as background, solder or void against the mean of the ball pixels in its 9x9 neighbourhood, two single-pass labelers
group the classes into balls and the voids nested inside them, and the ball moments are summed in eleven SRAM
macros. When a ball closes, a fitter derives its centroid, ellipse axes and void ratios and sends a 128-bit record
on a 16-bit result port. The core runs at 120 MHz inside a 64-pad ring.

![Chenille-BVM: pad ring, SRAM macros (dark), register regions by unit and the clock trunk with its branches (red)](runs/chip.png)

The picture is `make flow-picture` of run 19: the pad ring with its fillers, the eleven SRAM macros, and the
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

The chip is signed off. Release 1.1 is commit 5ed9404, and release 1.0 (commit 46f93be) stays buildable from its own
commit. Run 19, `make signoff` in a clean checkout of 5ed9404, ended **SIGNOFF PASS** at the level `chenille`
with nothing on a pending list, the committed hand-off views rebuilt and every recorded figure matched, and
every own check of the project passed (clock tree, TopMetal2 spacing, current density, outline, scan balance,
scan flush, BIST sequence on the final netlist, four-state reset check and the hand-off views' checks).
`signoff run signoff/chenille.toml --release` on run 19's build at the same commit ended **SIGNOFF PASS**
with 31 checks passed, the locked limits included. On the same layout the strict antenna probe
(`make antenna-strict`) passed with no marker, but the kit's extra DRC rules (`make drc-extra`) did not run
to their end, so release 1.1's extra-rule result is open ([runs/release-1.1.rst](runs/release-1.1.rst)). The figures below are run 19's. Run table and records are in
[runs/README.rst](runs/README.rst), [runs/closure.rst](runs/closure.rst) and the release records; the worst
paths by mode and corner are in [runs/worst-paths.rst](runs/worst-paths.rst).

Release 1.1 changed the pad ring and the antenna protection of release 1.0, and nothing else:

* Each bond pad is drawn by the kit's bond pad generator at build time (`flow/bondpad.py`) with TopMetal2
  alone, so no TopVia2 lies under its opening, and stands 7 um off its I/O cell, joined to the cell's pad pin
  by a 70 um TopMetal2 bridge. Metal1 to Metal5 fill now runs under the pads, to keep Metal2 above its global
  35%.
* A flow stage at global routing (`flow/antenna_diodes.tcl`) places an antenna diode beside every input
  that a long wire could charge before its driver joins it: 5,088 in run 19, beside 4 from the router's own
  antenna repair.
* The ECO stage sizes up the driver of any pin over its slew limit, as it did for capacitance misses.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 8.333 ns, setup slack >= 0 in func, bist | +0.188 ns (`u_thresh.u_window.c_column_sum[14]_reg`) | run 19 |
| core clock, typical and fast corners | setup slack >= 0 | +1.436 ns (typical), +2.057 ns (fast) | run 19 |
| hold, every mode and corner | slack >= 0 | worst +0.087 ns (fast corner, shift; +0.087 ns in func and bist) | run 19 |
| scan shift and capture timing | 25 MHz, tester budgets 40% in, 50% out | setup +10.57 ns, hold as above | run 19 |
| slice throughput, densest 1,024 x 1,024 slice | at most 1,100,000 core cycles | 1,054,888 | bench `+test=workload`, run 19 |
| BIST run on all 11 macros | at most 6,000 cycles | 5,134 from the SPI start to the interrupt as the bench polls it (5,133 at the pin) | bench `+test=bist` and `bist-sequence-netlist`, run 19 |
| label latency | 4 lines plus 20 core cycles | probe-ball record 96 cycles after the 4 lines (bound 200) | bench `+test=geometry`, run 19 |
| insertion delay from the clock pad | at most 3.5 ns | 2.684 ns (slow), 1.825 ns (typical), 1.320 ns (fast), every mode | `make check-clock-tree`, run 19 |
| clock skew | at most 0.7 ns | 0.653 ns (slow), 0.523 ns (typical), 0.425 ns (fast), every mode; 0.091 ns more than release 1.0 at the slow corner, see below | `make check-clock-tree`, run 19 |
| static IR drop per rail | at most 3% | 0.78% (9.3 mV) | run 19 |
| supply current density | within the technology LEF's DC limits | every solver segment matched and within its limit, worst 84.4% (a Metal1 rail) | `make check-current-density`, run 19 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no violation among 178 supply lines | `make check-tm2`, run 19 |
| DRC, LVS, antennas, routing | clean | 0 markers (the kit's main rules and density, nothing set aside), LVS clean, no antenna or router violation | run 19 |
| kit's extra DRC rules | clean | not judged on the release layout: `make drc-extra` was killed by the kernel for want of memory after 2 h 25 min, no full result; the same deck on 25 overlapping windows of the release GDS, a probe, found no marker away from the cuts | `make drc-extra`, release GDS (runs/drc_extra.rst) |
| antenna ratio, strict reading (probe outside sign-off) | Ant.b cumulative ratio at most 200 | no marker; highest ratio 188.0 (a run with the limit set to 100) | `make antenna-strict`, release GDS |
| electrical | Liberty limits | pass in every mode and corner | run 19 |
| crossings | every crossing listed with its scheme | pass | run 19 |
| scan chain balance | within 5% | 8 chains of 1,159 and 1,160 flops | `make check-scan-balance`, run 19 |
| scan shift | every chain flushes at 25 MHz | 8 of 8 chains on the final netlist, run as `handoff/scan_sequence.txt` gives it, without delays (run 19) and with the signed-off delays at the slow and fast corners (run 17, not repeated on release 1.1) | `make scan-flush`, run 19; `make scan-flush-sdf`, run 17 |
| four-state reset | no control output unknown after reset | 5,128 samples, none unknown | `make xcheck`, run 19 |
| hand-off views | each checked against what it stands for | LEF against GDS, Liberty against flat timing, netlists against the database: pass | `make handoff-check`, run 19 |
| square core at 53% starting utilization, die at most 8,433,216 um² | 53% | 2,116.80 um square core, 52.81% at the start, 59.0% routed with macros; die 2,904 um square | `make check-outline`, run 19 |
| cells | about 31,000 planned | 62,207 logic cells at synthesis, 85,850 placed (1.344 mm²), 5,092 of them antenna diodes | run 19 |
| power | not specified | 125.2 mW at the typical corner on the workload (clock 51.5 mW) | run 19 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | run 19 |
| RTL coverage by all bench runs | 90% of lines and of branches | 98.15% of lines, 97.40% of branches | run 19 |

RTL freeze is declared from commit 2e1d191, with the outline in [signoff/outline.txt](signoff/outline.txt)
(die 0, 0 to 2,904, 2,904 um, core 393.12, 393.12 to 2,509.92, 2,509.92 um), which the floorplan reads. Two
RTL changes followed, each with its reason: the labeler no longer waits for a label that only later pixels
could free (design review case 18, reviewed before it was merged), and the count of runs without a label is
registered before its adder (a 0.985 ns miss at the first placement).

Closed: specification and interface with the label shortage behaviour, reference model and cases, the full
RTL with unit benches, the top-level bench (15 runs, all passing), constraints for func, shift and bist with
capture cycles timed, the flow from synthesis to the sealed, filled GDS with measured wire RC and margins
([runs/correlation.rst](runs/correlation.rst)), the test clock branches, the tree's far-leaf rule, the
post-route ECO stage with its delay-cell trim ([runs/eco.rst](runs/eco.rst)) and slew repair, scan stitching
with the flush simulation and the scan sequence, the flush with the signed-off delays at slow and fast on
release 1.0 ([runs/scan-flush-sdf.rst](runs/scan-flush-sdf.rst)), the BIST sequence run on RTL and on the final
netlist with planted macro faults, the bond pad without TopVia2 under its opening and clear of the I/O cells'
Activ, the antenna diodes that the strict antenna probe asks for, the hand-off views committed from run 19
and held to every build by `[[rebuilt]]`, the pad list from run 19, the release builds and release runs of
1.0 and 1.1, and the project's own checks.

Open: `make drc-extra` did not finish on the release 1.1 layout. It ran beside run 19 and its release run and
was killed by the kernel for want of memory after 2 h 25 min, and there was no time left to run it again
alone (it needs about three hours and 13 GiB). As a probe in its place, the extra deck ran on 25 overlapping
windows of the release GDS and found no marker away from the window cuts. The register skew rose from 0.562 to 0.653 ns at
the slow corner because one clock net of the threshold unit's gated branch was routed longer beside the
diodes, and diodes went onto seven more clock nets; it stays under the 0.7 ns limit and is not fixed
([runs/release-1.1.rst](runs/release-1.1.rst)). The scan flush with signed-off delays was not repeated on
release 1.1. The design review's open rows are listed in [doc/integration.rst](doc/integration.rst) under
known limits.

## Hand-off files

`make handoff` builds every view from the final database, and `make handoff-check` checks each one against what it
stands for. The LEF abstract, the SDC of each mode and the Liberty models of each mode and corner are committed
in [handoff/](handoff/) from run 19. The GDS, the netlists and the parasitics are built, not committed; these are
run 19's, in `build/flow/handoff/`. The GDS differs from other builds of the same commit only in the dates that
its writer stamps (`make gds-same` compares two builds without them), the netlists in their first line and the
parasitics in their date line.

| file | bytes | SHA-256 |
|---|---|---|
| chenille_chip.gds (sealed and filled) | 157,031,748 | a9f207643aec02d654f64d96cc3bee754f705b82604f2f7b992270e9bccafb76 |
| chenille_chip.v | 11,160,909 | 32968a6c71bec59016e6e9601ab6cc215dd02d628b7381a7102ef08f803cab1f |
| chenille_chip_pg.v (with supply pins) | 13,741,654 | d1c96c0e32806acb427e687fc6a1ca9114ae7c56102e317f349cb4381edd45a7 |
| chenille_chip_slow_1p08V_125C.spef | 85,045,299 | 4a60817240956237dc575f6b4112dbf344a2317f789d284ad264f909161fdb75 |
| chenille_chip_typ_1p20V_25C.spef | 85,065,895 | eded00f0d0d807b9ffaa4c072e2bf7ff99e3de49e76ff1d9e94c646d5b0cb09a |
| chenille_chip_fast_1p32V_m40C.spef | 85,095,624 | fa1ff8714e35af2acc92d86e736fba8b1c211e3f6dc6b9d077aa2d00d209982a |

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

`make signoff` took 1 hour 34 minutes on 15 cores in run 15, with the machine to itself: the flow 45 minutes,
the flush, the BIST sequence, the four-state check and the hand-off views with their checks 15, the sign-off
run 30 and the own checks 4. Runs 18 and 19 took 2 hours 0 minutes and 2 hours 40 minutes while other runs
shared the machine (run 19 beside its release run and the extra DRC rules).
