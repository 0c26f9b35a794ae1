The kit's extra DRC rules
=========================

Sign-off runs the kit's main KLayout rules and its density rules on every layout, and leaves out the extra
rules (the ``sg13g2_maximal`` deck) above 10,000 cells, as ``[decks]`` in ``signoff/chenille.toml`` says. The
release runs them once instead, with ``make drc-extra``. The target calls the kit's own runner (``run_drc.py``)
on the sealed and filled GDS with the extra deck alone, in deep mode, on three KLayout processes of one thread
each, and ``scripts/check_drc_extra.py`` then counts the markers rule by rule and checks in the logs that every
table ran to its end. The main tables (FEOL, BEOL, offgrid, angle) and density stay off, because sign-off's drc
check judges them on the same GDS. The runner always adds its small ``forbidden`` and ``pin`` tables. The check
fails on any marker, on a run that did not end, and on a database or log that it cannot read, and ``make
drc-extra-cases`` shows each of those failures on hand-written inputs.

Release 1.1
-----------

Release 1.1 replaces the bond pad (``flow/bondpad.py``, ``doc/floorplan.rst``). The new pad has TopMetal2
alone, so no TopVia2 lies under its opening, and it stands 7 um further out, joined to the I/O cell by a
TopMetal2 bridge, so that the opening keeps 15.1 um from the I/O cell's Activ.

The release layout, run 21's GDS (by way of the trial build of 0845186, which ``make gds-same`` shows equal to
it, ``runs/release-1.1.rst``), is clean in every rule of the extra deck. The run took 3 h 22 min of wall
time, with a peak of 14.9 GiB (15,572,544 kB), beside the release run and a second extra-rule run::

   make drc-extra DRC_EXTRA_GDS=<trial of 0845186>/chenille_chip.gds DRC_EXTRA_THREADS=4
        0  total over 292 rules in 1 databases, 0 set apart
   check_drc_extra: PASS (no marker in 292 rules)

It gave the extra deck four KLayout threads; in deep mode it used about 1.15 cores. A second run beside it,
with one thread as before, was stopped at 3 h 22 min, when the first had ended, so that the record could land.

Run 20's GDS, the layout of the second release commit (2496aa5), was clean as well, in 2 h 58 min with a peak
of 12.7 GiB (13,277,220 kB)::

   make drc-extra DRC_EXTRA_GDS=<trial of 8a155d4>/chenille_chip.gds
        0  total over 292 rules in 1 databases, 0 set apart
   check_drc_extra: PASS (no marker in 292 rules)

The 576 ``Pad.kR`` and 136 ``Pad.d1R`` markers of release 1.0 are gone, and no other rule found anything.

On run 19's GDS, the layout of the first release commit of 1.1 (5ed9404), a first run was killed by the
kernel for want of memory after 2 h 25 min at 13.0 GiB, while two sign-off runs shared the machine. Run alone
it ended in 3 h 11 min, with a peak of 12.1 GiB (12,671,708 kB)::

   make drc-extra DRC_EXTRA_GDS=<run 19>/build/flow/final/chenille_chip.gds
        0  total over 292 rules in 1 databases, 0 set apart
   check_drc_extra: PASS (no marker in 292 rules)

Before that run ended, the deck had run in flat mode on 25 overlapping windows of run 19's GDS as a probe and
found no marker away from the window cuts (``runs/release-1.1.rst``).

The new pad was first judged on a trial layout: run 17's final database with every bond pad swapped for the
new cell and moved 7 um out by a one-off script, streamed, sealed and filled by the flow's own steps. Windows
of 700 um at two opposite corners of the die, each holding a corner cell, two pads of each side and part of
the core, ran through the extra deck and the main deck in flat mode. Every marker lay within 25 um of the
two edges where the window cut through the layout, on shapes that the cut left narrow or open, and none
away from them:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Window and deck
     - Time (s)
     - Markers
     - Away from the cut edges
   * - southwest, extra deck
     - 631
     - 1,648
     - none
   * - southwest, main deck
     - 508
     - 2,261
     - none
   * - northeast, extra deck
     - 542
     - 1,108
     - none
   * - northeast, main deck (pad, TopMetal2, passivation, seal ring)
     - 39
     - 1
     - none

