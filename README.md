# Chenille-BVM

Chenille-BVM is a BGA ball and void measurement processor for X-ray board inspection, built as one flat chip in
IHP SG13G2. Pixels of a reconstructed slice arrive one per cycle on a forwarded 100 MHz clock. Each pixel is classed
as background, solder or void against the mean of the ball pixels in its 9x9 neighbourhood, two single-pass labelers
group the classes into balls and the voids nested inside them, and the ball moments are summed in eleven SRAM
macros. When a ball closes, a fitter derives its centroid, ellipse axes and void ratios and sends a 128-bit record
on a 16-bit result port. The core runs at 120 MHz inside a 64-pad ring.

![Chenille-BVM: pad ring, SRAM macros (dark), register regions by unit and the clock trunk with its branches (red)](runs/chip.png)

The picture is `make flow-picture` of run 30: the pad ring with its fillers, the eleven SRAM macros, and the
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

Release 1.2 (commit f4e1150, run 30) is the signed-off release. Run 30 is `make signoff SIGNOFF_ARGS=--release`
in a clean checkout of f4e1150 beside the locked limits: **SIGNOFF PASS** at the level `chenille` with 31 checks
passed, and every own check of the project passed. On its layout the kit's extra DRC rules (`make drc-extra`)
found no marker in 292 rules and the strict antenna probe (`make antenna-strict`) passed. The figures below are
run 30's, and its record is [runs/release-1.2.rst](runs/release-1.2.rst). Releases 1.1 (commit d0c4c72, run 21,
[runs/release-1.1.rst](runs/release-1.1.rst)) and 1.0 (commit 46f93be, run 17,
[runs/release.rst](runs/release.rst)) stay buildable from their own commits. The run table is
[runs/README.rst](runs/README.rst), and the worst paths by mode and corner are in
[runs/worst-paths.rst](runs/worst-paths.rst).

