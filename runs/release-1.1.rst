Release 1.1
===========

Release 1.1 is release 1.0 with a new bond pad and antenna diodes. The RTL, the constraints, the outline, the
macro placement and the clock structure are those of release 1.0 (commit 46f93be, run 17), which stays
buildable from its own commit.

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
       Its figures are the ones now recorded in ``runs/signoff.csv``; 2 h 0 min, beside other runs.
   * - 18, with the ECO change
     - 427a0b6
     - Run 18's build with the ECO stage and everything after it run again: ``electrical`` and ``slack``
       passed. Its views, named for run 19, are committed in ``handoff/``.
   * - 19
     - 5ed9404
     - ``make signoff`` in a clean checkout: SIGNOFF PASS, 30 passed, ``rebuilt`` 13 of 13 and ``record`` 19 of
       19 included, ``lock`` not applicable (no locked limits beside a clean checkout), every own check passing;
       2 h 40 min, beside its release run and the extra DRC rules.
   * - release
     - 5ed9404
     - ``signoff run signoff/chenille.toml --release`` on run 19's build, in a checkout beside the locked limits:
       SIGNOFF PASS, 31 passed; 1 h 23 min, beside run 19's own sign-off.

Run 19's GDS equals the GDS of run 18 with the ECO change apart from the dates that the writer stamps, so the
strict antenna probe and the extra DRC rules, which started on the latter as soon as it was streamed, ran on
the release layout::

   $ make gds-same GDS_SAME_A=<run 18, ECO change>/build/flow/final/chenille_chip.gds GDS_SAME_B=<run 19>/build/flow/final/chenille_chip.gds
   9f7cbc629117c12c...  157031748 bytes, 546 dates left out  <run 18, ECO change>/build/flow/final/chenille_chip.gds
   9f7cbc629117c12c...  157031748 bytes, 546 dates left out  <run 19>/build/flow/final/chenille_chip.gds
   gds_same: PASS (equal apart from time stamps)

The release run, with its report in a folder of its own (``--out build/signoff/release_wt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 298 s
    PASS  slack        60 of 60 items passed, 304 s
    PASS  drc          3 of 3 items passed, 4417 s
    PASS  lvs          25 of 25 items passed, 4965 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chenille: 31 passed; not applicable: frozen, levels, faults

Its drc check set nothing aside: the 772 ``Pad.fR`` markers that it noted on every earlier layout, where the
platform's bond pad met its I/O cell, are gone. The pad list (``handoff/pads.rst``, with bond pad centres 7 um
further out), the worst paths (``runs/worst-paths.rst``) and the picture in the README come from run 19.

Release 1.0 and 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.0 (run 17)
     - Release 1.1 (run 19)
   * - ``make drc-extra`` markers
     - 576 ``Pad.kR``, 136 ``Pad.d1R``, none in 270 other rules
     - not judged: the run was killed (below)
   * - ``Pad.fR`` markers that sign-off's drc check set aside
     - 772
     - none
   * - ``make antenna-strict``
     - 84 markers on 10 gates, worst ratio 250.7
     - no marker; worst ratio 188.0
   * - Antenna diodes
     - 130, all from ``repair_antennas``
     - 5,092: 5,088 from the diode stage, 4 from ``repair_antennas``
   * - Setup slack, slow corner (func, bist)
     - +0.191 ns
     - +0.188 ns
   * - Setup slack, fast corner
     - +2.185 ns
     - +2.057 ns
   * - Hold slack, slow corner
     - +0.297 ns
     - +0.275 ns
   * - Hold slack, fast corner (worst of all)
     - +0.063 ns
     - +0.087 ns
   * - Register skew, slow corner
     - 0.562 ns
     - 0.653 ns
   * - Insertion delay, slow corner
     - 2.606 ns
     - 2.684 ns
   * - Static IR drop
     - 0.77% (9.3 mV)
     - 0.78% (9.3 mV)
   * - Current density, worst segment
     - 83.9% of the limit (Metal1)
     - 84.4% of the limit (Metal1)
   * - Power, typical corner, workload
     - 125.0 mW
     - 125.2 mW
   * - Placed cells, cell area, utilization
     - 80,873, 1.316 mm², 58.4%
     - 85,850, 1.344 mm², 59.0%