Sign-off's drc check on the whole trial layout then failed on ``M2.j``: without the platform pad's stacked
plates, Metal2 covered 32.0% of the die against 35%. ``flow/fill.py`` now fills Metal1 to Metal5 under the
pads and up to 1 um from them, which brought Metal2 to 36.4%. On the refilled trial layout sign-off's drc check
passed and set nothing aside, where it had set aside 772 ``Pad.fR`` markers on every earlier layout, and the
southwest window was clean again away from its cut edges (549 s and 236 s).

Release 1.0
-----------

The run was made on run 15's GDS (``build/flow/final/chenille_chip.gds``, 156,170,582 bytes)::

   make drc-extra DRC_EXTRA_GDS=<run 15>/build/flow/final/chenille_chip.gds

The release build, run 17, streams the same layout. Its GDS differs from run 15's only in the dates that the
writer puts into the library and into each of the 547 cells, which ``make gds-same`` leaves out::

   $ make gds-same GDS_SAME_A=<run 15>/build/flow/final/chenille_chip.gds GDS_SAME_B=<run 17>/build/flow/final/chenille_chip.gds
   a1140c0df7a0bd66...  156170582 bytes, 548 dates left out  <run 15>/build/flow/final/chenille_chip.gds
   a1140c0df7a0bd66...  156170582 bytes, 548 dates left out  <run 17>/build/flow/final/chenille_chip.gds
   gds_same: PASS (equal apart from time stamps)

The extra deck ran to its end and found 712 markers in 2 of its 272 rules, so the check fails. The two small
tables ended clean.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Table
     - Rules
     - Markers
     - Time (s, from the table's log)
   * - ``sg13g2_maximal``
     - 272
     - 712
     - 11,345.0
   * - ``forbidden``
     - 11
     - 0
     - 68.5
   * - ``pin``
     - 9
     - 0
     - 86.7

The whole run took 3 h 9 min of wall time, with a peak of 12.7 GiB (13,311,596 kB) for the largest process
(``/usr/bin/time -v``). It shared the machine with the two release builds. From the runner::

   Rule Pad.d1R: 136 error(s)
   Rule Pad.kR: 576 error(s)
   ERROR   | Violated rules are : {'Pad.d1R', 'Pad.kR'}
   INFO    | Total DRC Run time: 11350.64 seconds (including execution, analysis, and reporting)

and from ``check_drc_extra.py``::

        576  Pad.kR
        136  Pad.d1R
        712  total over 292 rules in 1 databases, 0 set apart
   check_drc_extra: FAIL (712 markers in 2 rules: Pad.d1R, Pad.kR)

The markers of release 1.0
--------------------------

Every marker lies on a bond pad, in the bond pad cell or between it and the kit's I/O cell that it sits on.
Both rules are recommended rules (their names end in R), and neither is counted by sign-off. ``flow/floorplan.tcl``
places the flow platform's ``bondpad_70x70`` on the outer edge of each I/O cell with the platform's own offset
(5 um and -70 um), so that the bond pad abuts the cell's ``pad`` pin, a 70 x 3 um strip on Metal2 to TopMetal2
along the cell's outer edge.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Rule
     - Markers
     - Where
   * - ``Pad.kR``, no TopVia2 under a pad opening
     - 576
     - Inside the bond pad cell, whose layout holds 144 TopVia2 squares under its opening. Deep mode reports
       them once for each of the cell's four orientations, so 576 stands for 144 vias under each of the 64
       pads.
   * - ``Pad.d1R``, pad opening at least 11.2 um from Activ
     - 136
     - 64 markers, one a pad, at 8.14 um between the opening and the Activ at the outer edge of the I/O cell
       (the clamp of an ``sg13g2_IOPadOut16mA`` at y = 2,758 um, for example, against the opening at
       2,766.14 um), and 72 at 10.97 um between a corner of the opening and the Activ of the I/O filler cells.
       38 lie on the south side, 34 on the north and 32 on each of east and west.

No marker lies in the core, in the fill or in the seal ring. Neither rule has been fixed, and the check is left
failing on them rather than setting them apart. ``Pad.kR`` comes from the bond pad's own layout, so only another
bond pad clears it. The kit's bond pad generator can draw a pad without the stacked metals (its ``stack``
parameter), which would then need a LEF and a GDS of its own. ``Pad.d1R`` needs the openings 3.06 um further
out. Since the bond pad joins the I/O cell only by abutment, moving it out needs a 3.06 um bridge on TopMetal2
(and TopMetal1) across the gap at every pad, and the opening then lies 32.7 um from the seal ring instead of
35.7 um, still above the 25 um that ``Pad.dR`` recommends. Release 1.1 made both changes, with the gap
widened to 7 um so that the bridge alone gives the exit metal of ``Pad.fR``.

