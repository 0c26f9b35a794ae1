Release 1.1
===========

Release 1.1 is release 1.0 with a new bond pad, antenna diodes, and changes to the clock routing that the
figures of runs 19 and 20 asked for. The RTL, the constraints, the outline, the macro placement and the clock
tree's structure (every buffer where release 1.0 placed it) are those of release 1.0 (commit 46f93be, run 17),
which stays buildable from its own commit. The release commit is d0c4c72 and its build is run 21. Two earlier
release commits signed off too: 5ed9404 (run 19), whose register skew had risen from 0.562 to 0.653 ns at the
slow corner, and 2496aa5 (run 20), whose hold at the slow corner had fallen from +0.297 to +0.094 ns and whose
``pix_clk`` insertion had risen from 2.038 to 2.416 ns. The clock routing below was changed for each, and
neither is the release.

What changed
------------

The bond pad is drawn at build time by ``flow/bondpad.py`` with the kit's bond pad generator (``bondpad``
from the kit's ``SG13_dev`` library, square, 70 um, TopMetal2, ``stack`` off). It has TopMetal2, dfpad and
the passivation opening and nothing below, so no TopVia2 lies under the opening (``Pad.kR``). The cell,
``bondpad_70x70_tm2``, adds a 7 um TopMetal2 bridge of the pad's full width on the side that meets the I/O
cell, and the floorplan places it 77 um deep on each pad's outer edge instead of the platform's 70 um
``bondpad_70x70``. The opening now stands 15.1 um from the I/O cell's Activ (``Pad.d1R``, 11.2 um), 28.7 um
from the seal ring (``Pad.dR``, 25 um), and the bridge alone gives the 7 um of exit metal that ``Pad.fR``
asks for. The script checks the bridge against the worst DC current of any pad, 386 mA if every output
sourced its rated current through one I/O supply pad, which needs 24.1 um of TopMetal2 at the technology
LEF's 16 mA/um. The same script writes the pad's LEF, a Liberty view for each corner and an empty model,
which ``signoff/chenille.toml`` names under ``[[macro]]``.

