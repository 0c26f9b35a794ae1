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

Release 1.2 (commit f4e1150, run 30) is the signed-off release; releases 1.1 (commit d0c4c72, run 21) and
1.0 (commit 46f93be) stay buildable from their own commits. Run 30 is `make signoff SIGNOFF_ARGS=--release` in a
clean checkout of f4e1150 beside the locked limits. It ended **SIGNOFF PASS** at the level `chenille` with 31
checks passed, the locked limits and testbench, the committed hand-off views rebuilt and every recorded figure
matched among them, and every own check of the project passed (clock tree, TopMetal2 spacing, current density,
outline, scan balance, scan flush, BIST sequence on the final netlist, four-state reset check and the hand-off
views' checks), in 1 hour 40 minutes. Run 30's GDS equals that of run 29, the trial build whose views and
figures the release commit holds, apart from dates (`make gds-same`). On that layout the kit's extra DRC rules
(`make drc-extra`) found no marker in 292 rules, the strict antenna probe (`make antenna-strict`) passed, and
the scan flush with the signed-off delays passed at the slow and fast corners. The figures below are run 30's.
Run table and records are in [runs/README.rst](runs/README.rst), [runs/power.rst](runs/power.rst),
[runs/clock-tree.rst](runs/clock-tree.rst), [runs/antenna.rst](runs/antenna.rst),
[runs/drc_extra.rst](runs/drc_extra.rst) and the release records; the worst paths by mode and corner are in
[runs/worst-paths.rst](runs/worst-paths.rst).

An earlier candidate of release 1.2, commit 90f7dd1 (run 28), signed off but failed the strict antenna probe at
one `sg13g2_o21ai_1` input (ratio 200.5 against 200), where a diode placed for another load of its net 18.5 um
away joined it only on Metal4. It was not released; the diode rule below replaced it.

Release 1.2 is release 1.1 with its power on the workload brought from 125.0 to 82.6 mW at the same clock,
outline, macros, pads, modes and constraints, and with the function unchanged:

* The clock tree's leaf buffers are `sg13g2_buf_4` in place of `sg13g2_buf_16` (`-sink_clustering_buffer`),
  whose own power was 25.6 mW of release 1.1's total.
* 17 register-bank clock gates on the free clock stop 3,259 flops that hold their value for most of a frame
  (labeler merge tables, bundle words and label return buffers, the result FIFO, the accumulator's queue,
  terms FIFO tail, output word and frame slots, the fitter's operands and three register-file banks). Each
  gate is an `sg13g2_slgcp_1` with `scan_en` as its test enable, and each changed module is proved
  equivalent to release 1.1 by `make formal` (26 proofs).
* The four unit gates keep a gate branch of their own and the 17 bank gates take a second one, and the tree's
  balance raises the free tree to the latest gated group. On one branch over all 21 gates (run 26) the
  register skew was 0.790 ns at the slow corner; it is now 0.410 ns ([runs/clock-tree.rst](runs/clock-tree.rst)).
* Trunk buffers keep 6 sites of padding in every legalisation after the tree, and the rows beside them are
  cleared before it, so the trunk's wide wires reach their pins past no other cell.
* The antenna diode stage counts a diode only for its own gate, for gates within 5 um and for gates farther
  from the driver than the diode: 7,762 diodes against the candidate's 5,178, and the strict antenna probe
  passes.
* `make power-breakdown` splits sign-off's power by cell class, clock network, unit, SRAM and register bank,
  with each bank's load share from the RTL workload (`make bank-activity`); `make sram-access` counts each
  SRAM's reads and writes, and `make clock-stages` lists each clock path stage by stage.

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

Release 1.1 changed the pad ring and the antenna protection of release 1.0, and the clock routing that those
changes disturbed, and nothing else:

* Each bond pad is drawn by the kit's bond pad generator at build time (`flow/bondpad.py`) with TopMetal2
  alone, so no TopVia2 lies under its opening, and stands 7 um off its I/O cell, joined to the cell's pad pin
  by a 70 um TopMetal2 bridge. Metal1 to Metal5 fill now runs under the pads, to keep Metal2 above its global
  35%.
* A flow stage at global routing (`flow/antenna_diodes.tcl`) places an antenna diode beside every input
  that a long wire could charge before its driver joins it, and hold repair in scan shift runs it again on the
  nets it makes: 4,975 and 14 diodes in run 21, beside 8 from the router's own antenna repair.
* The ECO stage sizes up the driver of any pin over its slew limit, as it did for capacitance misses, and every
  driver within 3% of its capacitance limit.
* The clock tree's upper nets are routed again after global routing (`flow/clock_route.tcl`) with the signal
  nets left out, as clocks go ahead of signals: first on Metal5 and TopMetal1, and the few that then go round
  one another (12 of 521) again with Metal4 among their layers. With TopMetal1 as their only vertical layer the
  threshold unit's upper clock nets went around the line-store SRAMs (run 19's skew 0.653 ns); with Metal4 for
  every net the vertical clock wire left TopMetal1 for Metal4 (run 20). The nets from the pix_clk and spi_sclk
  pads to their trees are routed on TopMetal1 and TopMetal2 alone (`flow/clock_pads.tcl`). The buffers of the
  tree are where release 1.0 placed them.

Release 1.1's figures, from run 21, are in [runs/release-1.1.rst](runs/release-1.1.rst).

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

Open: sign-off's mutant run uses the locked top-level bench alone, so its figure (27 of 30 and 18 of 20) still
lists the survivor at `labeler_merges.sv:128` (`insert_slot[5]` inverted in the void merge table's `into_label`
load), which the bench does not reach and `make labeler-merges-cases` kills. The scan stitch places 603 lockup
latches against 284 in release 1.1, since the bank gates' registers lie among those of other branches; ordering
each chain by branch would leave about 72 ([doc/scan.rst](doc/scan.rst)), and it was not changed. On the workload
the accumulator's terms FIFO tail gate opens on 9% of cycles while its three gated words never load. Sign-off
counts 14,776 excepted endpoints in release 1.2 against 14,648 in the candidate (timed endpoints 91,768 against
91,704); which endpoints were added was not read. The strict antenna reading passes by 0.55% (highest ratio 198.9
at an `sg13g2_o21ai_1` input, [runs/antenna.rst](runs/antenna.rst)); how the diode stage estimated that gate was
not read. The design review's open rows are listed in [doc/integration.rst](doc/integration.rst) under known
limits.

## Hand-off files

`make handoff` builds every view from the final database, and `make handoff-check` checks each one against what it
stands for. The LEF abstract, the SDC of each mode and the Liberty models of each mode and corner are committed
in [handoff/](handoff/), named for run 30, the release run of release 1.2, which rebuilt them from its own
database and matched them. The GDS, the netlists and the parasitics are built, not committed; these are run 30's,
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
    make gds-same         # two GDS files compared without their dates, GDS_SAME_A= and GDS_SAME_B=
    make flow-picture     # the small picture above, from the final database
    make own-checks       # the project's own checks on the final layout and sign-off's parasitics and IR files
    make formal           # the clock-gated modules proved equivalent to release 1.1 (26 proofs, under a minute)
    make power-breakdown  # sign-off's power by cell class, clock network, unit, SRAM and register bank
    make bank-activity    # each register bank's load share on the RTL workload
    make sram-access      # each SRAM's reads, writes and unused reads on the workload
    make clock-stages     # every clock path stage by stage and the latency behind each clock gate

`make signoff` took 1 hour 34 minutes on 15 cores in run 15, with the machine to itself: the flow 45 minutes,
the flush, the BIST sequence, the four-state check and the hand-off views with their checks 15, the sign-off
run 30 and the own checks 4. Runs 18 and 19 took 2 hours 0 minutes and 2 hours 40 minutes while other runs
shared the machine (run 19 beside its release run and the extra DRC rules). Run 20 took 1 hour 20 minutes beside
the extra DRC rules and the strict antenna probe: the flow 34 minutes, since the first global route, with
Metal4 open to the clock nets, took 3 minutes instead of 21. Run 21 took 1 hour 54 minutes beside two
extra-rule runs: the flow 45 minutes, the sign-off run 45. Run 28 took 1 hour 50 minutes beside the extra
rules and a trial build, and run 30 1 hour 40 minutes beside the extra rules (peak memory 10.1 GiB).