Earlier runs
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 68

   * - GDS
     - Tables
     - Mode
     - Outcome
   * - run 13
     - main tables, extra, forbidden, pin
     - flat
     - Stopped after 13 minutes at 25 GiB in three processes (extra deck 13.7, ``nwell`` 7.8, ``activ`` 3.8).
   * - run 13
     - extra, forbidden, pin
     - flat
     - The extra deck was killed by the kernel for want of memory after 2 h 3 min, at 29.4 GiB.
   * - run 13
     - extra, forbidden, pin
     - deep
     - The extra deck was killed (exit 137) after 1 h 38 min at 12.5 GiB, while the machine was short of
       memory.
   * - run 13
     - extra, forbidden, pin
     - deep
     - Ended after 2 h 49 min at 12.4 GiB: 712 markers, 576 ``Pad.kR`` and 136 ``Pad.d1R``, the same as on
       the release GDS.
   * - run 15
     - extra, forbidden, pin
     - flat
     - Stopped after 2 h 6 min at 29 GB to keep memory for the run above. ``forbidden`` and ``pin`` ended clean.

On a 500 um window of the GDS the extra deck took 354 s in flat mode and had not ended after 576 s in deep
mode, which is why flat mode was tried first. Over the whole die flat mode keeps every derived layer flat, the
fill included, and its memory kept growing. In deep mode the small tables also ran about seven times faster.

The killed runs also show why the check reads the logs. Both times the runner logged the lost table, then
declared the layout clean and exited 0::

   ERROR   | sg13g2_maximal generated an exception: Command 'klayout -b -r ... sg13g2_maximal.drc' ...
           returned non-zero exit status 137.
   INFO    | ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

``check_drc_extra.py`` failed both on the exception line.

What was not run
----------------

The main FEOL and BEOL tables, offgrid, angle and density are left to sign-off's drc check, which ran them on
the same layout in runs 15 to 17 with no marker counted beyond the ``Pad.fR`` markers that it sets aside. The
kit's antenna deck is a table of its own, outside the extra rules. It ran separately, in a strict copy, as a
probe of the same layout (``runs/antenna.rst``).

Release 1.2 candidate
---------------------

The extra rules ran on run 27's GDS, which ``make gds-same`` shows equal to run 28's, the build of the
release 1.2 candidate, on three processes with no other long run beside them for most of the time::

   make drc-extra DRC_EXTRA_THREADS=4
   0  total over 292 rules in 1 databases, 0 set apart
   check_drc_extra: PASS (no marker in 292 rules)

It took 3 hours 8 minutes at a peak of 14.4 GiB. The candidate is not released (``runs/antenna.rst``), and
the layout that replaces it needs its own run.

Release 1.2
-----------

The extra rules ran on run 29's GDS, the trial build whose views and figures release 1.2 holds, which ``make
gds-same`` shows equal to run 30's, the release run (``runs/antenna.rst`` gives the check's lines). They ran
beside the trial's sign-off with ``--record`` and then beside run 30::

   make drc-extra DRC_EXTRA_THREADS=4 DRC_EXTRA_GDS=<run 29>/chenille_chip.gds
   <run 29>/chenille_chip.gds (chenille_chip), 3 tables: forbidden pin sg13g2_maximal
   0  total over 292 rules in 1 databases, 0 set apart
   check_drc_extra: PASS (no marker in 292 rules)

It took 2 hours 22 minutes at a peak of 15.7 GiB, with the kit's runner reporting 8,527 s.

Release 1.3
-----------

The extra rules ran on run 34's GDS, the trial build whose views and figures release 1.3 holds, which ``make
gds-same`` shows equal to run 35's, the release run. They ran beside the trial's sign-off with ``--record``, the
antenna probes and then run 35::

   make drc-extra DRC_EXTRA_THREADS=4 DRC_EXTRA_GDS=<run 34>/chenille_chip.gds
   <run 34>/chenille_chip.gds (chenille_chip), 3 tables: forbidden pin sg13g2_maximal
   0  total over 292 rules in 1 databases, 0 set apart
   check_drc_extra: PASS (no marker in 292 rules)

It took 2 hours 25 minutes at a peak of 14.8 GiB (15,478,748 kB).

