Antenna probe on the release layout
===================================

Sign-off's antenna check passed on runs 15 to 17. It reads the routed database, where each SRAM is an
abstract view with its pins' gate areas, and the kit's own antenna deck credits a net with a driver or a diode
even where only a higher metal joins them. Neither shows a gate that collects charge before its protection is
connected. ``make antenna-strict`` probes for that. It runs a copy of the kit's antenna deck, edited at run time
in four lines, so that every gate is judged by ``Ant.b`` (the cumulative metal ratio with no diode, limit
200) unless a diode of over 0.16 um² sits on its net, and ``scripts/check_antenna_strict.py`` lists each
flagged gate with the largest cumulative ratio that the deck attached to it. The check fails on any marker, on a
KLayout failure and on a database it cannot read (``make antenna-strict-cases``). It is a probe outside
sign-off, and it is stricter than the process needs wherever the driver is joined on a low metal.

Release GDS
-----------

The probe first ran by hand on run 17's GDS, on four threads in 32 minutes at a peak of 3.8 GiB, with the same
four edits. The target writes a deck identical to that one (``cmp``), and its check reads the hand run's
database as::

   python3 scripts/check_antenna_strict.py <hand run>/antenna.lyrdb
   check_antenna_strict: FAIL (84 markers on 20 gate shapes)

The target then ran on the same GDS in 31 minutes at 3.8 GiB and gave the same list::

   make antenna-strict ANTENNA_STRICT_GDS=<run 17>/build/flow/final/chenille_chip.gds
   check_antenna_strict: FAIL (84 markers on 20 gate shapes)

The 20 shapes are the two gate fingers of ten gates. Nine lie inside SRAM macros, under an input pin that the
design drives, and one in a standard cell.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Gate
     - Pin
     - Ratio
     - Driver
   * - ``u_core.u_accum.u_acc0.u_macro``
     - ``A_BIST_ADDR[5]``
     - 250.7
     - ``sg13g2_buf_4``
   * - ``u_core.u_thresh.u_store.u_ls1.u_macro``
     - ``A_ADDR[6]``
     - 236.7
     - ``sg13g2_buf_8``
   * - ``u_core.u_labeler.u_eq_void.u_macro``
     - ``A_BIST_ADDR[3]``
     - 226.8
     - ``sg13g2_buf_8``
   * - ``u_core.u_accum.u_acc0.u_macro``
     - ``A_WEN``
     - 219.4
     - ``sg13g2_buf_8``
   * - ``u_core.u_labeler.u_eq_void.u_macro``
     - ``A_BIST_ADDR[5]``
     - 218.2
     - ``sg13g2_buf_8``
   * - ``u_core.u_labeler.u_eq_void.u_macro``
     - ``A_ADDR[1]``
     - 210.5
     - ``sg13g2_buf_4``
   * - ``u_core.u_thresh.u_store.u_ls1.u_macro``
     - ``A_DIN[6]``
     - 208.3
     - ``sg13g2_buf_2``
   * - ``u_core.u_thresh.u_store.u_ls1.u_macro``
     - ``A_BIST_ADDR[5]``
     - 208.1
     - ``sg13g2_buf_8``
   * - ``u_core.u_thresh.u_store.u_ls1.u_macro``
     - ``A_DIN[36]``
     - 201.6
     - ``sg13g2_buf_2``
   * - ``_238933_`` (``sg13g2_a21oi_1``)
     - an input
     - 200.3
     - not traced

The pins were found by matching each gate's x position to the nearest pin of the macro in the routed database
(within 0.42 um), so the table names the likely pin, not one traced through the macro's layout. Three gates
lie above 220 (250.7, 236.7 and 226.8).

Nothing has been changed. A fix puts an antenna diode (``sg13g2_antennanp``) beside each flagged macro input
before global routing, or on the routed database as an ECO, and then needs a new sign-off run and a new run
of this probe. It is open for the next release.
