The kit's extra DRC rules
=========================

Sign-off runs the kit's main KLayout rules and its density rules on every layout, and leaves out the extra
rules (``sg13g2_maximal``) above 10,000 cells, as ``[decks]`` in ``signoff/chenille.toml`` says. ``make
drc-extra`` runs them with the kit's own runner (``run_drc.py``) on the final GDS, with the main tables and
density switched off, since sign-off judges those on the same GDS, and ``scripts/check_drc_extra.py`` counts the
markers of every database that the runner wrote. The check fails on any marker, on a run that did not end, and
on a database or log that it cannot read; ``make drc-extra-cases`` shows each of those failures on hand-written
inputs. Markers of the bond pad against its I/O cell (``Pad.fR``) are listed apart, as sign-off lists them.

Release GDS, run 15
-------------------

The runner was started on run 15's sealed and filled GDS (``build/flow/final/chenille_chip.gds``, SHA-256
99af1080...) with the options of ``make drc-extra`` in flat mode. Its two small tables ended clean::

    KLayout DRC run for tables 'forbidden' completed
    KLayout DRC run for tables 'pin' completed in 390.58 seconds
    forbidden: 0 markers, pin: 0 markers

The extra deck itself runs as one KLayout process over the whole die. After 2 hours 6 minutes it had not
finished and held 29 GB, and a second copy in deep mode on run 13's GDS, which held 13 GB after 1 hour
38 minutes, was stopped to keep the first within the machine's memory. So there is no result of the extra
rules on the release GDS yet, and the check reads this run as a failure::

    FAIL  drc_run_2026_12_25_19_02_46.log has no total run time, so the runner did not finish
    check_drc_extra: FAIL

A run that ends needs the deck split into parts that each hold a few rules, or the die cut into overlapping
windows (a 500 um window ran in 354 s in flat mode); neither is built yet.