Without the platform pad's stacked plates, Metal2 fell to 32.0% of the die against the global 35%
(``M2.j``, seen by sign-off's drc check on a trial layout). ``flow/fill.py`` now fills Metal1 to Metal5 under
each pad, 1 um inside its dfpad outline, and up to 1 um from the pad cell, as the kit's own bond pad allows.

``flow/antenna_diodes.tcl`` runs inside global routing, after ``repair_design`` and again after timing repair.
It puts an ``sg13g2_antennanp`` beside every input whose gate would pass a ratio of 150 if the whole direct
wire to the nearest diffusion on its net were charged to it, so that no gate depends on a driver that only a
higher metal joins (``runs/antenna.rst``). The threshold is 1.9 times under the lowest of the ten gates that
the strict probe flagged on run 17. A macro input's diode stands just outside the 40 um halo.

A slew limit at an SRAM input showed up on the first full build (run 18): ``A_DIN[10]`` of ``u_acc2`` reached
0.610 ns against the macro's 0.595 ns at the slow corner, behind an ``sg13g2_buf_1`` 203 um away and its
diode. The ECO stage (``flow/eco.tcl``) now sizes up the driver of every pin over its slew limit, as it did
for capacitance misses, and took that buffer to ``sg13g2_buf_2``.

Clock routing
~~~~~~~~~~~~~

Run 19's latest register at the slow corner, ``u_core.u_thresh.u_window.history_sum[68]_reg``, sits behind the
threshold unit's gated clock. Every buffer on its path stood where it stood in run 17, with the same sizes,
but the net from ``clkbuf_5_1__f_u_core.u_thresh.gated_clk`` (at 777, 774 um, above the SRAM ``u_ls1``) to its
six leaf buffers (553 to 678, 400 to 468 um, below it) came out of routing with 0.271 pF in sign-off's
extraction against 0.183 pF in run 17. Its global route ran west around ``u_ls1`` to the core's edge and up
300 um of Metal4: 1,174 um of routing cells for a pin box of 592 um. The first global route of run 17 and of run
19 is the same (equal demand on every layer), and it already held that detour; run 17 lost it in a later
incremental route, run 19 kept it.

The cause lay in the clock nets' layers. The tree's nets above the leaves were routed on Metal5 and TopMetal1
only, so TopMetal1 (2.28 um pitch, a third of it under supply straps) was their one vertical layer, and over
an SRAM it is the only vertical layer at all. Routed again by themselves, on a map without the signal nets
(a one-off probe on run 19's ``grt.odb``), the 671 upper clock nets still put 11 over 1.5 times their pin
box, this one at 1.92: they went around one another. With Metal4 added to their layers, 2 stayed over 1.5
(1.56 and 1.58) and this one came to 1.12. Routed quite alone it took 1.10.

Two changes followed, each tried on a full build before the release commit:

* ``flow/settings.tcl``: the upper clock nets route on Metal4 to TopMetal1. Metal4 has Metal5's wire RC, which
  the tree builder's estimate already assumes. Trial build of 571809b: register skew 0.590 ns at the slow
  corner, and the first global route took 207 s instead of 1,254 s. But the threshold net still went around
  ``u_ls1``: over the SRAM, the TopMetal1 column that it needed carried a signal.
* ``flow/clock_route.tcl``, a stage after global routing: the tree's upper nets (521 nets whose every load is
  a clock buffer) are routed again on a map that holds only themselves, as clocks go ahead of signals, and
  detailed routing then shares the tracks. The incremental router takes up only a net whose pins changed, so
  the stage disconnects one load of each net for a first round and connects it again for a second. On the
  release build 9 of the 521 nets were over 1.5 times their pin box before and 2 after, the threshold net
  1.94 before and 1.12 after. Trial build of 8a155d4: skew 0.489 ns.

Both trial figures come from ``make check-clock-tree`` on the flow's own extraction (``eco/eco_slow.spef``),
which gives run 17's and run 19's signed-off figures to the picosecond (0.562 and 0.653 ns).

The trial of 8a155d4 also stopped the ECO stage: its delay-cell trim, the first to list a delay cell ahead
of later points on a path, searched the cell's hold paths before it had read the rest of the setup path, and
OpenSTA stopped on the freed path (an assertion in ``sta::Properties::getProperty``). The trim now gathers each
path's delay cells first. On the release build it removed one delay cell, ``hold35164`` (0.698 ns), from
the path into ``u_core.u_accum.u_record_path.forward_data[245]_reg``, which missed its 0.15 ns setup margin by
0.022 ns.

Clock pads' nets and TopMetal1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 20 signed off, but three of its figures had moved by more than 2% of their own value against release 1.0:
hold at the slow corner (+0.094 against +0.297 ns), ``pix_clk``'s insertion (2.416 against 2.038 ns) and the
``shift`` mode's register skew (0.579 against 0.562 ns). Both the worst hold paths at the slow corner (the
pixel inputs into their capture registers) and the latest register in ``shift``
(``u_core.u_pix_in.u_write.capture_data[14]_reg``) hang on the tree of the pixel clock mux. Its clock path in
run 20 against release 1.0 (the flow's extraction, slow corner, ``func``), stage by stage:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stage
     - Release 1.0
     - Run 20
     - Change
   * - pix_clk pad, ``p2c`` output (its load 0.260 and 0.370 pF)
     - 0.348 ns
     - 0.408 ns
     - +0.060
   * - wire ``core_pix_clk`` to the mux input (slew 0.595 and 0.901 ns)
     - 0.120 ns
     - 0.230 ns
     - +0.110
   * - clock mux ``u_core.u_clk_rst.u_pix_clock_mux.u_cell``
     - 0.412 ns
     - 0.483 ns
     - +0.071
   * - the mux's tree, five buffers and their wires, to the register
     - 1.157 ns
     - 1.295 ns
     - +0.138
   * - ``pix_clk`` at ``capture_data[14]_reg/CLK``
     - 2.038 ns
     - 2.416 ns
     - +0.378

Two causes, both in the routing layers:

* ``core_pix_clk`` runs 1.1 mm from the pad (532, 320 um) to the mux in the middle of the die (970, 1,420 um).
  The global router counts it a leaf net, since a pad pin is on it, so it routes among the signals. In
  release 1.0 its horizontal leg lay on 586 um of TopMetal2; in run 20 on 764 um of Metal5, and in both its
  vertical leg on 1.1 mm of Metal4. Metal4 and Metal5 have 0.435 ohm per micron in the flow's RC figures,
  TopMetal1 0.0107 and TopMetal2 0.0031 (``flow/layer_rc.tcl``).
* With Metal4 among the upper clock nets' layers (run 20), the router put their vertical wire on Metal4, the
  layer it reaches with fewer vias, and none on TopMetal1: the clock nets of the mux's tree had
  no TopMetal1 and 10.7 mm of Metal4 in run 20, against 6.1 mm of TopMetal1 and 4.6 mm of Metal4 in release
  1.0 (the routed DEF of each).

Two changes followed (commit 5e6c498), tried on trial builds before the release commit:

* ``flow/clock_route.tcl`` routes the upper clock nets on Metal5 and TopMetal1 first, and then only the nets
  that go over 1.5 times their pin box (12 of 521) again with Metal4 among their layers; 2 stay over 1.5, as
  in run 20.
* ``flow/clock_pads.tcl``, a stage of its own after it, routes the clock pads' nets (a clock net driven by a
  pad cell, whose loads are not all clock buffers: ``core_pix_clk`` and ``core_spi_sclk``) on TopMetal1 and
  TopMetal2 alone, in a session whose map holds only them. A probe with the upper clock nets on the map took a
  row of Metal5 for ``core_pix_clk``. Detailed routing kept the layers: ``core_pix_clk`` has 1,100 um of
  TopMetal1 and 440 um of TopMetal2, and 25 um below.

