Runs
====

Each row is one run of the flow in ``flow/`` on the full RTL, as ``make flow-report check-floorplan``.
Timing is the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, on placement
parasitics with ideal clocks, in the ``func`` mode; ``bist`` gave the same figures in every run. No run has
reached the clock tree yet, so hold, global-route overflow and DRC are not measured.

.. list-table::
   :header-rows: 1
   :widths: 24 10 9 10 8 9 8 22

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - 1, `first-placement <first-placement.rst>`_: scan enable unbuffered
     - placement
     - -6.119
     - -1,227.6
     - not run
     - not run
     - not run
     - 75,378 cells, 1.161 mm², 54.9%
   * - 2, `first-placement <first-placement.rst>`_: scan enable buffered
     - placement
     - -1.639
     - -218.9
     - not run
     - not run
     - not run
     - 75,497 cells, 1.166 mm², 55.0%
   * - 3, `rebuffer-chains <rebuffer-chains.rst>`_: chains removed
     - placement
     - -1.269
     - -9.7
     - not run
     - not run
     - not run
     - 75,273 cells, 1.164 mm², 55.0%
   * - 4, `rebuffer-chains <rebuffer-chains.rst>`_: last electrical repair
     - placement
     - -1.261
     - -32.6
     - not run
     - not run
     - not run
     - 75,337 cells, 1.166 mm², 55.0%
   * - 5, `accum-selects <accum-selects.rst>`_: registered accumulator selects, chains stitched
     - placement
     - +0.166
     - 0
     - not run
     - not run
     - not run
     - 75,573 cells, 1.170 mm², 55.1%

Area is the placed cells' count and area (macros aside) and the utilization of the 2,116.80 um core with the
macros counted.