Release 1.2 brought the power on the workload from 125.0 to 82.6 mW at the same clock, outline, macros, pads,
modes and constraints: smaller leaf buffers in the clock tree, 17 register-bank clock gates proved equivalent
by `make formal`, a second gate branch with a balance that raises the free tree, and an antenna diode rule that
credits a diode only where a gate's own wire meets it.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 8.333 ns, setup slack >= 0 in func, bist | +0.186 ns (`u_core.u_accum.u_acc1.read_data[13]_reg`, an SRAM read; +0.127 ns in release 1.1) | run 30 |
| core clock, typical and fast corners | setup slack >= 0 | +1.566 ns (typical), +2.186 ns (fast) | run 30 |
| hold, every mode and corner | slack >= 0 | worst +0.070 ns (fast corner, every mode, an SRAM data input; +0.096 ns in release 1.1); +0.288 ns at the slow corner | run 30 |
| scan shift and capture timing | 25 MHz, tester budgets 40% in, 50% out | setup +10.39 ns, hold as above | run 30 |
| slice throughput, densest 1,024 x 1,024 slice | at most 1,100,000 core cycles | 1,054,888 | bench `+test=workload`, run 30 |
| BIST run on all 11 macros | at most 6,000 cycles | 5,134 from the SPI start to the interrupt as the bench polls it (5,133 at the pin) | bench `+test=bist` and `bist-sequence-netlist`, run 30 |
| label latency | 4 lines plus 20 core cycles | probe-ball record 96 cycles after the 4 lines (bound 200) | bench `+test=geometry`, run 30 |
| insertion delay from the clock pad | at most 3.5 ns | 2.609 ns (slow), 1.684 ns (typical), 1.167 ns (fast) in func and bist; 2.657, 1.747, 1.234 ns in shift | `make check-clock-tree`, run 30 |
| clock skew | at most 0.7 ns | 0.410 ns (slow), 0.267 ns (typical), 0.184 ns (fast) in func and bist; 0.458, 0.331, 0.250 ns in shift (0.447 ns at the slow corner in release 1.1) | `make check-clock-tree`, run 30 |
| static IR drop per rail | at most 3% | 0.54% (6.48 mV) | run 30 |
| supply current density | within the technology LEF's DC limits | every solver segment matched and within its limit, worst 58.2% (a Metal1 rail) | `make check-current-density`, run 30 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no violation | `make check-tm2`, run 30 |
| DRC, LVS, antennas, routing | clean | 0 markers (the kit's main rules and density, nothing set aside), LVS clean, no antenna or router violation | run 30 |
| kit's extra DRC rules | clean | no marker in 292 rules | `make drc-extra`, run 29's GDS, equal to run 30's |
| antenna ratio, strict reading (probe outside sign-off) | Ant.b cumulative ratio at most 200 | no marker in 31 rules; highest ratio 198.9 (by a run with the limit set to 100) | `make antenna-strict`, run 29's GDS, equal to run 30's; the margin run by hand on run 30's |
| electrical | Liberty limits | pass in every mode and corner | run 30 |
| crossings | every crossing listed with its scheme | pass | run 30 |
| scan chain balance | within 5% | 8 chains of 1,160 flops, 603 lockup latches | `make check-scan-balance`, run 30 |
| scan shift | every chain flushes at 25 MHz | 8 of 8 chains on the final netlist, run as `handoff/scan_sequence.txt` gives it, without delays and with the signed-off delays at the slow and fast corners | `make scan-flush`, run 30; `make scan-flush-sdf` on run 29 |
| four-state reset | no control output unknown after reset | 5,128 samples, none unknown | `make xcheck`, run 30 |
| hand-off views | each checked against what it stands for | LEF against GDS, Liberty against flat timing, netlists against the database: pass | `make handoff-check`, run 30 |
| square core at 53% starting utilization, die at most 8,433,216 um² | 53% | 2,116.80 um square core, 52.70% at the start; die 2,904 um square | `make check-outline`, run 30 |
| cells | about 31,000 planned | 88,127 placed (1.327 mm²), 7,762 of them antenna diodes | run 30 |
| power | at most 110 mW on the workload (release 1.2) | 82.6 mW at the typical corner on the workload (clock 23.6 mW; 125.0 mW in release 1.1) | run 30 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | run 30 |
| RTL coverage by all bench runs | 90% of lines and of branches | 98.18% of lines, 97.25% of branches | run 30 |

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
releases 1.0 and 1.1 ([runs/scan-flush-sdf.rst](runs/scan-flush-sdf.rst)), the BIST sequence run on RTL and on the final
netlist with planted macro faults, the bond pad without TopVia2 under its opening and clear of the I/O cells'
Activ, the antenna diodes that the strict antenna probe asks for, the clock routing that keeps the upper clock nets
off detours and on TopMetal1 and the clock pads' nets on the top metals, the power measures of release 1.2 with
their proofs, the two gate branches and the balance that raises the free tree, the power breakdown with the
bank monitor on the gated RTL, a bench of the merge table that kills the slot 5 mutant which the locked bench
does not reach, the diode rule that credits a diode only where a gate's own wire meets it, the hand-off views
committed from run 29 under run 30's name and held to every build by `[[rebuilt]]`, the pad list from run 30,
the release builds and release runs of 1.0, 1.1 and 1.2 (the extra DRC rules and the strict antenna probe pass
on the layouts of 1.1 and 1.2) and the release run of the 1.2 candidate, and the project's own checks.

Open: release 1.3 takes back the area of the cells that the flow adds without a function and gives the strict
antenna reading a 10% margin, against 1.29 mm² of cell area, at most 150 lockup latches, a highest strict ratio
of 180 and no more than 82.6 mW. [runs/area.rst](runs/area.rst) (`make area-inventory`) counts release 1.2's cells
by the step that added each: 7,762 antenna diodes take 42,250 um², and the 603 lockup latches with their ties
21,881 um². Main's flow now orders each scan chain by clock branch ([doc/scan.rst](doc/scan.rst)), places
antenna diodes before routing only where the coarse estimate passes 300, and reads every gate's strict ratio from
the routed wires in the routing stage and again after the ECO ([runs/antenna.rst](runs/antenna.rst)).
`make antenna-margin` runs the strict deck with Ant.b lowered to 100 and fails over 180 (198.9 on release 1.2).

Run 33, main's flow at commit 641595b run through `make signoff SIGNOFF_ARGS=--record`, has 81,924 cells of
1.273 mm², 3,090 diodes, 51 lockup latches and 79.63 mW on the workload, and its highest strict ratio is 168.8
(`make antenna-margin`, with `make antenna-strict` passing). Every sign-off check passed except electrical:
`place29694/X` (`sg13g2_buf_1`) carries 310 fF against 300 at the slow corner, after a net that the ECO routed
beside its wire added coupling. Setup is +0.144 ns, hold +0.033 ns and the register skew 0.502 ns at the
slow corner (release 1.2: +0.186, +0.070 and 0.410 ns).

Run 34 takes run 33's routed database through the ECO again, now sizing up every driver within 15% of its
capacitance limit, since `net29693` had taken 0.041 pF of coupling from a net that the ECO routed beside it.
It ends in **SIGNOFF PASS** (30 passed, `--record`) with every own check passing: 1.273 mm², 79.64 mW, setup
+0.122 ns, hold +0.044 ns, register skew 0.502 ns at the slow corner, highest strict ratio 168.8
(`make antenna-margin`). The causes of the figures that moved against release 1.2 are in
[runs/area.rst](runs/area.rst). This commit is the release 1.3 candidate: its hand-off views and
`runs/signoff.csv` come from run 34 under the name of run 35, the clean release run that follows.

Runs 31 and 32, which took out every pre-route diode or placed the strict diodes only after the ECO, failed
in routing and are recorded in [runs/antenna.rst](runs/antenna.rst).

Also open: sign-off's mutant run uses the locked top-level bench alone, so its figure (27 of 30 and 18 of 20)
still lists the survivor at `labeler_merges.sv:128` (`insert_slot[5]` inverted in the void merge table's
`into_label` load), which the bench does not reach and `make labeler-merges-cases` kills. On the workload the
accumulator's terms FIFO tail gate opens on 9% of cycles while its three gated words never load. Sign-off counts
14,776 excepted endpoints in release 1.2 against 14,648 in the candidate (timed endpoints 91,768 against
91,704); which endpoints were added was not read. The design review's open rows are listed in
[doc/integration.rst](doc/integration.rst) under known limits.

## Hand-off files

`make handoff` builds every view from the final database, and `make handoff-check` checks each one against what it
stands for. The LEF abstract, the SDC of each mode and the Liberty models of each mode and corner are committed
in [handoff/](handoff/). On main they are those of run 34, the trial build of the release 1.3 candidate, under
the name of its release run 35; release 1.2's, named for its release run 30, which rebuilt them from its own database and matched them, are in
commit f4e1150. The GDS, the netlists and the parasitics are built, not committed; these are run 30's,
in `build/flow/handoff/`. The GDS differs from other builds of the same commit only in the dates that its writer
stamps (`make gds-same` compares two builds without them), the netlists in their first line and the parasitics in
their date line.

| file | bytes | SHA-256 |
|---|---|---|
| chenille_chip.gds (sealed and filled) | 158,369,350 | 0d9ccb7aadc551a4ad0c0b721473373cf24fde44a6378118873fe68433804f8d |
| chenille_chip.v | 11,486,219 | 0302d4c61599e36b0b26d6326be80ed07cfe3e443db879feae1d3b41843f87d5 |
| chenille_chip_pg.v (with supply pins) | 14,135,274 | e54e59b350c6bdfae155abf4910e163e0f731740ac6f1e9f2d023f40104b3473 |
| chenille_chip_slow_1p08V_125C.spef | 86,085,900 | 97f602e4fe884b03423e483b0434e0e12963e0d1fbcd9c6638e13e04e1d6d172 |
| chenille_chip_typ_1p20V_25C.spef | 86,106,089 | 48b72762eeab02fdbbef98c6842f8aee8774f1e406bdca06dadba7801bde2761 |
| chenille_chip_fast_1p32V_m40C.spef | 86,136,842 | f554579a817b96f3261d3aef538e18be6785b349dad57b6c1ddd6bb763a5ab92 |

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

`make signoff` takes about 1 hour 40 minutes on 15 cores beside other runs (run 30; earlier runs in
[runs/release-1.2.rst](runs/release-1.2.rst)).