The first trial build (5e6c498) then failed the strict antenna probe on one gate, by a hair::

   check_antenna_strict: FAIL (12 markers on 2 gate shapes)
      200.0  polygon: (396.54,1601.41;396.54,1601.96;396.67,1601.96;396.67,1601.41)  Ant.b_Metal2 ...

It is the input of ``scan_in_split_436004`` (``sg13g2_buf_1``), on a net that hold repair in scan shift
(``flow/shift_hold.tcl``) makes: its driver, ``hold36013``, stands 170 um away, and 180 um of Metal2 joins the
gate, with only Metal3 joining the driver (Metal2 ratio 199.3, cumulative 200.02, limit 200). Run 20 routed the
same net with 179 um of Metal2 and passed. The antenna diode query ran only at global routing, before these
nets existed. Shift hold repair now runs it too (commit 1e7d20c), and places 14 diodes beside hold-buffer
nets; the query's diode names now continue after those of the earlier stages (the first try stopped on a name
that global routing had used).

The second trial build (1e7d20c) passed the strict probe, and sign-off, run on it with ``--record``, failed
its ``electrical`` check on one pin::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place27096/X 302.5 fF (at most 300)

``place27096`` (``sg13g2_buf_1``) drives a net 600 um long. Before the ECO its net had 0.3000 to 0.3002 pF
(``report_net`` over the corners and edges), and the ECO's capacitance check, which takes the figure that the
timing uses, passed it; the ECO then routed the net again beside a cell that setup repair had sized up, and it
came back at 0.3025 pF. The ECO stage (``flow/eco.tcl``, commit 0845186) now sizes up, with the misses, every
standard-cell driver whose net comes within 3% of the limit that the cell's Liberty gives, by the largest
figure of the net's report: 5 drivers in the release build, ``place27096`` among them.


Runs
----

