Release 1.0
===========

Release 1.0 is commit 62def8e. Its layout is run 15's: ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit 1fc92a6 (``runs/closure.rst``), which ended SIGNOFF PASS with every own check passing. The
release commit adds the hand-off views of that build, its pad list, picture and recorded figures, and
documents. No input of the flow differs between the two commits: ``git diff 1fc92a6 62def8e`` touches no
file under ``rtl/`` or ``constraints/``, no flow script, and of the make files only the scan flush target
and the default run name of the hand-off views, which run 15 was given on its command line. The flow is
repeatable at its fixed thread counts (runs 13 to 15 placed identically from the same inputs), so a clean
checkout of 62def8e builds the same database, and ``[[rebuilt]]`` holds every later build to the committed
views.

The release run is ``signoff run signoff/chenille.toml --release`` in a checkout of 62def8e whose build
folder is run 15's. It compared the figures with ``runs/signoff.csv`` and the committed views with the ones
built, and it passed::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      13 of 13 items passed
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS chenille: 31 passed; not applicable: frozen, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The scan flush of the release commit, which follows ``handoff/scan_sequence.txt`` and changed after run 15,
ran on run 15's final netlist in the same checkout and passed on all eight chains (3,834 or 3,835 bits
compared on each).

.. list-table:: Release figures (run 15)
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

What was not run: the kit's extra DRC rules are left out of sign-off at this size, and their own run on this
GDS did not finish (``runs/drc_extra.rst``). The scan flush with signed-off delays could not be run in Icarus
(``doc/scan.rst``). No clean checkout of the release commit itself was built; its flow inputs are run 15's.
