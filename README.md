# Chenille-BVM

Chenille-BVM is a BGA ball and void measurement processor for X-ray board inspection, built as one flat chip in
IHP SG13G2. Pixels of a reconstructed slice arrive one per cycle on a forwarded 100 MHz clock. Each pixel is classed
as background, solder or void against the mean of the ball pixels in its 9x9 neighbourhood, two single-pass labelers
group the classes into balls and the voids nested inside them, and the ball moments are summed in eleven SRAM
macros. When a ball closes, a fitter derives its centroid, ellipse axes and void ratios and sends a 128-bit record
on a 16-bit result port. The core runs at 120 MHz inside a 64-pad ring.

![Placed chip, run 5](runs/accum-selects.png)

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is [doc/design_review.rst](doc/design_review.rst),
and the floorplan and scan plans are [doc/floorplan.rst](doc/floorplan.rst) and [doc/scan.rst](doc/scan.rst). Each
unit's micro-architecture is in doc/units/.

## Status

The chip is placed, not routed. Nothing is signed off: every item that a whole `signoff run` would miss stands in
[signoff/pending](signoff/pending). The flow figures below come from commit 1441f43 and the bench figures from 1b69f56; the runs are
recorded in [runs/README.rst](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, func and bist | 8.333 ns, WNS >= 0 | +0.166 ns after placement (ideal clocks, placement parasitics, 5% derates, 0.25 ns uncertainty); no clock tree, routing or hold yet | flow run 5 |
| slice throughput, densest 1,024 x 1,024 slice | FRAME_CYCLES at most 1,100,000 | 1,054,888 | bench `+test=workload` (`signoff run --only bench`) |
| BIST run on all 11 macros | at most 6,000 cycles | 5,134 from the SPI start to the interrupt | bench `+test=bist` |
| label latency | 4 lines plus 20 core cycles | 18 core cycles by design count; probe-ball record 96 cycles after the 4 lines (bound 200) | doc/spec.rst, bench `+test=geometry` |
| insertion delay from the clock pad | at most 3.5 ns | not measured: the planned trunk is not built | |
| clock skew | at most 0.7 ns | not measured | |
| static IR drop per rail | at most 3% | not measured: no routed database | |
| scan chain balance | within 5% | 8 chains of 1,153 flops, 268 lockup latches | flow run 5, `make check-scan-balance` |
| scan shift | every chain flushes at 25 MHz | 8 of 8 chains on the placed netlist | `make scan-flush` |
| square core at 53% starting utilization | 53% | 2,116.80 um square core, 52.6% at the start (the core side is rounded up to the pad grid), 55.1% placed | `make check-floorplan` |
| cells | about 31,000 planned (limit 62,000, synthesis at most 1.5 times) | 61,747 at synthesis without buffers; 75,573 placed | flow run 5 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20 | `signoff run --only mutants` (CI) |
| RTL coverage by all bench runs | 90% of lines and of branches | 97.9% of lines, 97.2% of branches | `signoff run --only coverage` (CI) |

The cell count is about twice the plan's estimate. By unit, without buffers: accum 17,505, labeler 17,059,
fitter 11,585, thresh 7,850, regs 3,364, pix_in 2,988, result_out 2,359, mbist 768 (`make flow-units`). The window
height stays at 9 lines: 7 lines would shrink only the threshold, and the count would stay far from 31,000.

Closed: specification and interface, reference model and cases, the full RTL with unit benches, the top-level bench
(9 runs, all passing), constraints for func, shift and bist, the flow through placement with scan stitching, and the
project's own checks. Open: RTL freeze, clock tree with the planned trunk,
routing, the sealed and filled GDS, and the whole sign-off run. A label wait that can deadlock when every label is
held by open balls is listed as open in the design review table.

## Tools

The build uses only installed tools: Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator, Icarus
Verilog, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/chenille.toml` counts as signed off.

## Commands

    make test          # what CI runs: cases, unit benches, four-state check, function sign-off with mutants,
                       # flow through placement, floorplan and scan checks, early sign-off of the constraints
    make model         # regenerate tests/cases from the reference model
    make bench         # the top-level bench runs, as signoff runs them
    make flow-report   # synthesis to placement with the slow-corner report
    make own-checks    # the project's own checks on the final database (needs a routed chip)

`make signoff` is meant to rebuild every level from a clean checkout to GDS and run the whole sign-off. The flow
stops at placement today, so it does not complete yet.