.. list-table:: Runs of release 1.1
   :header-rows: 1
   :widths: 14 12 74

   * - Run
     - Commit
     - Result
   * - 18
     - 31f4b7a
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout: SIGNOFF FAIL with 27 checks passed, on
       ``electrical`` (the slew above) and ``rebuilt`` (the views of release 1.0). Every own check passed.
       Its figures are the ones recorded in ``runs/signoff.csv``; 2 h 0 min, beside other runs.
   * - 18, with the ECO change
     - 427a0b6
     - Run 18's build with the ECO stage and everything after it run again: ``electrical`` and ``slack``
       passed. Its views, named for run 19, were committed for the first release commit.
   * - 19
     - 5ed9404
     - ``make signoff`` in a clean checkout: SIGNOFF PASS, 30 passed, every own check passing; register skew
       0.653 ns at the slow corner. ``signoff run --release`` on its build: SIGNOFF PASS, 31 passed. The first
       release commit, replaced for its skew.
   * - trial
     - 571809b
     - ``make flow-gds handoff handoff-check`` in a checkout of its own: upper clock nets on Metal4 to
       TopMetal1; skew 0.590 ns at the slow corner (flow extraction). Not signed off.
   * - trial
     - 8a155d4
     - The trial's ``grt.odb`` with the clock routing stage and everything after it: skew 0.489 ns (flow
       extraction), hand-off views built and checked; its views, named for run 20, are committed in
       ``handoff/``.
   * - 20
     - 2496aa5
     - ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout beside the locked limits: SIGNOFF PASS, 31
       passed (``lock`` 2 of 2, ``rebuilt`` 13 of 13, ``record`` 19 of 19), every own check passing; 1 h 20 min
       (flow 34 minutes, sign-off 28), beside the extra DRC rules and the strict antenna probe. The second
       release commit, replaced for its hold at the slow corner and ``pix_clk``'s insertion.
   * - trial
     - 5e6c498
     - Run 20's build from the clock routing stage on, in a checkout of its own: clock pads' nets on the top
       metals, upper clock nets on Metal5 and TopMetal1 first. Skew 0.436 ns, ``pix_clk`` insertion 1.935 ns
       (flow extraction). ``make antenna-strict`` failed on its GDS (one gate at 200.02). A trial of the
       pad-net stage alone, on the same build, gave 0.469 ns and 2.009 ns.
   * - trial
     - 1e7d20c
     - The full build of 5e6c498 (``make flow-gds`` from synthesis, whose GDS ``make gds-same`` found equal
       to the trial above) from global routing on, with the diode query after shift hold repair:
       ``make antenna-strict`` passed; ``signoff run --record`` on it failed ``electrical`` (the capacitance
       above), 29 passed.
   * - trial
     - 0845186
     - The trial of 1e7d20c from the ECO stage on, with the capacitance margin (its ECO script differed from
       0845186's in one comment line): ``make handoff handoff-check``
       passed, and ``signoff run --record`` on it ended SIGNOFF PASS, 30 passed (``lock`` included). Its views,
       named for run 21, and its ``runs/signoff.csv`` are committed in the release commit.
   * - 21
     - d0c4c72
     - ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout beside the locked limits: SIGNOFF PASS, 31
       passed (``lock`` 2 of 2, ``rebuilt`` 13 of 13, ``record`` 19 of 19), every own check passing; 1 h 54 min
       (flow 45 minutes, sign-off 45), beside two extra-rule runs. The release.

Run 21 is both the clean build of the release commit and its release run: ``SIGNOFF_ARGS=--release`` makes
the sign-off inside ``make signoff`` the release run on that build, as in run 20. Its verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 225 s
    PASS  slack        60 of 60 items passed, 237 s
    PASS  drc          3 of 3 items passed, 2191 s
    PASS  lvs          25 of 25 items passed, 2689 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chenille: 31 passed; not applicable: frozen, levels, faults

Its figures match those that sign-off recorded on the trial build of 0845186 (``runs/signoff.csv``). The drc
check set nothing aside. The pad list (``handoff/pads.rst``), the worst paths (``runs/worst-paths.rst``) and
the picture in the README come from run 21.

The trial build of 0845186 streamed the same GDS as run 21 apart from the dates that the writer stamps, so
the strict antenna probe, the scan flush with signed-off delays and the extra DRC rules, started on the trial's
GDS as soon as it was streamed, ran on the release layout::

   $ make gds-same GDS_SAME_A=<trial of 0845186>/chenille_chip.gds GDS_SAME_B=<run 21>/build/flow/final/chenille_chip.gds
   5f73e047a12addb4...  156519306 bytes, 547 dates left out  <trial of 0845186>/chenille_chip.gds
   5f73e047a12addb4...  156519306 bytes, 547 dates left out  <run 21>/build/flow/final/chenille_chip.gds
   gds_same: PASS (equal apart from time stamps)

Release 1.0 and 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (run 17)
     - Run 20 (2496aa5)
     - Release 1.1 (run 21)
   * - ``make drc-extra`` markers
     - 576 ``Pad.kR``, 136 ``Pad.d1R``, none in 270 other rules
     - none in 292 rules
     - none in 292 rules
   * - ``Pad.fR`` markers that sign-off's drc check set aside
     - 772
     - none
     - none
   * - ``make antenna-strict``
     - 84 markers on 10 gates, worst ratio 250.7
     - no marker
     - no marker
   * - Antenna diodes
     - 130, all from ``repair_antennas``
     - 4,984
     - 4,997
   * - Setup slack, slow corner (func, bist)
     - +0.191 ns
     - +0.173 ns
     - +0.127 ns
   * - Setup slack, typical and fast corners
     - +1.606, +2.185 ns
     - +1.521, +2.133 ns
     - +1.626, +2.207 ns
   * - Hold slack, slow corner (func, bist)
     - +0.297 ns
     - +0.094 ns
     - +0.293 ns
   * - Hold slack, fast corner, func and shift
     - +0.063, +0.063 ns
     - +0.114, +0.056 ns
     - +0.101, +0.096 ns
   * - Register skew, func and bist, slow, typical, fast
     - 0.562, 0.429, 0.346 ns
     - 0.489, 0.341, 0.241 ns
     - 0.447, 0.324, 0.242 ns
   * - Register skew, shift, slow corner
     - 0.562 ns
     - 0.579 ns
     - 0.511 ns
   * - Insertion delay, slow corner, func and shift
     - 2.606, 2.606 ns
     - 2.564, 2.654 ns
     - 2.491, 2.555 ns
   * - ``pix_clk`` insertion, slow corner (not a target)
     - 2.038 ns
     - 2.416 ns
     - 1.925 ns
   * - Static IR drop
     - 0.77% (9.3 mV)
     - 0.78% (9.3 mV)
     - 0.78% (9.3 mV)
   * - Current density, worst segment
     - 83.9% of the limit (Metal1)
     - 82.3% of the limit (Metal1)
     - 82.2% of the limit (Metal1)
   * - Power, typical corner, workload
     - 125.0 mW
     - 125.2 mW (clock 51.6)
     - 125.0 mW (clock 51.4)
   * - Placed cells, cell area, utilization
     - 80,873, 1.316 mm², 58.4%
     - 85,445, 1.338 mm², 58.9%
     - 85,483, 1.338 mm², 58.9%
   * - Wire, of it on TopMetal1
     - 4.900 m, 108.7 mm
     - 4.842 m, 66.6 mm
     - 4.844 m, 111.6 mm

All figures of runs 17 and 20 are from their sign-off reports and ``make check-clock-tree``; run 21's from
its own. Run 19 (5ed9404) had setup +0.188 ns, hold +0.275 ns at the slow corner and +0.087 ns at the fast
one, register skew 0.653 ns and insertion 2.684 ns, 5,092 diodes and 85,850 cells. Against release 1.0, hold
at every corner, IR drop, power and current density moved by less than the record's 2% (for a slack, 2% of
the 8.333 ns period), and register skew and insertion are better at every corner and in every mode, by 0.115 ns
of skew at the slow corner in ``func`` and 0.051 ns in ``shift``. ``pix_clk``'s insertion is 0.113 ns below
release 1.0's, so the pixel inputs' hold at the slow corner, which bound run 20, is no longer the worst path
there: that is now an SRAM data input in ``u_acc2``, at +0.293 ns.

