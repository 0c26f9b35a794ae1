Release 1.0
===========

Release 1.0 is commit 46f93be. Run 17 is its build: ``make signoff`` in a clean checkout of that commit, which
ran the flow from synthesis to the sealed, filled GDS, the scan flush and the BIST sequence on the final netlist,
the four-state reset check, the hand-off views with their checks, the whole sign-off and the project's own
checks. Its sign-off ended **SIGNOFF PASS** with 30 checks passed, and every own check passed. The release run,
``signoff run signoff/chenille.toml --release`` in a checkout of the same commit whose build folder is run 17's,
then ended **SIGNOFF PASS** with 31 checks passed: the locked limits compared, the committed views
rebuilt and every recorded figure matched.

.. list-table:: Runs of the release
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - Commit
     - Result
   * - 15
     - 1fc92a6
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS, 28 passed (``runs/closure.rst``). Its figures are
       the ones recorded in ``runs/signoff.csv``.
   * - 16
     - 4242e1d
     - ``make signoff`` in a clean checkout: SIGNOFF PASS, 30 passed, ``rebuilt`` 13 of 13 and ``record`` 19 of
       19 included, every own check passing; 1 h 50 min.
   * - 17
     - 46f93be
     - ``make signoff`` in a clean checkout: SIGNOFF PASS, 30 passed, ``rebuilt`` 13 of 13 and ``record`` 19 of
       19 included, every own check passing; 1 h 55 min.
   * - release
     - 46f93be
     - ``signoff run signoff/chenille.toml --release`` on run 17's build: SIGNOFF PASS, 31 passed; 42 min.

Runs 16 and 17 differ from run 15 only in the run name that the hand-off views carry in their first line,
and in the scan flush with signed-off delays, which came between them and is not part of ``make signoff``.
Both rebuilt the committed views byte for byte, and both matched every figure of run 15's record. Their GDS
equals run 15's apart from the writer's dates (``make gds-same``, ``runs/drc_extra.rst``), and the final
netlist differs only in its first line. The two runs took longer than run 15's 1 h 34 min because they
shared the machine with each other and with the extra DRC run; run 17's clean checkout has no
locked limits beside it, so its ``lock`` check was not applicable, and the release run made it.

The release run was made in a checkout of 46f93be beside the locked limits, with its build folder linked to run
17's and its report in a folder of its own (``--out build/signoff/release_wt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 0 s
    PASS  slack        60 of 60 items passed, 282 s
    PASS  drc          3 of 3 items passed, 2196 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          25 of 25 items passed, 2507 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chenille: 31 passed; not applicable: frozen, levels, faults

A second release run in run 17's own clean checkout, which has no locked limits beside it, gave the same
verdict with 30 checks passed and ``lock`` not applicable.

The pad list (``handoff/pads.rst``, ``make pad-table``) and the worst paths (``runs/worst-paths.rst``) were
generated again from run 17 and differ from run 15's only in the run named in them.

.. list-table:: Release figures (runs 15 to 17 alike)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, slow corner, func and bist
     - +0.191 ns
   * - setup slack, typical and fast corners
     - +1.606 ns and +2.185 ns
   * - hold slack, every mode and corner
     - +0.063 ns (fast corner)
   * - skew and insertion, slow corner, every mode
     - 0.562 ns and 2.606 ns
   * - static IR drop, power at the typical corner
     - 0.77%, 125.0 mW
   * - placed cells, cell area, utilization with macros
     - 80,873, 1.316 mm², 58.4%

Beside the release run, on run 17's build:

* the scan flush with the signed-off delays (``make scan-flush-sdf``) passed all eight chains at the slow and
  the fast corner, 6 min 56 s and 6 min 48 s (``runs/scan-flush-sdf.rst``);
* the kit's extra DRC rules ran on run 15's GDS, which is run 17's apart from its dates, and found 712
  markers in two recommended bond pad rules (``Pad.kR`` and ``Pad.d1R``), so ``make drc-extra`` fails
  (``runs/drc_extra.rst``). They are not fixed in this release.

* the kit's antenna deck, made strict so that no gate counts a driver that only a higher metal joins, found
  nine SRAM input pins and one standard cell input with a cumulative ratio of 200.3 to 250.7 against 200,
  where sign-off's antenna check passes (``runs/antenna.rst``). They are not fixed in this release.

What was not run: the kit's extra rules on run 17's own GDS file (they take over three hours, and the layout is
run 15's), and the kit's antenna deck as it stands, whose strict copy above is the harder test.

An earlier release run, at commit 62def8e on run 15's build, also ended SIGNOFF PASS with 31 checks. It is
superseded by this one, because no clean checkout of that commit itself had been built.
