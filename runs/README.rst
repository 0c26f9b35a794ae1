Runs
====

Each row is one run of the flow in ``flow/`` on the full RTL. Runs 1 to 5 stopped at placement and were judged
by ``make flow-report check-floorplan``: slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup
uncertainty, on placement parasitics with ideal clocks, in the ``func`` mode (``bist`` gave the same figures).
Runs 6 to 8 and 12 to 20 reached the sealed, filled GDS and were judged by a whole ``signoff run``: the worst
setup slack and its total over all modes at the slow corner, the worst hold slack over all modes and corners,
on sign-off's own extraction. Overflow is global routing's after its extra iterations; DRC counts the kit
deck's markers without the bond pad markers that sign-off set aside up to run 17 (none from run 18 on).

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
   * - 6, `first-route <first-route.rst>`_: trunk and first tree, commit f8ca640
     - GDS, sign-off
     - -1.013
     - -2.79
     - -2.973 (result port)
     - 0
     - 56 (density)
     - 78,961 cells, 1.279 mm², 57.6%
   * - 7, `second-route <second-route.rst>`_: balanced tree, shift hold repair, commit d3f19b2
     - GDS, sign-off
     - -0.280
     - -0.67
     - -0.074
     - 0
     - 6
     - 1.283 mm²
   * - 8, `second-route <second-route.rst>`_: margins, patches kept, commit 824df40 from the placement of 2e1d191
     - GDS, sign-off
     - -0.181
     - -0.23
     - -0.131 (shift)
     - 0
     - 0
     - 79,642 cells, 1.294 mm², 57.9%

   * - 9, `second-route <second-route.rst>`_: 0.3 ns shift hold margin, from the tree of run 8
     - global route, stopped
     - -0.02 (estimate)
     - not run
     - 14,716 chain endpoints in the margin
     - 0
     - not run
     - not recorded
   * - 10, `second-route <second-route.rst>`_: tester inputs tightened in the shift repair
     - routed, extracted
     - -0.848
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
   * - 11, `closure <closure.rst>`_: label shortage RTL, measured RC and margins, test clock branches, commit 3e46d23
     - placement, stopped
     - -0.985 (placement)
     - -15.9
     - not run
     - not run
     - not run
     - not recorded
   * - 12, `closure <closure.rst>`_: unlabeled count registered (9ca708b), mux branches clear of the macros (569b0cc), clean checkout
     - GDS, sign-off
     - -1.281
     - -3.52
     - +0.045
     - 0
     - 0
     - 81,024 cells, 1.319 mm², 58.5%
   * - 13, `closure <closure.rst>`_: held tester inputs, chain heads split, post-route ECO, commit f726eeb, clean checkout
     - GDS, sign-off (OPEN)
     - -0.374
     - -0.37
     - +0.043
     - 0
     - 0
     - 80,957 cells, 1.318 mm², 58.4%
   * - 14, `closure <closure.rst>`_: far leaf buffers moved, shift inputs from clk's mean arrival, commit 4a71d19, clean checkout
     - GDS, sign-off (FAIL: sdc)
     - +0.176
     - 0
     - +0.066
     - 0
     - 0
     - 80,819 cells, 1.316 mm², 58.4%
   * - 15, `closure <closure.rst>`_: shift inputs at the pin again, ECO delay-cell trim, commit 1fc92a6, clean checkout
     - GDS, sign-off (PASS)
     - +0.191
     - 0
     - +0.063
     - 0
     - 0
     - 80,873 cells, 1.316 mm², 58.4%
   * - 16, `release <release.rst>`_: run 15's inputs, views named for the run, commit 4242e1d, clean checkout
     - GDS, sign-off (PASS)
     - +0.191
     - 0
     - +0.063
     - 0
     - 0
     - 80,873 cells, 1.316 mm², 58.4%
   * - 17, `release <release.rst>`_: release 1.0, commit 46f93be, clean checkout
     - GDS, sign-off (PASS)
     - +0.191
     - 0
     - +0.063
     - 0
     - 0
     - 80,873 cells, 1.316 mm², 58.4%
   * - 18, `release-1.1 <release-1.1.rst>`_: new bond pads and antenna diodes, commit 31f4b7a, clean checkout
     - GDS, sign-off (FAIL: one SRAM input 15 ps over its slew limit; views of release 1.0)
     - +0.188
     - 0
     - +0.087
     - 0
     - 0
     - 85,850 cells, 1.344 mm², 59.0%
   * - 19, `release-1.1 <release-1.1.rst>`_: first release commit of 1.1, 5ed9404, clean checkout; register
       skew 0.653 ns
     - GDS, sign-off (PASS)
     - +0.188
     - 0
     - +0.087
     - 0
     - 0
     - 85,850 cells, 1.344 mm², 59.0%
   * - 20, `release-1.1 <release-1.1.rst>`_: release 1.1, commit 2496aa5, clean checkout, ``--release``; upper
       clock nets on Metal4 to TopMetal1 and routed ahead of the signals, register skew 0.489 ns
     - GDS, sign-off (PASS)
     - +0.173
     - 0
     - +0.056
     - 0
     - 0
     - 85,445 cells, 1.338 mm², 58.9%
   * - 21, `release-1.1 <release-1.1.rst>`_: release 1.1, commit d0c4c72, clean checkout, ``--release``; upper
       clock nets on Metal5 and TopMetal1 first, clock pads' nets on TopMetal1 and TopMetal2, diodes on shift
       hold nets, ECO capacitance margin; register skew 0.447 ns, ``pix_clk`` insertion 1.925 ns
     - GDS, sign-off (PASS)
     - +0.127
     - 0
     - +0.096
     - 0
     - 0
     - 85,483 cells, 1.338 mm², 58.9%
   * - 22, `power <power.rst>`_: release 1.1's RTL with ``sg13g2_buf_4`` leaves, from run 21's placement
     - ECO (stopped: three markers beside a trunk buffer)
     - not run
     - not run
     - not run
     - 0
     - not run
     - not run
   * - 23, `power <power.rst>`_: as run 22 with the trunk buffers padded; sign-off's timing and layout checks
       only, 102.2 mW on the workload
     - GDS, sign-off timing and layout (PASS)
     - +0.170
     - 0
     - +0.058
     - 0
     - not run
     - 1.287 mm² of cells
   * - 24, `power <power.rst>`_: first build with the 17 bank gates, no trunk padding
     - detailed route (stopped at 790 markers after 15 passes)
     - not run
     - not run
     - not run
     - 1
     - not run
     - not run
   * - 25, `power <power.rst>`_: the gated RTL with the trunk padding and the name fixes (commit cd8e044)
     - detailed route (stopped at 24 to 52 markers after 25 passes)
     - not run
     - not run
     - not run
     - 1
     - not run
     - not run
   * - 26, `power <power.rst>`_: as run 25 with the rows beside the trunk buffers cleared; 82.4 mW on the
       workload, register skew 0.790 ns at the slow corner (``make check-clock-tree`` fails)
     - GDS, sign-off (FAIL: ``rebuilt`` and ``record`` only)
     - +0.169
     - 0
     - +0.025
     - 0
     - 0
     - 86,095 cells, 1.316 mm²
   * - 27, `clock-tree <clock-tree.rst>`_: main with the unit gates on a branch of their own and the balance
       raising the free tree; 82.6 mW on the workload, register skew 0.497 ns at the slow corner
     - GDS, sign-off (PASS, 30 passed, views and record written)
     - +0.209
     - 0
     - +0.077
     - 0
     - 0
     - 85,913 cells, 1.314 mm²
   * - 28, `power <power.rst>`_: release 1.2 candidate, commit 90f7dd1, clean checkout; GDS equal to run 27's;
       the strict antenna probe fails at one cell input (`antenna <antenna.rst>`_)
     - GDS, sign-off (PASS, 31 passed)
     - +0.209
     - 0
     - +0.077
     - 0
     - 0
     - 85,913 cells, 1.314 mm²
   * - 29, `antenna <antenna.rst>`_: run 27 from its tree stage with the new diode rule (7,762 diodes); the
       strict antenna probe passes; its views and figures are release 1.2's (commit f4e1150)
     - GDS, sign-off with ``--record`` (PASS, 30 passed)
     - +0.186
     - 0
     - +0.070
     - 0
     - 0
     - 88,127 cells, 1.327 mm²
   * - 30, `power <power.rst>`_: release 1.2, commit f4e1150, clean checkout; GDS equal to run 29's; extra DRC
       rules and strict antenna probe pass on it
     - GDS, sign-off (PASS, 31 passed)
     - +0.186
     - 0
     - +0.070
     - 0
     - 0
     - 88,127 cells, 1.327 mm²
   * - 31, `antenna <antenna.rst>`_: release 1.3 trial, chains ordered by branch, no pre-route diodes; the
       router's own antenna repair takes four routes and leaves a short, and the ECO stage fails (DRT-1231)
     - ECO stage (failed)
     - not run
     - not run
     - not run
     - 0
     - 1 short
     - not read
   * - 32, `antenna <antenna.rst>`_: pre-route diodes only above 300 (3,037), strict diodes after the ECO;
       their ECO routing leaves two shorts and open nets, and the stage stops
     - antenna stage after the ECO (failed)
     - +0.122 (ECO's own extraction)
     - 0
     - +0.033
     - 0
     - 0 after detailed routing
     - not read
   * - 33, `area <area.rst>`_: release 1.3 trial, strict diodes read in the routing stage (3,090 diodes, 51
       lockup latches); strict probe passes, highest strict ratio 168.8; one pin over its capacitance limit
     - GDS, sign-off with ``--record`` (FAIL: electrical, 29 passed)
     - +0.144
     - 0
     - +0.033
     - 0
     - 0
     - 81,924 cells, 1.273 mm²
   * - 34, `area <area.rst>`_: release 1.3 trial, run 33's routed database through the ECO with drivers
       sized up within 15% of their capacitance limit (17 drivers); hand-off views named for run 35; highest
       strict ratio 168.8, strict probe passes
     - GDS, sign-off with ``--record`` (PASS, 30 passed)
     - +0.122
     - 0
     - +0.044
     - 0
     - 0
     - 81,924 cells, 1.273 mm²
   * - 35, `release-1.3 <release-1.3.rst>`_: release 1.3, commit cdfb81d, clean checkout; GDS equal to run 34's;
       extra DRC rules, strict antenna probe and margin target pass on it
     - GDS, sign-off (PASS, 31 passed)
     - +0.122
     - 0
     - +0.044
     - 0
     - 0
     - 81,924 cells, 1.273 mm²
   * - 36, `interface-mends <interface-mends.rst>`_: the RTL with the eight interface mends; the first route
       stopped in the ECO at -0.75 ns on a pixel input, the build ran again from the shift hold stage with the
       scan input nets held; hand-off views named for run 36
     - GDS, sign-off with ``--record`` (OPEN, 29 passed, mutants listed)
     - +0.150
     - 0
     - +0.030
     - 0
     - 0
     - 83,774 cells, 1.286 mm²
   * - 37, `interface-mends <interface-mends.rst>`_: commit cc4e3a4 from an empty build, with the chip-level
       case ``reset_clk_stopped`` as an extra bench; GDS equal to run 36's
     - GDS, sign-off with ``--record`` (PASS, 30 passed)
     - +0.150
     - 0
     - +0.030
     - 0
     - 0
     - 83,774 cells, 1.286 mm²

Runs 16 and 17 rebuilt run 15's layout from the same flow inputs, with the same figures. The release run of
release 1.0, on run 17's build, is recorded in `release <release.rst>`_, the run of the kit's extra DRC rules on
the release layout in `drc_extra <drc_extra.rst>`_, the scan flush with its signed-off delays in
`scan-flush-sdf <scan-flush-sdf.rst>`_, and the strict antenna probe of the release layout in
`antenna <antenna.rst>`_. Release 1.1 (runs 18 to 21, the trial builds of the clock routing, the release
run, the extra DRC rules and the strict antenna probe on its layout) is recorded in `release-1.1 <release-1.1.rst>`_.
Release 1.2 (runs 22 to 30: the power measures, the clock tree for the bank gates, the candidate's release
run, the diode rule's trial and the release run) is recorded in `release-1.2 <release-1.2.rst>`_,
`power <power.rst>`_ and `clock-tree <clock-tree.rst>`_, and its extra DRC rules, scan flush with signed-off
delays and strict antenna probe in the records named above. Release 1.3 (runs 31 to 35: the trials of the
routed-layout diodes and the branch-ordered chains, the trial of the release commit and the release run) is
recorded in `release-1.3 <release-1.3.rst>`_, `area <area.rst>`_, `antenna <antenna.rst>`_ and
``doc/scan.rst``. Runs 36 and 37, the layout of the interface mends and its sign-off, are recorded in
`interface-mends <interface-mends.rst>`_.

Area is the placed cells' count and area (macros aside) and the utilization of the 2,116.80 um core with the
macros counted.