Setup slack at the slow corner fell from +0.191 to +0.127 ns, 0.064 ns or 0.8% of the period, within the
record's 2%. The worst path ends, as in run 20, at ``u_core.u_thresh.u_window.c_column_sum[14]_reg``, now from
``b_kept[98]_reg`` instead of ``b_kept[55]_reg``. Timed again with sign-off's slow parasitics on both builds,
its clock side is better than run 20's (launch against capture below the threshold unit's gated clock root,
0.077 against 0.091 ns), and its data path is 0.09 ns longer than that of run 20's worst path; which cells or
wires took that time was not read. Wire on TopMetal1 is back at 111.6 mm (108.7 in release 1.0, 66.6 in run
20).

Extra DRC rules, antenna probe and scan flush
---------------------------------------------

``make scan-flush-sdf`` passed on the release layout at the slow and fast corners, all eight chains with the
signed-off delays (``runs/scan-flush-sdf.rst``), as it had on run 20.

``make antenna-strict`` passed on the release layout in 32 minutes (3.7 GiB), as it had on run 20's in 29 and
run 19's in 38 (``runs/antenna.rst``)::

   make antenna-strict ANTENNA_STRICT_GDS=<trial of 0845186>/chenille_chip.gds
   check_antenna_strict: PASS (no marker in 31 rules)

