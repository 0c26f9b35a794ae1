Rebuffer chains in the timing repair
====================================

After the scan enable was buffered (``runs/first-placement.rst``, run 2), every failing endpoint was in
``accum``, and the worst path showed what the resizer had done to it:

::

     4.462 rebuffer34643/X        sg13g2_buf_1       ( 1638, 2158)
     4.618 rebuffer34642/X        sg13g2_buf_1       ( 1671, 2136)
     ...
     8.159 rebuffer34615/X        sg13g2_buf_1       ( 1639, 2147)

Thirty ``rebuffer`` cells in a row, all within 50 um of each other, cost 3.7 ns on one path. The resizer had
reported -0.476 ns when it stopped, and legalizing its 225 new buffers in one crowded spot turned that into
-1.639 ns. In a session of its own on the run-2 database, removing every ``rebuffer`` cell and then repairing
again by resizing and pin swaps alone gave -1.32 ns and -10.8 ns of total slack. The placement stage now does
the same after its first timing repair (run 3). Run 3 left two SRAM inputs just over their 0.6 ns slew limit,
so a last electrical repair follows the timing repair (run 4).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (func, slow corner)
     - Run 2
     - Run 3
     - Run 4
   * - Worst setup slack
     - -1.639 ns
     - -1.269 ns
     - -1.261 ns
   * - Total negative slack
     - -218.9 ns
     - -9.7 ns
     - -32.6 ns
   * - Failing endpoints
     - 285
     - 30
     - 79
   * - Slew, capacitance and fanout misses, output pads aside
     - 1
     - 2
     - 0
   * - Placed cells (buffers)
     - 75,497 (10,354)
     - 75,273 (10,130)
     - 75,337 (10,133)
   * - Placement stage time
     - 456 s
     - 501 s
     - 329 s

The ``bist`` mode gave the same figures. The RTL changed slightly between runs 3 and 4 (9,193 and then
9,232 flops), so part of the difference in total slack is the RTL's. Run 4 took 7 minutes 24 seconds from
synthesis to the reports on 8 threads.

The placed design still misses the 0.42 ns allowed at this stage by 0.84 ns. Every failing endpoint is in the
accumulator: ``u_record_path`` down to -1.26 ns and the inputs of ``u_acc0``, ``u_acc1`` and ``u_acc3`` down
to -0.39 ns. The worst path starts at ``u_control.stage2_ball_kind``, whose decoded select fans out to both
sides of the accumulator: buffering it reaches the logic by ``u_void_tab`` 700 um to the west and comes back
(1.5 ns), and a carry chain of about 40 gates to ``forward_data`` follows (4.5 ns). Registering the decoded
select, or one copy of it for each side, would remove the detour, and that is an RTL change.

.. image:: rebuffer-chains.png
   :width: 400

What was not run: the clock tree, routing, hold, and the fast corner. ``make check-floorplan`` passed on
run 4, and ``signoff run --early`` on its database passed ``lock``, ``sdc``, ``constrained`` and
``exceptions`` in all three modes (SIGNOFF PARTIAL, as an early run always ends).
