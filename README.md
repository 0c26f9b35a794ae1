# Chenille-BVM

Chenille-BVM is a BGA ball and void measurement processor for X-ray board inspection, built as one flat chip in
IHP SG13G2. Pixels of a reconstructed slice arrive one per cycle on a forwarded 100 MHz clock. Each pixel is classed
as background, solder or void against the mean of its 9x9 neighbourhood, two single-pass labelers group the classes
into balls and the voids nested inside them, and the ball moments are summed in eleven SRAM macros. When a ball
closes, a fitter derives its centroid, ellipse axes and void ratios and sends a 128-bit record on a 16-bit result
port. The core runs at 120 MHz in a 64-pad ring.

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), and the design review table is [doc/design_review.rst](doc/design_review.rst).

## Status

No layout picture yet: the chip has not been placed.

| target | specification | measured | run |
|---|---|---|---|
| core clock at slow corner (func, bist) | 8.333 ns, WNS >= 0 | not measured | |
| slice throughput (FRAME_CYCLES, densest slice) | at most 1,100,000 | not measured | |
| BIST run on all 11 macros | at most 6,000 cycles | not measured | |
| insertion delay from the clock pad | at most 3.5 ns | not measured (no clock tree yet) | |
| clock skew | at most 0.7 ns | not measured | |
| static IR drop per rail | at most 3% | not measured | |
| scan chain balance | within 5% | not measured (chains not stitched) | |
| starting utilization | 53%, square core | not measured | |

Nothing is signed off. Open items stand in [signoff/pending](signoff/pending).

## Tools

The build uses the installed tools only: Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout, Verilator,
Icarus Verilog, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/chenille.toml` counts as signed off.

## Test command

    make test

This is what CI runs (`.ci/run`). `make signoff` rebuilds every level from a clean checkout to GDS and runs the
whole sign-off; it takes hours and runs outside CI.