``make drc-extra`` ran on the same GDS beside run 21, with four KLayout threads for each table, and ended in
3 h 22 min (14.9 GiB)::

   make drc-extra DRC_EXTRA_GDS=<trial of 0845186>/chenille_chip.gds DRC_EXTRA_THREADS=4
        0  total over 292 rules in 1 databases, 0 set apart
   check_drc_extra: PASS (no marker in 292 rules)

A second run with one thread, started beside it, was stopped when the first ended (``runs/drc_extra.rst``).

On the layouts of run 20 and of run 19, the two earlier release commits, ``make drc-extra`` had also found no
marker in 292 rules (2 h 58 min and 3 h 11 min, 12.7 and 12.1 GiB; ``runs/drc_extra.rst``). All three share
the pad ring; they differ in the core's routing and cells.

What failed or went unchecked
-----------------------------

* Setup slack at the slow corner fell by 0.064 ns against release 1.0, within the record's 2%; the data path
  that took the time was not read.
* The clock routing stages route the upper clock nets and the clock pads' nets without the signal nets on
  their maps; detailed routing then found no violation (run 21's routing and drc checks), but the global
  router's congestion figures do not count those nets against the signals.
* The ECO stage's own hold repair makes nets after the antenna diode query; it inserted none in run 21, and
  the strict probe judges the final layout.
* The run with ``Ant_b`` set to 100 was not repeated on run 21's layout.
* Runs stopped on purpose: the full extra-rule run on the trial layout of the new pad (after 2 h 17 min), the
  one on run 18's GDS (35 min, replaced by the ECO change), the one on the trial of 571809b (30 min, replaced by
  the trial of 8a155d4), a clock routing stage that routed all 2,241 clock nets again (17 min, no gain:
  the nets went around one another on Metal5 and TopMetal1 alone), the extra-rule runs on the trials of
  5e6c498 (43 min; the strict probe failed it) and 1e7d20c (1 h 30 min; sign-off's electrical check failed
  it), the hand-off views of the trial of 5e6c498, and the one-thread extra-rule run on the release layout
  (3 h 22 min, when the four-thread run had ended with no marker).
* Killed by the kernel: the first extra-rule run on run 19's GDS, after 2 h 25 min at 13.0 GiB, beside two
  sign-offs.
