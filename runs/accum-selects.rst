Registered selects in the accumulator
=====================================

Run 4 (``runs/rebuffer-chains.rst``) left 79 failing endpoints, all in ``accum``. Almost all started at
``u_control.stage2_ball_kind``: one decoded select drove the record path of all four accumulator macros,
so the placer pulled its fan-out tree about 700 um west towards ``u_void_tab`` and back (1.5 ns) before the
40-bit adders of the forwarding loop. A second group ran from the run-terms queue's read pointer through
its read multiplexer into the same adders.

The RTL now decodes every stage-2 select one cycle ahead into registers, one copy for each record macro,
with separate write flags for the issue decision and for the macro pins. Each copy is in its own kept block,
because Yosys merges equal registers otherwise. The run-terms and void-run queues shift on pop, so the head
that feeds the adders is a register. The one-cycle read-modify-write loop with its forwarding compare is
unchanged. Run 5 also has the eight scan chains stitched in the placement stage (1,153 flops each, 268
lockup latches).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (func, slow corner, placement parasitics, ideal clocks)
     - Run 4
     - Run 5
   * - Worst setup slack
     - -1.261 ns
     - +0.166 ns
   * - Total negative slack
     - -32.6 ns
     - 0
   * - Failing endpoints
     - 79
     - 0
   * - Slew, capacitance and fanout misses, output pads aside
     - 0
     - 0
   * - Placed cells (buffers)
     - 75,337 (10,133)
     - 75,573 (9,799)
   * - Cell area, utilization with macros
     - 1.166 mm², 55.0%
     - 1.170 mm², 55.1%
   * - Placement stage time
     - 329 s
     - 385 s

The ``bist`` mode gave the same figures. The worst endpoints of run 5:

::

    worst 0.166 ns to u_core.u_labeler.u_sequencer.u_window.slot_ball[0][16]_reg/D (clk)
    worst 1.194 ns to u_core.u_spi_slave.bit_count[3]_reg/RESET_B (spi_sclk)
    worst 2.274 ns to u_core.u_pix_in.u_write.capture_valid_reg/D (pix_clk)
    worst 3.775 ns to res_data[13] (res_clk)

The labeler's FIFO heads (``u_output.u_bundles`` and ``u_line.u_words`` read pointers) and the threshold's
``a_even`` select are now the closest paths, within 0.2 ns. Setup reads about 0.6 ns worse at global route,
so they are the first candidates for the same treatment. Hold, the clock tree, global route and the fast
corner were not run.

.. image:: accum-selects.png
   :width: 400