Setup at the slow corner, hold, IR drop, power and current density moved by less than the record's 2%
(for a slack, 2% of the 8.333 ns period). Setup at the typical and fast corners lost 0.17 and 0.13 ns, and
stays above 1.4 ns. The clock tree moved the most: register skew at the slow corner rose from 0.562 to 0.653 ns and the latest register from 2.606 to 2.684 ns, which is within 2% of the period but well over 2% of the figures.

The latest register of the slow corner, ``u_core.u_thresh.u_window.history_sum[68]_reg``, sits behind the
gated clock of the threshold unit. Every buffer on its path stands where it stood in run 17, with the same
sizes, but the net from ``clkbuf_5_1__f_u_core.u_thresh.gated_clk`` (at 777, 774 um) to its six leaf buffers
(553 to 678, 400 to 468 um) came out of routing with 0.271 pF in sign-off's extraction, against 0.183 pF in
run 17, and the wire delay into ``clkbuf_leaf_170`` grew from 0.15 to 0.29 ns. The router took a longer way
for that clock net once the diodes and the cells that they pushed aside filled the region. A diode also went
onto seven clock nets (nine in all, against two in run 17), among them the trunk nets ``clk_trunk_mux_1_1``
and ``clknet_1_0_0_clk_trunk_tap``. Both changes lie outside what this release was meant to change, and
neither was undone: keeping the clock nets out of the diode stage's query and routing them ahead of the
rest would be the fix, and needs another full build. The skew stays under its 0.7 ns limit and sign-off's
clock checks pass.

Extra DRC rules and antenna probe
---------------------------------

``make antenna-strict`` passed on the release layout in 38 minutes (``runs/antenna.rst``)::

   check_antenna_strict: PASS (no marker in 31 rules)

``make drc-extra`` started on the same GDS at 12:38 and did not finish. After 2 h 25 min, at 13.0 GiB, the
kernel killed the extra deck while run 19 and its release run shared the machine, and the check failed on it
as it must::

   ERROR   | sg13g2_maximal generated an exception: Command 'klayout -b -r ... sg13g2_maximal.drc' ...
           returned non-zero exit status 137.
   check_drc_extra: FAIL

Its ``forbidden`` and ``pin`` tables ended clean. Running the two sign-offs side by side beside it took the
memory that it needed, and a second run of about three hours did not fit in the time left.

In its place, as a probe and not as the target's result, the extra deck ran in flat mode on the release GDS cut
into 25 windows of 580.8 um, each cut 40 um wider on every side that lies inside the die, five windows at a
time (52 minutes). A marker counts if it lies inside its window's own square and away from the cut. Every
window's three tables ran to their end, and no marker counted, in any rule. The windows cut through shapes
and left between 797 and 6,927 markers a window in the 40 um margins, which are not counted.
The same window at the southwest corner of run 17's GDS, as a control, found the 576
``Pad.kR`` and 12 ``Pad.d1R`` markers of its four pads, so the windows do see the old faults. Rules that need
more than 40 um of context are not covered as the whole-die run covers them.

What failed or went unchecked
-----------------------------

* ``make drc-extra`` on the release layout was killed and not repeated, so the extra rules' result for
  release 1.1 is open. The windowed probe above and the trial layout in ``runs/drc_extra.rst`` are the
  evidence that the new pad clears ``Pad.kR``, ``Pad.d1R`` and ``Pad.fR``. The windowing script was a one-off
  and is not in the repository.
* The clock skew grew by 0.091 ns at the slow corner for the reasons above, and was not brought back.
* The scan flush with signed-off delays (``make scan-flush-sdf``) was not run on release 1.1. ``make signoff``
  ran the flush without delays, on all eight chains, and passed.
* Earlier runs killed on purpose: the full extra-rule run on the trial layout (stopped after 2 h 17 min to
  make room) and the one on run 18's GDS (stopped after 35 min, since the ECO change replaced that layout).
