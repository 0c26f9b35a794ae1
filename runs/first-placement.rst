First placement of the full chip
================================

The first two runs took the full RTL (``WINDOW_LINES`` = 9) through synthesis, the floorplan, scan flop
insertion, the power grid and placement, with ``make flow-report check-floorplan``. Both met every floorplan
target that ``scripts/check_floorplan.tcl`` checks, and both missed timing by far more than the 0.42 ns that
the placed design may miss by.

Size
----

Synthesis gave far more logic than planned. The flat netlist has 129,775 cells, of which 68,028 are buffers
from the mapper that the floorplan stage removes again, so 61,747 cells and 9,193 flops remain against about
31,000 cells planned. The sign-off limit is 62,000 cells, and placement adds about 14,000 buffers and
resized cells to that: the placed design has 75,497 cells. A second synthesis with the units kept apart
gives this split (cells without buffers; area in um² without macros and pads).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Unit
     - Cells
     - Flops
     - Area
   * - ``labeler``
     - 17,059
     - 2,760
     - 279,506
   * - ``accum``
     - 17,505
     - 2,475
     - 268,304
   * - ``fitter``
     - 11,585
     - 951
     - 155,338
   * - ``thresh``
     - 7,850
     - 1,314
     - 127,184
   * - ``regs``
     - 3,364
     - 451
     - 49,885
   * - ``pix_in``
     - 2,988
     - 589
     - 58,265
   * - ``result_out``
     - 2,359
     - 542
     - 49,729
   * - ``mbist``
     - 768
     - 71
     - 21,640
   * - ``spi_slave``, ``clk_rst``, pad ring
     - 289
     - 77
     - 5,768
   * - Total
     - 63,767
     - 9,230
     - 1,015,619

The hierarchical count is 3% above the flat one, since flat synthesis shares logic across the units. With
0.922 mm² of cells, 0.133 mm² of scan growth and 1.301 mm² of macros, the core comes out at 2,116.80 um and
the die at 2,904 um, against 1,890 um and 2,650 um in the plan (``doc/floorplan.rst``).

Run 1: scan enable straight from its pad
----------------------------------------

The first run ended at -6.119 ns of worst slack and -1,228 ns in all, over 709 endpoints, almost all of them
in the fitter's square-root and multiply-accumulate lanes (down to -6.1 ns) and in the accumulator's record
path (-2.9 ns). The electrical report was worse than the timing:

::

    u_core.u_pix_in.u_write.entries[179]_reg/SCE    2.51  322.53 -320.03 (VIOLATED)
    u_pad_south_16_scan_en/p2c              1.20  164.94 -163.74 (VIOLATED)

All 9,138 scan enables hung on the ``scan_en`` pad with no buffer. The functional SDC holds ``scan_en`` at
0 by case analysis, and the resizer leaves a constant net alone. The placement stage now lifts the case
analysis on ``test_mode`` and ``scan_en`` for the electrical repair only, and sets it again before the
timing repair. The resizer also spent over ten minutes on the fitter's paths in one attempt, inserting and
removing the same buffers, so its effort is now capped at 600 iterations a pass.

Run 2: scan enable buffered
---------------------------

Between the runs the fitter's RTL was pipelined further and synthesis dropped the generic mapping pass that
had turned carry trees into ripple chains.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (func, slow corner)
     - Run 1
     - Run 2
   * - Worst setup slack
     - -6.119 ns
     - -1.639 ns
   * - Total negative slack
     - -1,227.6 ns
     - -218.9 ns
   * - Failing endpoints
     - 709
     - 285
   * - Slew, capacitance and fanout misses, output pads aside
     - 9,154
     - 1
   * - Placed cells (buffers)
     - 75,378 (12,663)
     - 75,497 (10,354)
   * - Utilization as placed
     - 54.9%
     - 55.0%

The ``bist`` mode gave the same figures in both runs. All failing endpoints of run 2 are in ``accum``:
``u_record_path`` (-1.64 ns), ``u_control`` (-1.22 ns), the macro inputs of ``u_acc0`` to ``u_acc3``
(-1.0 to -1.2 ns), ``u_void_tab`` and ``u_queue``. The one electrical miss left is the ``A_MEN`` pin of
``u_void_tab``, 0.66 ns against its 0.60 ns limit. The 38 output pads' outside pins exceed their Liberty limits
because of the 10 pF board load, as expected.

The run-2 logs gave these stage times on 8 threads: synthesis 60 s, floorplan 9 s, scan 2 s, power grid 3 s,
placement 456 s and the two timing reports 24 s, so 9 minutes 21 seconds from a clean build folder.

.. image:: first-placement.png
   :width: 400

What was not run: the clock tree, global and detailed routing, hold, and the fast corner. ``signoff run
--early`` on the run-2 database passed ``lock``, ``sdc``, ``constrained`` and ``exceptions`` in all three
modes, with the 9,193 unstitched scan inputs noted.
